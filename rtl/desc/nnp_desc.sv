// Descriptor partition: pair and triplet stages, descriptor output, gradient intake and force scatter.
module nnp_desc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // ATOM STREAM
  input  logic          atom_valid,
  input  logic          atom_first,
  input  logic [255:0]  atom_data,
  output logic          atom_ready,

  // FORCE STREAM
  output logic          force_valid,
  output logic          force_first,
  output logic [127:0]  force_data,
  input  logic          force_ready,

  // PARAMETERS
  input  logic          par_wr_valid,
  input  logic [5:0]    par_addr,
  input  logic [31:0]   par_wr_data,
  output logic [31:0]   par_rd_data,

  output logic          idle,

  // LANE 0
  output logic          desc0_valid,
  output logic [1023:0] desc0_data,
  output logic [1:0]    desc0_element,
  input  logic          desc0_ready,
  input  logic          grad0_valid,
  input  logic [255:0]  grad0_data,
  input  logic          grad0_last,
  output logic          grad0_ready,

  // LANE 1
  output logic          desc1_valid,
  output logic [1023:0] desc1_data,
  output logic [1:0]    desc1_element,
  input  logic          desc1_ready,
  input  logic          grad1_valid,
  input  logic [255:0]  grad1_data,
  input  logic          grad1_last,
  output logic          grad1_ready,

  // LANE 2
  output logic          desc2_valid,
  output logic [1023:0] desc2_data,
  output logic [1:0]    desc2_element,
  input  logic          desc2_ready,
  input  logic          grad2_valid,
  input  logic [255:0]  grad2_data,
  input  logic          grad2_last,
  output logic          grad2_ready,

  // LANE 3
  output logic          desc3_valid,
  output logic [1023:0] desc3_data,
  output logic [1:0]    desc3_element,
  input  logic          desc3_ready,
  input  logic          grad3_valid,
  input  logic [255:0]  grad3_data,
  input  logic          grad3_last,
  output logic          grad3_ready
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan is stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // INPUT PORT REGISTERS
  logic          atom_valid_q;
  logic          atom_first_q;
  logic [255:0]  atom_data_q;
  logic          force_ready_q;
  logic [3:0]    desc_ready_q;
  logic [3:0]    grad_valid_q;
  logic [3:0][255:0] grad_data_q;
  logic [3:0]    grad_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_valid_q <= 1'b0;
      force_ready_q <= 1'b0;
      desc_ready_q <= '0;
      grad_valid_q <= '0;
    end else begin
      atom_valid_q <= atom_valid;
      force_ready_q <= force_ready;
      desc_ready_q <= {desc3_ready, desc2_ready, desc1_ready, desc0_ready};
      grad_valid_q <= {grad3_valid, grad2_valid, grad1_valid, grad0_valid};
    end
  end

  always_ff @(posedge clk) begin
    atom_first_q <= atom_first;
    atom_data_q <= atom_data;
    grad_data_q <= {grad3_data, grad2_data, grad1_data, grad0_data};
    grad_last_q <= {grad3_last, grad2_last, grad1_last, grad0_last};
  end

  // INTERNAL WIRES
  logic          writer_atom_ready;
  logic          stored_valid;
  logic [1:0]    stored_buffer;
  logic [15:0]   stored_tag;
  logic [5:0]    stored_count;
  logic [1:0]    stored_element;
  logic          stored_overflow_total;
  logic          stored_ready;
  logic          store_rd_en;
  logic [6:0]    store_rd_addr;
  logic [63:0]   store_rd_data;

  logic [15:0]   inv_rc2;
  logic [19:0]   inv_rca2;
  logic [191:0]  rad_eta;
  logic [191:0]  rad_rs;
  logic [31:0]   ang_eta;

  logic          pair_slot_ready;
  logic          pair_begin;
  logic [2:0]    pair_slot;
  logic          rad_valid;
  logic [4:0]    rad_record;
  logic [255:0]  rad_data;
  logic          rad_ready;
  logic          ang_valid;
  logic [4:0]    ang_index;
  logic [127:0]  ang_data;
  logic          ang_ready;
  logic          pair_end;
  logic [4:0]    pair_ang_count;
  logic          pair_retry_stall;

  logic          atom_info_valid;
  logic [1055:0] atom_info_radial;
  logic [15:0]   atom_info_tag;
  logic [5:0]    atom_info_count;
  logic [1:0]    atom_info_element;
  logic          atom_info_overflow_total;
  logic          atom_info_overflow_angular;
  logic [2:0]    atom_info_slot;
  logic          atom_info_ready;

  logic          tri_valid;
  logic [431:0]  tri_sums;
  logic [2:0]    tri_slot;
  logic          tri_ready;

  logic          sc_req_valid;
  logic [2:0]    sc_req_slot;
  logic          sc_req_angular;
  logic [4:0]    sc_req_index;
  logic [1:0]    sc_req_word;
  logic          sc_req_ready;
  logic          sc_rsp_valid;
  logic [255:0]  sc_rsp_data;
  logic          sc_free;
  logic [2:0]    sc_free_slot;
  logic [31:0]   sc_members;

  logic [3:0]    desc_send;
  logic [1023:0] desc_word [4];
  logic [1:0]    desc_word_element;

  logic          book_valid;
  logic [15:0]   book_tag;
  logic [5:0]    book_count;
  logic [1:0]    book_element;
  logic          book_overflow_total;
  logic          book_overflow_angular;
  logic [2:0]    book_slot;
  logic          book_ready;

  logic          beat_valid;
  logic [255:0]  beat_data;
  logic          beat_last;
  logic          beat_ready;
  logic [3:0]    grad_credit;

  logic          scatter_valid;
  logic          scatter_first;
  logic [127:0]  scatter_data;

  logic          writer_idle;
  logic          pair_idle;
  logic          deriv_idle;
  logic          output_idle;
  logic          grad_idle;
  logic          scatter_idle;

  // ATOM WRITER
  nnp_desc_atom_writer u_atom_writer (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .atom_valid            (atom_valid_q),
    .atom_first            (atom_first_q),
    .atom_data             (atom_data_q),
    .atom_ready            (writer_atom_ready),
    .stored_valid          (stored_valid),
    .stored_buffer         (stored_buffer),
    .stored_tag            (stored_tag),
    .stored_count          (stored_count),
    .stored_element        (stored_element),
    .stored_overflow_total (stored_overflow_total),
    .stored_ready          (stored_ready),
    .store_rd_en           (store_rd_en),
    .store_rd_addr         (store_rd_addr),
    .store_rd_data         (store_rd_data),
    .idle                  (writer_idle)
  );

  // PARAMETERS
  // The parameter block's address, write and read data registers are the port registers, which
  // gives the two cycles from par_addr to par_rd_data. A write reaches its parameter register a
  // cycle after the pins, and parameters are written only while the tile is idle.
  nnp_desc_params u_params (
    .clk          (clk),
    .rst_n        (reset_n),
    .par_wr_valid (par_wr_valid),
    .par_addr     (par_addr),
    .par_wr_data  (par_wr_data),
    .par_rd_data  (par_rd_data),
    .inv_rc2      (inv_rc2),
    .inv_rca2     (inv_rca2),
    .rad_eta      (rad_eta),
    .rad_rs       (rad_rs),
    .ang_eta      (ang_eta)
  );

  // PAIR STAGE
  nnp_desc_pair u_pair (
    .clk                        (clk),
    .rst_n                      (reset_n),
    .inv_rc2                    (inv_rc2),
    .inv_rca2                   (inv_rca2),
    .rad_eta                    (rad_eta),
    .rad_rs                     (rad_rs),
    .ang_eta                    (ang_eta),
    .stored_valid               (stored_valid),
    .stored_buffer              (stored_buffer),
    .stored_tag                 (stored_tag),
    .stored_count               (stored_count),
    .stored_element             (stored_element),
    .stored_overflow_total      (stored_overflow_total),
    .stored_ready               (stored_ready),
    .store_rd_en                (store_rd_en),
    .store_rd_addr              (store_rd_addr),
    .store_rd_data              (store_rd_data),
    .pair_slot_ready            (pair_slot_ready),
    .pair_begin                 (pair_begin),
    .pair_slot                  (pair_slot),
    .rad_valid                  (rad_valid),
    .rad_record                 (rad_record),
    .rad_data                   (rad_data),
    .rad_ready                  (rad_ready),
    .ang_valid                  (ang_valid),
    .ang_index                  (ang_index),
    .ang_data                   (ang_data),
    .ang_ready                  (ang_ready),
    .pair_end                   (pair_end),
    .pair_ang_count             (pair_ang_count),
    .atom_info_valid            (atom_info_valid),
    .atom_info_radial           (atom_info_radial),
    .atom_info_tag              (atom_info_tag),
    .atom_info_count            (atom_info_count),
    .atom_info_element          (atom_info_element),
    .atom_info_overflow_total   (atom_info_overflow_total),
    .atom_info_overflow_angular (atom_info_overflow_angular),
    .atom_info_slot             (atom_info_slot),
    .atom_info_ready            (atom_info_ready),
    .retry_stall                (pair_retry_stall),
    .idle                       (pair_idle)
  );

  // DERIVATIVE BUFFER AND TRIPLET STAGE
  nnp_desc_deriv u_deriv (
    .clk             (clk),
    .rst_n           (reset_n),
    .pair_slot_ready (pair_slot_ready),
    .pair_begin      (pair_begin),
    .pair_slot       (pair_slot),
    .rad_valid       (rad_valid),
    .rad_record      (rad_record),
    .rad_data        (rad_data),
    .rad_ready       (rad_ready),
    .ang_valid       (ang_valid),
    .ang_index       (ang_index),
    .ang_data        (ang_data),
    .ang_ready       (ang_ready),
    .pair_end        (pair_end),
    .pair_ang_count  (pair_ang_count),
    .tri_valid       (tri_valid),
    .tri_sums        (tri_sums),
    .tri_slot        (tri_slot),
    .tri_ready       (tri_ready),
    .sc_req_valid    (sc_req_valid),
    .sc_req_slot     (sc_req_slot),
    .sc_req_angular  (sc_req_angular),
    .sc_req_index    (sc_req_index),
    .sc_req_word     (sc_req_word),
    .sc_req_ready    (sc_req_ready),
    .sc_rsp_valid    (sc_rsp_valid),
    .sc_rsp_data     (sc_rsp_data),
    .sc_free         (sc_free),
    .sc_free_slot    (sc_free_slot),
    .sc_member_slot  (book_slot),
    .sc_members      (sc_members),
    .idle            (deriv_idle)
  );

  // DESCRIPTOR OUTPUT
  nnp_desc_output u_output (
    .clk                        (clk),
    .rst_n                      (reset_n),
    .atom_info_valid            (atom_info_valid),
    .atom_info_radial           (atom_info_radial),
    .atom_info_tag              (atom_info_tag),
    .atom_info_count            (atom_info_count),
    .atom_info_element          (atom_info_element),
    .atom_info_overflow_total   (atom_info_overflow_total),
    .atom_info_overflow_angular (atom_info_overflow_angular),
    .atom_info_slot             (atom_info_slot),
    .atom_info_ready            (atom_info_ready),
    .tri_valid                  (tri_valid),
    .tri_sums                   (tri_sums),
    .tri_slot                   (tri_slot),
    .tri_ready                  (tri_ready),
    .desc_send                  (desc_send),
    .desc_data                  (desc_word),
    .desc_element               (desc_word_element),
    .desc_credit                (desc_ready_q),
    .atom_valid                 (book_valid),
    .atom_tag                   (book_tag),
    .atom_count                 (book_count),
    .atom_element               (book_element),
    .atom_overflow_total        (book_overflow_total),
    .atom_overflow_angular      (book_overflow_angular),
    .atom_slot                  (book_slot),
    .atom_ready                 (book_ready),
    .idle                       (output_idle)
  );

  // GRADIENT INTAKE
  nnp_desc_grad_in u_grad_in (
    .clk         (clk),
    .rst_n       (reset_n),
    .grad_valid  (grad_valid_q),
    .grad_data   (grad_data_q),
    .grad_last   (grad_last_q),
    .grad_credit (grad_credit),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .idle        (grad_idle)
  );

  // FORCE SCATTER
  nnp_desc_scatter u_scatter (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .atom_valid            (book_valid),
    .atom_tag              (book_tag),
    .atom_count            (book_count),
    .atom_element          (book_element),
    .atom_overflow_total   (book_overflow_total),
    .atom_overflow_angular (book_overflow_angular),
    .atom_slot             (book_slot),
    .atom_members          (sc_members),
    .atom_ready            (book_ready),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .beat_ready            (beat_ready),
    .sc_req_valid          (sc_req_valid),
    .sc_req_slot           (sc_req_slot),
    .sc_req_angular        (sc_req_angular),
    .sc_req_index          (sc_req_index),
    .sc_req_word           (sc_req_word),
    .sc_req_ready          (sc_req_ready),
    .sc_rsp_valid          (sc_rsp_valid),
    .sc_rsp_data           (sc_rsp_data),
    .sc_free               (sc_free),
    .sc_free_slot          (sc_free_slot),
    .force_valid           (scatter_valid),
    .force_first           (scatter_first),
    .force_data            (scatter_data),
    .force_credit          (force_ready_q),
    .idle                  (scatter_idle)
  );

  // ATOM CREDITS AFTER RESET
  // The top starts with no atom credits, so both beat buffers are announced
  // once this partition is out of reset.
  logic [1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= 2'd2;
    end else if (credits_owed != 2'd0) begin
      credits_owed <= credits_owed - 2'd1;
    end
  end

  // OUTPUT PORT REGISTERS
  logic [3:0] desc_valid_q;
  logic [1:0] desc_element_q [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      atom_ready <= 1'b0;
      force_valid <= 1'b0;
      force_first <= 1'b0;
      desc_valid_q <= '0;
      grad0_ready <= 1'b0;
      grad1_ready <= 1'b0;
      grad2_ready <= 1'b0;
      grad3_ready <= 1'b0;
      idle <= 1'b0;
    end else begin
      atom_ready <= writer_atom_ready || (credits_owed != 2'd0);
      force_valid <= scatter_valid;
      force_first <= scatter_valid && scatter_first;
      desc_valid_q <= desc_send;
      grad0_ready <= grad_credit[0];
      grad1_ready <= grad_credit[1];
      grad2_ready <= grad_credit[2];
      grad3_ready <= grad_credit[3];
      idle <= writer_idle && pair_idle && deriv_idle && output_idle && grad_idle && scatter_idle
              && !atom_valid_q && !force_valid;
    end
  end

  always_ff @(posedge clk) begin
    force_data <= scatter_data;
  end

  // The element registers follow the output stage without an enable, because a lane reads its
  // port only with its valid. The data ports come straight from the output stage's word registers,
  // one set a lane next to its pins.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      desc_element_q[n] <= desc_word_element;
    end
  end

  assign desc0_valid = desc_valid_q[0];
  assign desc1_valid = desc_valid_q[1];
  assign desc2_valid = desc_valid_q[2];
  assign desc3_valid = desc_valid_q[3];
  assign desc0_data = desc_word[0];
  assign desc1_data = desc_word[1];
  assign desc2_data = desc_word[2];
  assign desc3_data = desc_word[3];
  assign desc0_element = desc_element_q[0];
  assign desc1_element = desc_element_q[1];
  assign desc2_element = desc_element_q[2];
  assign desc3_element = desc_element_q[3];

  // CHECKS
  // A random start state can hold the pin register of the reset low for a cycle or two,
  // which is not a full reset of the partition, so the checks arm only after a reset of
  // eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!(writer_atom_ready && credits_owed != 2'd0));
    end
  end

  // The arbitration of the derivative buffer and the per-pair store lets a radial or per-pair word
  // wait only a few cycles, so in the partition the pair stage never holds for a full output register.
  always_ff @(posedge clk) begin
    if (reset_n && checks_armed) begin
      assert (!pair_retry_stall);
    end
  end

endmodule
