// Descriptor output stage: joins the sums of an atom, converts them to BF16 and deals the words to the lanes.
module nnp_desc_output (
  input  logic          clk,
  input  logic          rst_n,

  // RADIAL SUMS AND BOOKKEEPING FROM THE PAIR STAGE
  input  logic          atom_info_valid,
  input  logic [1055:0] atom_info_radial,
  input  logic [15:0]   atom_info_tag,
  input  logic [5:0]    atom_info_count,
  input  logic [1:0]    atom_info_element,
  input  logic          atom_info_overflow_total,
  input  logic          atom_info_overflow_angular,
  input  logic [2:0]    atom_info_slot,
  output logic          atom_info_ready,

  // ANGULAR SUMS
  input  logic          tri_valid,
  input  logic [431:0]  tri_sums,
  input  logic [2:0]    tri_slot,
  output logic          tri_ready,

  // LANES
  output logic [3:0]    desc_send,          // one cycle a word, one-hot by lane
  output logic [1023:0] desc_data [4],      // one word register a lane, beside its pins
  output logic [1:0]    desc_element,
  input  logic [3:0]    desc_credit,        // one pulse per word a lane has taken

  // DISPATCHED ATOMS, IN DISPATCH ORDER
  output logic          atom_valid,
  output logic [15:0]   atom_tag,
  output logic [5:0]    atom_count,
  output logic [1:0]    atom_element,
  output logic          atom_overflow_total,
  output logic          atom_overflow_angular,
  output logic [2:0]    atom_slot,
  input  logic          atom_ready,

  output logic          idle
);

  localparam int BOOK_WIDTH = 29;

  logic        converting;
  logic        issuing;
  logic [2:0]  issue_group;
  logic        take;

  logic        a_valid;
  logic [2:0]  a_group;
  logic [26:0] select   [8];
  logic [26:0] a_value  [8];
  logic [7:0]  a_negative;

  logic        b_valid;
  logic [2:0]  b_group;
  logic [15:0] bf16    [8];

  logic        c_valid;
  logic [2:0]  c_group;
  logic [127:0] c_value;

  logic [1023:0] word [4];
  logic          word_full;
  logic [BOOK_WIDTH-1:0] word_book;
  logic [1:0]    lane;
  logic [3:0]    lane_credit;
  logic          send;

  logic                  book_full;
  logic                  book_empty;
  logic [BOOK_WIDTH-1:0] book_head;

  logic                  info_valid;
  logic [1055:0]         info_radial;
  logic [BOOK_WIDTH-1:0] info_book;
  logic                  info_load;

  // RADIAL SUMS HELD
  // The pair stage's register is freed as soon as its sums arrive, so the next
  // atom's pair stage can finish while this atom waits for its angular sums.
  // Without this the triplet stage of each atom waited for the previous atom's
  // conversion, about 20 cycles an atom.
  assign info_load = atom_info_valid && (!info_valid || take);
  assign atom_info_ready = info_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else if (info_load) begin
      info_valid <= 1'b1;
    end else if (take) begin
      info_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (info_load) begin
      info_radial <= atom_info_radial;
      info_book   <= {atom_info_slot, atom_info_overflow_angular, atom_info_overflow_total,
                      atom_info_element, atom_info_count, atom_info_tag};
    end
  end

  // CONVERSION CONTROL
  // The sums are read in eight groups straight from the producers, which hold them until taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      converting <= 1'b0;
      issuing <= 1'b0;
      issue_group <= '0;
      take <= 1'b0;
    end else begin
      take <= issuing && (issue_group == 3'd7);
      if (!converting && !word_full && info_valid && tri_valid) begin
        converting <= 1'b1;
        issuing <= 1'b1;
        issue_group <= '0;
      end else begin
        if (issuing) begin
          issue_group <= issue_group + 3'd1;
          if (issue_group == 3'd7) begin
            issuing <= 1'b0;
          end
        end
        if (c_valid && (c_group == 3'd7)) begin
          converting <= 1'b0;
        end
      end
    end
  end

  assign tri_ready = take;

  always_ff @(posedge clk) begin
    if (!converting && !word_full && info_valid && tri_valid) begin
      word_book <= info_book;
    end
  end

  // GROUP SELECT
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      select[n] = '0;
      for (int g = 0; g < 6; g++) begin
        if (issue_group == 3'(g)) begin
          select[n] = {5'b00000, info_radial[22*(8*g+n) +: 22]};
        end
      end
      for (int g = 6; g < 8; g++) begin
        if (issue_group == 3'(g)) begin
          select[n] = tri_sums[27*(8*(g-6)+n) +: 27];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= issuing;
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  // An angular sum that should be non-negative can come out slightly negative by
  // truncation, so the sums are taken as sign and magnitude.
  always_ff @(posedge clk) begin
    a_group <= issue_group;
    b_group <= a_group;
    for (int n = 0; n < 8; n++) begin
      a_value[n] <= select[n][26] ? 27'(-select[n]) : select[n];
      a_negative[n] <= select[n][26];
    end
  end

  // CONVERTERS
  for (genvar n = 0; n < 8; n++) begin : g_fix2bf
    nnp_desc_output_fix2bf u_fix2bf (
      .clk       (clk),
      .magnitude (a_value[n]),
      .negative  (a_negative[n]),
      .bf16      (bf16[n])
    );
  end

  // GROUP BROADCAST
  // The converted group is registered before it crosses the die to the four lanes' word registers.
  always_ff @(posedge clk) begin
    c_group <= b_group;
    for (int n = 0; n < 8; n++) begin
      c_value[16*n +: 16] <= bf16[n];
    end
  end

  // WORD REGISTERS
  // The word is built in the register of the lane that receives it, which is
  // that lane's port register. Only the 128-bit group then crosses the die,
  // instead of every word bit running to all four lanes' pins. The register
  // stays unchanged from the send to the lane's valid cycle, since the next
  // word starts converting only after the send.
  // Each group is written by a constant part-select, because synthesis front
  // ends differ on a part-select whose base is a signal on the left of an
  // assignment: one of them wrote only the first value.
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      for (int g = 0; g < 8; g++) begin
        if (c_valid && (c_group == 3'(g)) && (lane == 2'(l))) begin
          for (int n = 0; n < 8; n++) begin
            word[l][128*g + 16*n +: 16] <= c_value[16*n +: 16];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full <= 1'b0;
    end else if (c_valid && (c_group == 3'd7)) begin
      word_full <= 1'b1;
    end else if (send) begin
      word_full <= 1'b0;
    end
  end

  // DISPATCH IN ROTATION
  assign send = word_full && lane_credit[lane] && !book_full;

  always_comb begin
    desc_send = '0;
    desc_send[lane] = send;
  end

  assign desc_data = word;
  assign desc_element = word_book[23:22];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
      lane_credit <= 4'b1111;
    end else begin
      if (send) begin
        lane <= lane + 2'd1;
      end
      for (int n = 0; n < 4; n++) begin
        if (desc_send[n]) begin
          lane_credit[n] <= desc_credit[n];
        end else if (desc_credit[n]) begin
          lane_credit[n] <= 1'b1;
        end
      end
    end
  end

  // ATOMS HANDED TO THE SCATTER
  // Atoms leave the lanes in dispatch order, so one queue serves all four lanes.
  nnp_desc_scatter_fifo #(
    .WIDTH (BOOK_WIDTH),
    .DEPTH (8)
  ) u_book (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (send),
    .push_data (word_book),
    .pop       (atom_valid && atom_ready),
    .head      (book_head),
    .empty     (book_empty),
    .full      (book_full)
  );

  assign atom_valid = !book_empty;
  assign atom_tag = book_head[15:0];
  assign atom_count = book_head[21:16];
  assign atom_element = book_head[23:22];
  assign atom_overflow_total = book_head[24];
  assign atom_overflow_angular = book_head[25];
  assign atom_slot = book_head[28:26];

  assign idle = !info_valid && !converting && !word_full && book_empty;

  // CHECKS
  // A random start state can hold a registered reset low for up to four cycles, which
  // resets this module but not its neighbours, so the checks arm only after a reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      if (take) begin
        assert (info_valid && tri_valid);
        assert (info_book[28:26] == tri_slot);
      end
      for (int n = 0; n < 4; n++) begin
        assert (!(desc_credit[n] && lane_credit[n] && !desc_send[n]));
      end
    end
  end

endmodule
