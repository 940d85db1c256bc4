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
  input  logic [31:0]  atom_members,        // angular member bit of every record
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

  localparam int TAG_WIDTH = 6;
  localparam int TAG_DEPTH = 8;
  localparam int WORD_DEPTH = 5;
  localparam int WORD_WIDTH = 259;
  localparam int OUT_DEPTH = 6;
  localparam int SIDE = 6;
  localparam int CW = $clog2(WORD_DEPTH + 1);
  localparam int RW = $clog2(OUT_DEPTH + 1);

  // word types, in the order a member's words are requested
  localparam logic [1:0] TYPE_RADIAL = 2'd0;
  localparam logic [1:0] TYPE_FACTOR = 2'd1;   // angular word 2: Rp, R, ir and the last Y values
  localparam logic [1:0] TYPE_X = 2'd2;        // angular word 0: X moments
  localparam logic [1:0] TYPE_Y = 2'd3;        // angular word 1: Y moments

  // multiplier passes
  localparam logic [2:0] KIND_RADIAL = 3'd0;
  localparam logic [2:0] KIND_P = 3'd1;
  localparam logic [2:0] KIND_Q = 3'd2;
  localparam logic [2:0] KIND_DX = 3'd3;
  localparam logic [2:0] KIND_DY = 3'd4;
  localparam logic [2:0] KIND_DZ = 3'd5;

  // 2^11 as a radix-4 digit of two at 4^5
  localparam logic [26:0] SCALE_DIGITS = 27'h0010000;

  // next atom
  logic        next_busy;
  logic [15:0] next_tag;
  logic [5:0]  next_count;
  logic [1:0]  next_element;
  logic        next_overflow_total;
  logic        next_overflow_angular;
  logic [2:0]  next_slot;
  logic [31:0] next_members;

  // run engine
  logic        run_busy;
  logic        run_issuing;
  logic        run_injected;
  logic [31:0] run_members;
  logic [15:0] run_tag;
  logic [5:0]  run_count;
  logic [1:0]  run_element;
  logic        run_overflow_total;
  logic        run_overflow_angular;
  logic [2:0]  run_slot;
  logic [4:0]  record;
  logic [1:0]  step;                      // word type of the next request
  logic [4:0]  row;
  logic        handoff;
  logic        run_member;
  logic        run_last;
  logic        run_record_last;
  logic        run_atom_last;
  logic        run_budget;

  // Multipliers enter the product as radix-4 digits, coded a stage or more ahead.
  function automatic logic [26:0] radix4_digits(input logic [15:0] value, input logic signed_value);
    logic [18:0] bits;
    bits = {{2{signed_value & value[15]}}, value, 1'b0};
    for (int d = 0; d < 9; d++) begin
      radix4_digits[3*d] = bits[2*d] ^ bits[2*d+1];
      radix4_digits[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      radix4_digits[3*d+2] = bits[2*d+2];
    end
  endfunction

  // request port
  logic        port_free;
  logic        run_load;
  logic [CW-1:0] word_credit;             // radial, X and Y words requested and not yet used
  logic [1:0]  factor_count;              // factor words requested and not yet used

  logic                 tag_empty;
  logic                 tag_full;
  logic [TAG_WIDTH-1:0] tag_push;
  logic [TAG_WIDTH-1:0] tag_head;
  logic [1:0]           rsp_type;
  logic                 rsp_atom_last;
  logic [2:0]           rsp_slot;
  logic                 rsp_run;

  // words and factors
  logic                  word_push;
  logic                  word_pop;
  logic                  word_empty;
  logic                  word_full;
  logic [WORD_WIDTH-1:0] word_head;
  logic [1:0]            head_type;
  logic                  head_atom_last;
  logic [255:0]          head;
  logic [1:0][111:0]     factor_word;     // angular word 2, bits 111:0, of two members
  logic [1:0][31:0]      factor_ratio;    // Rr[1], Rr[0] of the same members
  logic                  ratio_pending;   // Rr[0] in the multiplier
  logic                  ratio_second;    // Rr[1] in the multiplier
  logic                  ratio_slot;
  logic [15:0]           ratio_radial;           // R[a] in the multiplier
  logic [15:0]           ratio_radial_next;      // R[1], a cycle later
  logic [26:0]           ratio_inverse_digits;   // ir of the same word, as digits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0]    ratio_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  factor_write;
  logic                  factor_read;
  logic [95:0]           carry;           // Y[0][0] and Y[0][1] of the X word

  // pass engine
  logic        need_inject;
  logic        inject;
  logic [1:0]  pass;
  logic [2:0]  kind;
  logic        pass_word_last;
  logic        pass_record_last;
  logic        pass_atom_last;
  logic        go;
  logic [4:0]  op_record;

  // reservations and credits
  logic [RW-1:0] reserved;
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

  // operands
  logic [17:0][15:0]  operand;            // dg, or X[a][n] at 5a + n and Y[a][n].c at 10 + 4a + n
  logic [2:0]         operand_kind;
  logic [1:0]         operand_element;
  logic signed [15:0] x_moment [2][5];
  logic signed [15:0] w_moment [2][4];
  logic signed [15:0] y_moment [2][4][3];
  logic signed [20:0] lane_value [16];
  logic [15:0]        lane_grad [16];
  logic [15:0]        rr;
  logic [31:0]        factor;

  logic [15:0][43:0] gm_magnitude;
  logic [15:0]       gm_negative;
  logic [1:0][47:0]  tree_sum;

  // tags along the datapath
  logic        side_valid       [SIDE];
  logic        side_energy      [SIDE];
  logic [2:0]  side_kind        [SIDE];
  logic        side_record_last [SIDE];
  logic [4:0]  side_record      [SIDE];
  logic [53:0] side_operand     [SIDE];  // unit vector of a radial pass, else the factors as digits
  logic [53:0] side_digits;               // the factors at the last stage, 2^11 for a radial pass
  logic        side_radial      [SIDE];

  logic         force_out_valid;
  logic         force_out_energy;
  logic [101:0] force_out;

  // NEXT ATOM
  // The atom after the running one waits here. Its member bits come with it from the
  // derivative buffer, which keeps them as the radial words are written, so the run
  // engine issues in record order without reading the radial words ahead.
  assign atom_ready = !next_busy;
  assign handoff = next_busy && !run_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_busy <= 1'b0;
    end else if (atom_valid && atom_ready) begin
      next_busy <= 1'b1;
    end else if (handoff) begin
      next_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (atom_valid && atom_ready) begin
      next_tag <= atom_tag;
      next_count <= atom_count;
      next_element <= atom_element;
      next_overflow_total <= atom_overflow_total;
      next_overflow_angular <= atom_overflow_angular;
      next_slot <= atom_slot;
      next_members <= atom_members;
    end
  end

  // RUN ENGINE
  // A member is read as radial word, word 2, word 0, word 1, so its factors are in place
  // before its first angular pass.
  assign run_member = run_members[record];
  assign run_last = ({1'b0, record} == run_count - 6'd1);
  assign run_record_last = (step == TYPE_Y) || ((step == TYPE_RADIAL) && !run_member);
  assign run_atom_last = run_record_last && run_last;
  assign run_budget = (step == TYPE_FACTOR) ? (factor_count != 2'd2) : (word_credit != CW'(WORD_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_busy <= 1'b0;
      run_issuing <= 1'b0;
      run_injected <= 1'b0;
      record <= '0;
      step <= '0;
      row <= '0;
    end else begin
      if (handoff) begin
        run_busy <= 1'b1;
        run_issuing <= (next_count != 6'd0);
        run_injected <= 1'b0;
        record <= '0;
        step <= '0;
        row <= '0;
      end else begin
        if (run_injected && !run_issuing) begin
          run_busy <= 1'b0;
        end
        if (inject) begin
          run_injected <= 1'b1;
        end
        if (run_load) begin
          if (run_record_last) begin
            record <= record + 5'd1;
            step <= TYPE_RADIAL;
            if (run_member) begin
              row <= row + 5'd1;
            end
            if (run_last) begin
              run_issuing <= 1'b0;
            end
          end else begin
            step <= step + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      run_tag <= next_tag;
      run_count <= next_count;
      run_element <= next_element;
      run_overflow_total <= next_overflow_total;
      run_overflow_angular <= next_overflow_angular;
      run_slot <= next_slot;
      run_members <= next_members;
    end
  end

  // REQUEST PORT
  assign port_free = (!sc_req_valid || sc_req_ready) && !tag_full;
  assign run_load = run_issuing && run_budget && port_free;
  assign tag_push = {step, run_atom_last, run_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_req_valid <= 1'b0;
    end else if (run_load) begin
      sc_req_valid <= 1'b1;
    end else if (sc_req_ready) begin
      sc_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (run_load) begin
      sc_req_slot <= run_slot;
      sc_req_angular <= (step != TYPE_RADIAL);
      sc_req_index <= (step == TYPE_RADIAL) ? record : row;
      case (step)
        TYPE_FACTOR: sc_req_word <= 2'd2;
        TYPE_X: sc_req_word <= 2'd0;
        default: sc_req_word <= 2'd1;
      endcase
    end
  end

  // OUTSTANDING REQUESTS
  // A tag is queued when the request register loads, so the queue bounds the responses in flight.
  nnp_desc_scatter_fifo #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (TAG_DEPTH)
  ) u_tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (run_load),
    .push_data (tag_push),
    .pop       (sc_rsp_valid),
    .head      (tag_head),
    .empty     (tag_empty),
    .full      (tag_full)
  );

  assign {rsp_type, rsp_atom_last, rsp_slot} = tag_head;
  assign rsp_run = sc_rsp_valid;

  // The last response of an atom frees its slot, since every word is held here from then on.
  assign sc_free = (rsp_run && rsp_atom_last) || (inject && (run_count == 6'd0));
  assign sc_free_slot = inject ? run_slot : rsp_slot;

  // WORD QUEUE AND FACTORS
  assign word_push = rsp_run && (rsp_type != TYPE_FACTOR);

  nnp_desc_scatter_fifo #(
    .WIDTH (WORD_WIDTH),
    .DEPTH (WORD_DEPTH)
  ) u_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_push),
    .push_data ({rsp_type, rsp_atom_last, sc_rsp_data}),
    .pop       (word_pop),
    .head      (word_head),
    .empty     (word_empty),
    .full      (word_full)
  );

  assign {head_type, head_atom_last, head} = word_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_write <= 1'b0;
    end else if (rsp_run && (rsp_type == TYPE_FACTOR)) begin
      factor_write <= !factor_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_run && (rsp_type == TYPE_FACTOR)) begin
      factor_word[factor_write] <= sc_rsp_data[111:0];
      ratio_slot <= factor_write;
      ratio_radial <= sc_rsp_data[79:64];
      ratio_radial_next <= sc_rsp_data[95:80];
      ratio_inverse_digits <= radix4_digits(sc_rsp_data[111:96], 1'b0);
    end else if (ratio_pending) begin
      ratio_radial <= ratio_radial_next;
    end
  end

  // Rr[a] = min((R[a] * ir) >> 13, 65535) takes one multiplier in the two cycles after the
  // factor word lands. Rr[1] is written at the end of the second, just in time for the
  // earliest Q pass, which follows the P pass of an X word that lands right behind.
  nnp_desc_triplet_booth #(.WIDTH(17), .DIGITS(9)) u_ratio (
    .multiplicand ({1'b0, ratio_radial}),
    .digits       (ratio_inverse_digits),
    .product      (ratio_product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ratio_pending <= 1'b0;
      ratio_second <= 1'b0;
    end else begin
      ratio_pending <= rsp_run && (rsp_type == TYPE_FACTOR);
      ratio_second <= ratio_pending;
    end
  end

  always_comb begin
    logic [18:0] ratio;
    ratio = ratio_product[31:13];
    rr = (ratio[18:16] != 3'b000) ? 16'hffff : ratio[15:0];
  end

  always_ff @(posedge clk) begin
    if (ratio_pending) begin
      factor_ratio[ratio_slot][15:0] <= rr;
    end
    if (ratio_second) begin
      factor_ratio[ratio_slot][31:16] <= rr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_credit <= '0;
      factor_count <= '0;
    end else begin
      word_credit <= word_credit + CW'(run_load && (step != TYPE_FACTOR)) - CW'(word_pop);
      factor_count <= factor_count + 2'(run_load && (step == TYPE_FACTOR))
                      - 2'(go && (kind == KIND_DZ));
    end
  end

  // PASS ENGINE
  // A radial word takes one pass of the multipliers, the X word two (P, Q) and the Y word
  // three (D.x, D.y, D.z).
  always_comb begin
    case (head_type)
      TYPE_X: kind = (pass == 2'd0) ? KIND_P : KIND_Q;
      TYPE_Y: kind = 3'(KIND_DX + 3'(pass));
      default: kind = KIND_RADIAL;
    endcase
  end

  assign pass_word_last = (head_type == TYPE_RADIAL) || ((head_type == TYPE_X) && (pass == 2'd1))
                          || ((head_type == TYPE_Y) && (pass == 2'd2));
  assign pass_record_last = ((head_type == TYPE_RADIAL) && !head[243]) || (kind == KIND_DZ);
  assign pass_atom_last = pass_word_last && head_atom_last;
  assign go = !need_inject && !word_empty && (!pass_record_last || reserve_ok);
  assign word_pop = go && pass_word_last;

  // The energy marker enters the datapath between the previous atom's last pass and this
  // atom's first, once this atom's gradients are in.
  assign inject = need_inject && run_busy && !run_injected && grad_full && !token_busy && reserve_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_inject <= 1'b1;
      pass <= '0;
      factor_read <= 1'b0;
      op_record <= '0;
    end else begin
      if (inject) begin
        need_inject <= (run_count == 6'd0);
        op_record <= '0;
      end
      if (go) begin
        pass <= pass_word_last ? 2'd0 : pass + 2'd1;
        if (pass_record_last) begin
          op_record <= op_record + 5'd1;
        end
        if (pass_atom_last) begin
          need_inject <= 1'b1;
        end
        if (kind == KIND_DZ) begin
          factor_read <= !factor_read;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && (kind == KIND_Q)) begin
      carry <= head[255:160];
    end
  end

  // The last pass of an atom has picked its gradients, so the gradient registers are given back.
  assign release_atom = (go && pass_atom_last) || (inject && (run_count == 6'd0));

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

  // MOMENTS
  // Value v of the X word is at bits 16v; Y[a][n].c is value 10 + 12a + 3n + c of the row,
  // spread over the carried part of the X word, the Y word and the factor word.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      y_moment[0][0][c] = $signed(carry[16*c +: 16]);
      y_moment[0][1][c] = $signed(carry[16*(3+c) +: 16]);
      y_moment[0][2][c] = $signed(head[16*c +: 16]);
      y_moment[0][3][c] = $signed(head[16*(3+c) +: 16]);
      y_moment[1][0][c] = $signed(head[16*(6+c) +: 16]);
      y_moment[1][1][c] = $signed(head[16*(9+c) +: 16]);
      y_moment[1][2][c] = $signed(head[16*(12+c) +: 16]);
    end
    y_moment[1][3][0] = $signed(head[255:240]);
    y_moment[1][3][1] = $signed(factor_word[factor_read][15:0]);
    y_moment[1][3][2] = $signed(factor_word[factor_read][31:16]);
  end

  // OPERAND REGISTER
  always_ff @(posedge clk) begin
    for (int i = 0; i < 10; i++) begin
      operand[i] <= head[16*i +: 16];
    end
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 4; n++) begin
        case (kind)
          KIND_DX: operand[10 + 4*a + n] <= y_moment[a][n][0];
          KIND_DY: operand[10 + 4*a + n] <= y_moment[a][n][1];
          KIND_DZ: operand[10 + 4*a + n] <= y_moment[a][n][2];
          default: operand[10 + 4*a + n] <= head[16*(10 + 4*a + n) +: 16];
        endcase
      end
    end
    operand_kind <= kind;
    operand_element <= head[241:240];
  end

  // Q and D share their coefficients, on X[a][n + 1] and on Y[a][n].c
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 5; n++) begin
        x_moment[a][n] = $signed(operand[5*a + n]);
      end
      for (int n = 0; n < 4; n++) begin
        w_moment[a][n] = (operand_kind == KIND_Q) ? x_moment[a][n+1] : $signed(operand[10 + 4*a + n]);
      end
    end
  end

  // LANE VALUES
  // Lane m takes function m = 8a + 4l + z. Each polynomial is split into its even and odd
  // powers, so lanes l = 0 and l = 1 share the sums and differ in one adder.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int z = 0; z < 4; z++) begin
        logic signed [21:0] even_p;
        logic signed [21:0] odd_p;
        logic signed [21:0] even_t;
        logic signed [21:0] odd_t;
        logic signed [21:0] x0;
        logic signed [21:0] x1;
        logic signed [21:0] x2;
        logic signed [21:0] x3;
        logic signed [21:0] x4;
        logic signed [21:0] w0;
        logic signed [21:0] w1;
        logic signed [21:0] w2;
        logic signed [21:0] w3;
        x0 = 22'(x_moment[a][0]);
        x1 = 22'(x_moment[a][1]);
        x2 = 22'(x_moment[a][2]);
        x3 = 22'(x_moment[a][3]);
        x4 = 22'(x_moment[a][4]);
        w0 = 22'(w_moment[a][0]);
        w1 = 22'(w_moment[a][1]);
        w2 = 22'(w_moment[a][2]);
        w3 = 22'(w_moment[a][3]);
        case (z)
          0: begin
            even_p = x0;
            odd_p = x1;
            even_t = w0;
            odd_t = '0;
          end
          1: begin
            even_p = x0 + x2;
            odd_p = x1 <<< 1;
            even_t = w0 <<< 1;
            odd_t = w1 <<< 1;
          end
          2: begin
            even_p = x0 + x2 + (x2 <<< 1);
            odd_p = x1 + (x1 <<< 1) + x3;
            even_t = (w0 + w2) + ((w0 + w2) <<< 1);
            odd_t = (w1 <<< 2) + (w1 <<< 1);
          end
          default: begin
            even_p = x0 + (x2 <<< 2) + (x2 <<< 1) + x4;
            odd_p = (x1 + x3) <<< 2;
            even_t = (w0 + w2 + (w2 <<< 1)) <<< 2;
            odd_t = (w1 + (w1 <<< 1) + w3) <<< 2;
          end
        endcase
        for (int l = 0; l < 2; l++) begin
          int m;
          m = 8*a + 4*l + z;
          if (operand_kind == KIND_RADIAL) begin
            lane_value[m] = (m < 12) ? 21'($signed(operand[m])) : '0;
          end else if (operand_kind == KIND_P) begin
            lane_value[m] = 21'((l == 0) ? even_p + odd_p : even_p - odd_p);
          end else begin
            lane_value[m] = 21'((l == 0) ? even_t + odd_t : odd_t - even_t);
          end
        end
      end
    end
  end

  // LANE GRADIENTS
  // They are read a cycle after the pass starts, which is still before a new beat can
  // overwrite them after the atom's last pass.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (operand_kind != KIND_RADIAL) begin
        lane_grad[n] = grad[48 + n];
      end else begin
        lane_grad[n] = '0;
        for (int e = 0; e < 4; e++) begin
          if ((operand_element == 2'(e)) && (n < 12)) begin
            lane_grad[n] = grad[12*e + n];
          end
        end
      end
    end
  end

  // FACTORS
  assign factor = (kind == KIND_P) ? factor_word[factor_read][63:32] : factor_ratio[factor_read];

  // GRADIENT PRODUCTS
  for (genvar n = 0; n < 16; n++) begin : g_gm
    nnp_desc_scatter_gm #(
      .ANGULAR_LSB (10 + n % 4)
    ) u_gm (
      .clk       (clk),
      .grad      (lane_grad[n]),
      .value     (lane_value[n]),
      .angular   (operand_kind != KIND_RADIAL),
      .magnitude (gm_magnitude[n]),
      .negative  (gm_negative[n])
    );
  end

  nnp_desc_scatter_tree u_tree (
    .clk       (clk),
    .magnitude (gm_magnitude),
    .negative  (gm_negative),
    .sum       (tree_sum)
  );

  // DATAPATH TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SIDE; k++) begin
        side_valid[k] <= 1'b0;
      end
    end else begin
      side_valid[0] <= go || inject;
      for (int k = 1; k < SIDE; k++) begin
        side_valid[k] <= side_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_energy[0] <= inject;
    side_kind[0] <= kind;
    side_record_last[0] <= pass_record_last;
    side_record[0] <= op_record;
    if (kind == KIND_RADIAL) begin
      side_operand[0] <= {6'h00, head[239:192]};
    end else begin
      for (int a = 0; a < 2; a++) begin
        side_operand[0][27*a +: 27] <= radix4_digits(factor[16*a +: 16], kind == KIND_P);
      end
    end
    side_radial[0] <= head[242];
    for (int k = 1; k < SIDE; k++) begin
      side_energy[k] <= side_energy[k-1];
      side_kind[k] <= side_kind[k-1];
      side_record_last[k] <= side_record_last[k-1];
      side_record[k] <= side_record[k-1];
      side_operand[k] <= side_operand[k-1];
      side_radial[k] <= side_radial[k-1];
    end
  end

  // The digits take their own register at the last stage, so no select stands between
  // them and the products.
  always_ff @(posedge clk) begin
    if (side_kind[SIDE-2] == KIND_RADIAL) begin
      side_digits <= {2{SCALE_DIGITS}};
    end else begin
      side_digits <= side_operand[SIDE-2];
    end
  end

  // FORCE
  nnp_desc_scatter_force u_force (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (side_valid[SIDE-1]),
    .in_energy      (side_energy[SIDE-1]),
    .in_kind        (side_kind[SIDE-1]),
    .in_record_last (side_record_last[SIDE-1]),
    .in_record      (side_record[SIDE-1]),
    .in_unit        (side_operand[SIDE-1][47:0]),
    .in_digits      (side_digits),
    .in_radial      (side_radial[SIDE-1]),
    .in_sum         (tree_sum),
    .out_valid      (force_out_valid),
    .out_energy     (force_out_energy),
    .out_force      (force_out)
  );

  // OUTPUT QUEUE
  // Every beat holds a place here from the moment its last pass starts, so the datapath
  // never has to stop.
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
  assign reserve_ok = (reserved != RW'(OUT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 2'd2;
      reserved <= '0;
    end else begin
      credit <= credit - 2'(out_pop) + 2'(force_credit);
      reserved <= reserved + RW'((go && pass_record_last) || inject) - RW'(out_pop);
    end
  end

  assign idle = !next_busy && !run_busy && tag_empty && word_empty && (reserved == '0)
                && (credit == 2'd2) && !grad_full && (beat_count == 3'd0);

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
      assert (!(sc_rsp_valid && tag_empty));
      assert (!(word_push && word_full));
      assert (!(force_out_valid && out_full));
      assert (!(force_credit && (credit == 2'd2) && !out_pop));
      assert (!((rsp_run && rsp_atom_last) && (inject && (run_count == 6'd0))));
      assert (!(ratio_pending && rsp_run && (rsp_type == TYPE_FACTOR)));
      assert (!(go && (kind != KIND_P) && (kind != KIND_RADIAL) && (ratio_pending || ratio_second)
                && (ratio_slot == factor_read)));
      if (beat_valid && beat_ready) begin
        assert (beat_last == (beat_count == 3'd4));
      end
    end
  end

endmodule
