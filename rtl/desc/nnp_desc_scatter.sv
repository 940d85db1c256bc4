// Force scatter: multiplies the lanes' gradients by the stored derivatives and sends energy and force beats.
module nnp_desc_scatter (
  input  logic         clk,
  input  logic         rst_n,

  // ATOMS IN DISPATCH ORDER
  input  logic         atom_valid,
  input  logic [15:0]  atom_tag,
  input  logic [5:0]   atom_count,
  input  logic [1:0]   atom_element,
  input  logic         atom_overflow_total,
  input  logic         atom_overflow_angular,
  input  logic [2:0]   atom_slot,
  output logic         atom_ready,

  // GRADIENT BEATS IN DISPATCH ORDER
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,

  // DERIVATIVE BUFFER
  output logic         sc_req_valid,
  output logic [2:0]   sc_req_slot,
  output logic         sc_req_angular,
  output logic [4:0]   sc_req_index,
  output logic [1:0]   sc_req_word,
  input  logic         sc_req_ready,
  input  logic         sc_rsp_valid,
  input  logic [255:0] sc_rsp_data,
  output logic         sc_free,
  output logic [2:0]   sc_free_slot,

  // FORCE STREAM
  output logic         force_valid,         // one cycle a beat, spends a credit
  output logic         force_first,
  output logic [127:0] force_data,
  input  logic         force_credit,

  output logic         idle
);

  localparam int TAG_WIDTH = 20;
  localparam int OUT_DEPTH = 8;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_WAIT,
    RUN_ISSUE
  } run_state_t;

  // scan engine
  logic        scan_busy;
  logic        scan_issuing;
  logic        scan_bank;
  logic [4:0]  scan_record;
  logic [3:0]  scan_pending;
  logic [15:0] scan_tag;
  logic [5:0]  scan_count;
  logic [1:0]  scan_element;
  logic        scan_overflow_total;
  logic        scan_overflow_angular;
  logic [2:0]  scan_slot;
  logic        scan_done;
  logic        scan_last;
  logic [1:0][31:0] member;               // angular member bits, one bank for each engine

  // run engine
  run_state_t  run_state;
  logic        run_bank;
  logic [15:0] run_tag;
  logic [5:0]  run_count;
  logic [1:0]  run_element;
  logic        run_overflow_total;
  logic        run_overflow_angular;
  logic [2:0]  run_slot;
  logic [4:0]  record;
  logic [2:0]  step;                      // 0 radial word, 1 to 4 angular words 0 to 3
  logic [4:0]  row;
  logic [3:0]  run_pending;
  logic        handoff;
  logic        run_member;
  logic        run_last;

  // request
  logic        run_record_last;
  logic        run_atom_last;
  logic        run_angular;
  logic [4:0]  run_index;
  logic [1:0]  run_word;
  logic        port_free;
  logic        run_load;
  logic        scan_load;
  logic        load;
  logic        inject;

  logic                 tag_empty;
  logic                 tag_full;
  logic [TAG_WIDTH-1:0] tag_push;
  logic [TAG_WIDTH-1:0] tag_head;
  logic                 rsp_scan;
  logic                 rsp_bank;
  logic [4:0]           rsp_record;

  // reservations and credits
  logic [3:0]  reserved;
  logic        reserve_ok;
  logic [1:0]  credit;
  logic        out_pop;
  logic        out_empty;
  logic        out_full;
  logic [102:0] out_head;
  logic [102:0] out_push_data;

  // gradients
  logic [63:0][15:0] grad;
  logic [31:0] energy;
  logic [2:0]  beat_count;
  logic        grad_full;
  logic        release_atom;

  // energy beat
  logic [57:0] energy_beat;
  logic        token_busy;

  // response stage
  logic         p0_valid;
  logic         p0_energy;
  logic [TAG_WIDTH-2:0] p0_tag;          // as the request tag, without the scan bit
  logic [255:0] p0_data;
  logic         p0_bank;
  logic         p0_angular;
  logic [1:0]   p0_word;
  logic [4:0]   p0_record;
  logic [4:0]   p0_row;
  logic         p0_record_last;
  logic         p0_atom_last;
  logic [2:0]   p0_slot;

  // multiplier operands and results
  logic [15:0]       gm_grad  [16];
  logic [15:0]       gm_value [16];
  logic [15:0][39:0] gm_magnitude;
  logic [15:0]       gm_negative;
  logic [45:0]       word_sum;

  // tags along the datapath
  logic        side_valid        [6];
  logic        side_energy       [6];
  logic        side_angular      [6];
  logic [1:0]  side_word         [6];
  logic        side_record_last  [6];
  logic [4:0]  side_record       [6];
  logic [47:0] side_unit         [6];
  logic        side_radial       [6];

  logic         force_out_valid;
  logic         force_out_energy;
  logic [101:0] force_out;

  // SCAN ENGINE
  // Every radial word of an atom is read once ahead for its angular member bit, so the run
  // engine can issue one word a cycle in record order without waiting on its own responses.
  // Scan requests take the port whenever the run engine does not, which hides them behind
  // a run stalled on the force stream or waiting for gradients.
  assign atom_ready = !scan_busy;
  assign scan_last = ({1'b0, scan_record} == scan_count - 6'd1);
  assign scan_done = scan_busy && !scan_issuing && (scan_pending == 4'd0);
  assign handoff = scan_done && (run_state == RUN_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
      scan_issuing <= 1'b0;
      scan_bank <= 1'b0;
      scan_record <= '0;
    end else begin
      if (atom_valid && atom_ready) begin
        scan_busy <= 1'b1;
        scan_issuing <= (atom_count != 6'd0);
        scan_record <= '0;
      end else if (handoff) begin
        scan_busy <= 1'b0;
        scan_bank <= !scan_bank;
      end
      if (scan_load) begin
        scan_record <= scan_record + 5'd1;
        if (scan_last) begin
          scan_issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (atom_valid && atom_ready) begin
      scan_tag <= atom_tag;
      scan_count <= atom_count;
      scan_element <= atom_element;
      scan_overflow_total <= atom_overflow_total;
      scan_overflow_angular <= atom_overflow_angular;
      scan_slot <= atom_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (sc_rsp_valid && rsp_scan) begin
      member[rsp_bank][rsp_record] <= sc_rsp_data[243];
    end
  end

  // RUN ENGINE
  assign run_member = member[run_bank][record];
  assign run_last = ({1'b0, record} == run_count - 6'd1);

  always_comb begin
    run_angular = 1'b0;
    run_index = record;
    run_word = '0;
    if (step == 3'd0) begin
      run_record_last = !run_member;
    end else begin
      run_angular = 1'b1;
      run_index = row;
      run_word = 2'(step - 3'd1);
      run_record_last = (step == 3'd4);
    end
    run_atom_last = run_record_last && run_last;
  end

  // The energy marker enters the response stage when no run response is in flight, so it
  // sits between the previous atom's last record and this atom's first.
  assign inject = (run_state == RUN_WAIT) && (run_pending == 4'd0) && !p0_valid && grad_full
                  && !token_busy && reserve_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_state <= RUN_IDLE;
      run_bank <= 1'b0;
      record <= '0;
      step <= '0;
      row <= '0;
    end else begin
      case (run_state)
        RUN_IDLE: begin
          if (handoff) begin
            run_state <= RUN_WAIT;
            run_bank <= scan_bank;
          end
        end
        RUN_WAIT: begin
          if (inject) begin
            run_state <= (run_count == 6'd0) ? RUN_IDLE : RUN_ISSUE;
            record <= '0;
            step <= '0;
            row <= '0;
          end
        end
        default: begin
          if (run_load) begin
            if (run_record_last) begin
              record <= record + 5'd1;
              step <= '0;
              if (run_member) begin
                row <= row + 5'd1;
              end
              if (run_atom_last) begin
                run_state <= RUN_IDLE;
              end
            end else begin
              step <= step + 3'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      run_tag <= scan_tag;
      run_count <= scan_count;
      run_element <= scan_element;
      run_overflow_total <= scan_overflow_total;
      run_overflow_angular <= scan_overflow_angular;
      run_slot <= scan_slot;
    end
  end

  // REQUEST PORT
  assign reserve_ok = (reserved < 4'(OUT_DEPTH));
  assign port_free = (!sc_req_valid || sc_req_ready) && !tag_full;
  assign run_load = (run_state == RUN_ISSUE) && (!run_record_last || reserve_ok) && port_free;
  assign scan_load = scan_issuing && !run_load && port_free;
  assign load = run_load || scan_load;

  assign tag_push = run_load
                    ? {1'b0, run_bank, run_angular, run_word, record, row, run_record_last, run_atom_last, run_slot}
                    : {1'b1, scan_bank, 1'b0, 2'b00, scan_record, 5'd0, 1'b0, 1'b0, scan_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_req_valid <= 1'b0;
    end else if (load) begin
      sc_req_valid <= 1'b1;
    end else if (sc_req_ready) begin
      sc_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      sc_req_slot <= run_slot;
      sc_req_angular <= run_angular;
      sc_req_index <= run_index;
      sc_req_word <= run_word;
    end else if (scan_load) begin
      sc_req_slot <= scan_slot;
      sc_req_angular <= 1'b0;
      sc_req_index <= scan_record;
      sc_req_word <= '0;
    end
  end

  // OUTSTANDING REQUESTS
  // A tag is queued when the request register loads, so the queue bounds the responses in flight.
  nnp_desc_scatter_fifo #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (8)
  ) u_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (load),
    .push_data (tag_push),
    .pop       (sc_rsp_valid),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      (tag_full)
  );

  assign rsp_scan = tag_head[19];
  assign rsp_bank = tag_head[18];
  assign rsp_record = tag_head[14:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pending <= '0;
      run_pending <= '0;
    end else begin
      scan_pending <= scan_pending + 4'(scan_load) - 4'(sc_rsp_valid && rsp_scan);
      run_pending <= run_pending + 4'(run_load) - 4'(sc_rsp_valid && !rsp_scan);
    end
  end

  // RESPONSE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_energy <= 1'b0;
    end else begin
      p0_valid <= (sc_rsp_valid && !rsp_scan) || inject;
      p0_energy <= inject;
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      p0_tag <= {run_bank, 1'b0, 2'b00, 5'd0, 5'd0, 1'b0, (run_count == 6'd0), run_slot};
    end else if (sc_rsp_valid && !rsp_scan) begin
      p0_tag <= tag_head[TAG_WIDTH-2:0];
      p0_data <= sc_rsp_data;
    end
  end

  assign {p0_bank, p0_angular, p0_word, p0_record, p0_row, p0_record_last, p0_atom_last, p0_slot} = p0_tag;

  // The last word of an atom has picked its gradients here, so the slot and the gradient
  // registers are given back.
  assign release_atom = p0_valid && p0_atom_last;
  assign sc_free = release_atom;
  assign sc_free_slot = p0_slot;

  // GRADIENT COLLECTION
  assign beat_ready = !grad_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      grad_full <= 1'b0;
    end else begin
      if (beat_valid && beat_ready) begin
        if (beat_count == 3'd4) begin
          beat_count <= '0;
          grad_full <= 1'b1;
        end else begin
          beat_count <= beat_count + 3'd1;
        end
      end else if (release_atom) begin
        grad_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      if (beat_count == 3'd4) begin
        energy <= beat_data[31:0];
      end else begin
        for (int i = 0; i < 16; i++) begin
          grad[16*beat_count + i] <= beat_data[16*i +: 16];
        end
      end
    end
  end

  // ENERGY BEAT
  always_ff @(posedge clk) begin
    if (inject) begin
      energy_beat <= {run_element, run_overflow_angular, run_overflow_total, run_count, run_tag, energy};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_busy <= 1'b0;
    end else if (inject) begin
      token_busy <= 1'b1;
    end else if (force_out_valid && force_out_energy) begin
      token_busy <= 1'b0;
    end
  end

  // OPERAND SELECT
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      gm_value[n] = p0_data[16*n +: 16];
      if (p0_angular) begin
        gm_grad[n] = grad[48 + n];
      end else begin
        gm_grad[n] = '0;
        for (int e = 0; e < 4; e++) begin
          if ((p0_data[241:240] == 2'(e)) && (n < 12)) begin
            gm_grad[n] = grad[12*e + n];
          end
        end
      end
    end
  end

  // GRADIENT PRODUCTS
  for (genvar n = 0; n < 16; n++) begin : g_gm
    nnp_desc_scatter_gm u_gm (
      .clk       (clk),
      .grad      (gm_grad[n]),
      .value     (gm_value[n]),
      .angular   (p0_angular),
      .magnitude (gm_magnitude[n]),
      .negative  (gm_negative[n])
    );
  end

  nnp_desc_scatter_tree u_tree (
    .clk       (clk),
    .magnitude (gm_magnitude),
    .negative  (gm_negative),
    .sum       (word_sum)
  );

  // DATAPATH TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        side_valid[k] <= 1'b0;
      end
    end else begin
      side_valid[0] <= p0_valid;
      for (int k = 1; k < 6; k++) begin
        side_valid[k] <= side_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_energy[0] <= p0_energy;
    side_angular[0] <= p0_angular;
    side_word[0] <= p0_word;
    side_record_last[0] <= p0_record_last;
    side_record[0] <= p0_record;
    side_unit[0] <= p0_data[239:192];
    side_radial[0] <= p0_data[242];
    for (int k = 1; k < 6; k++) begin
      side_energy[k] <= side_energy[k-1];
      side_angular[k] <= side_angular[k-1];
      side_word[k] <= side_word[k-1];
      side_record_last[k] <= side_record_last[k-1];
      side_record[k] <= side_record[k-1];
      side_unit[k] <= side_unit[k-1];
      side_radial[k] <= side_radial[k-1];
    end
  end

  // FORCE
  nnp_desc_scatter_force u_force (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (side_valid[5]),
    .in_energy      (side_energy[5]),
    .in_angular     (side_angular[5]),
    .in_word        (side_word[5]),
    .in_record_last (side_record_last[5]),
    .in_record      (side_record[5]),
    .in_unit        (side_unit[5]),
    .in_radial      (side_radial[5]),
    .in_sum         (word_sum),
    .out_valid      (force_out_valid),
    .out_energy     (force_out_energy),
    .out_force      (force_out)
  );

  // OUTPUT QUEUE
  // Every beat holds a place here from the moment its last request is issued, so the
  // datapath never has to stop.
  assign out_push_data = force_out_energy ? {1'b1, 44'h0, energy_beat} : {1'b0, force_out};

  nnp_desc_scatter_fifo #(
    .WIDTH (103),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (force_out_valid),
    .push_data (out_push_data),
    .pop       (out_pop),
    .head      (out_head),
    .empty     (out_empty),
    .full      (out_full)
  );

  assign out_pop = !out_empty && (credit != 2'd0);
  assign force_valid = out_pop;
  assign force_first = out_head[102];
  assign force_data = {26'h0, out_head[101:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
      reserved <= '0;
    end else begin
      credit <= credit - 2'(out_pop) + 2'(force_credit);
      reserved <= reserved + 4'((run_load && run_record_last) || inject) - 4'(out_pop);
    end
  end

  assign idle = !scan_busy && (run_state == RUN_IDLE) && tag_empty && !p0_valid && (reserved == 4'd0)
                && (credit == 2'd2) && !grad_full && (beat_count == 3'd0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sc_rsp_valid && tag_empty));
      assert (!(force_out_valid && out_full));
      assert (!(force_credit && (credit == 2'd2) && !out_pop));
      if (beat_valid && beat_ready) begin
        assert (beat_last == (beat_count == 3'd4));
      end
      if (p0_valid && !p0_energy && !p0_angular) begin
        assert (p0_data[243] == member[p0_bank][p0_record]);
        if (p0_data[243]) begin
          assert (p0_data[248:244] == p0_row);
        end
      end
    end
  end

endmodule
