// Pair stage: distances, cutoff, radial and angular functions of every stored record.
module nnp_desc_pair (
  input  logic          clk,
  input  logic          rst_n,

  // PARAMETERS
  input  logic [15:0]   inv_rc2,
  input  logic [19:0]   inv_rca2,
  input  logic [191:0]  rad_eta,
  input  logic [191:0]  rad_rs,
  input  logic [31:0]   ang_eta,

  // STORED ATOMS
  input  logic          stored_valid,
  input  logic [1:0]    stored_buffer,
  input  logic [15:0]   stored_tag,
  input  logic [5:0]    stored_count,
  input  logic [1:0]    stored_element,
  input  logic          stored_overflow_total,
  output logic          stored_ready,          // the buffer has been read and is free again

  // RECORD STORE READ
  output logic          store_rd_en,
  output logic [6:0]    store_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]   store_rd_data,         // the cycle after store_rd_en; bits 63:56 are ignored
  /* verilator lint_on UNUSEDSIGNAL */

  // DERIVATIVE SIDE
  input  logic          pair_slot_ready,
  output logic          pair_begin,
  input  logic [2:0]    pair_slot,
  output logic          rad_valid,
  output logic [4:0]    rad_record,
  output logic [255:0]  rad_data,
  input  logic          rad_ready,
  output logic          ang_valid,
  output logic [4:0]    ang_index,
  output logic [127:0]  ang_data,
  input  logic          ang_ready,
  output logic          pair_end,
  output logic [4:0]    pair_ang_count,

  // ATOM INFO
  output logic          atom_info_valid,
  output logic [1055:0] atom_info_radial,
  output logic [15:0]   atom_info_tag,
  output logic [5:0]    atom_info_count,
  output logic [1:0]    atom_info_element,
  output logic          atom_info_overflow_total,
  output logic          atom_info_overflow_angular,
  output logic [2:0]    atom_info_slot,
  input  logic          atom_info_ready,

  output logic          retry_stall,          // a word is due while its output register is still full
  output logic          idle
);

  localparam int CONTEXTS = 8;       // records in flight stay under 8
  localparam int ANGULAR_MAX = 20;
  localparam int TURNS = 5;
  localparam int FLOW_STAGES = 15;
  localparam int LANE_STAGES = 12;

  typedef enum logic {
    WAIT_ATOM,
    RUN
  } state_t;

  state_t state;

  // Multipliers enter the multiply stages as radix-4 digits, coded a stage ahead.
  function automatic logic [17:0] digits_of_10(input logic [9:0] value);
    logic [12:0] bits;
    bits = {2'b00, value, 1'b0};
    for (int d = 0; d < 6; d++) begin
      digits_of_10[3*d] = bits[2*d] ^ bits[2*d+1];
      digits_of_10[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits_of_10[3*d+2] = bits[2*d+2];
    end
  endfunction

  function automatic logic [20:0] digits_of_12(input logic [11:0] value);
    logic [14:0] bits;
    bits = {2'b00, value, 1'b0};
    for (int d = 0; d < 7; d++) begin
      digits_of_12[3*d] = bits[2*d] ^ bits[2*d+1];
      digits_of_12[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits_of_12[3*d+2] = bits[2*d+2];
    end
  endfunction

  // STALL
  // The pipeline holds while a record is about to leave the lanes and an
  // output register still has the word before it. Words are five cycles
  // apart and wait at most about three for their memory, so one register for
  // each output is enough. The radial sums are the atom info of the atom
  // before, so the first record of an atom also waits at the lane output
  // until that info has been taken.
  logic rad_full;
  logic ang_full;
  logic ang_empty;
  logic rad_empty;
  logic radial_due;
  logic term_due;
  logic sums_held;
  logic advance;

  assign retry_stall = (radial_due && rad_full) || (term_due && ang_full);
  assign advance = !(retry_stall || sums_held);

  // ATOM CONTROL
  logic [1:0]  atom_buffer;
  logic [15:0] atom_tag;
  logic [5:0]  atom_count;
  logic [1:0]  atom_element;
  logic        atom_overflow_total;
  logic [5:0]  issue_next;
  logic [2:0]  issue_phase;
  logic        released;
  logic [5:0]  words_taken;
  logic [4:0]  angular_count;
  logic        overflow_angular;
  logic        lane_valid [LANE_STAGES];
  logic [2:0]  lane_phase [LANE_STAGES];   // phase of lane stage s+1
  logic [4:0]  lane_index [LANE_STAGES];
  logic        first_read;
  logic        reread;
  logic [5:0]  rereads;

  assign pair_begin = (state == WAIT_ATOM) && stored_valid && pair_slot_ready;
  assign stored_ready = (state == RUN) && !released && (issue_next == atom_count) && (rereads == atom_count);
  assign pair_end = (state == RUN) && released && (words_taken == atom_count) && rad_empty && ang_empty
                    && !lane_valid[LANE_STAGES-1] && !atom_info_valid;
  assign pair_ang_count = angular_count;
  assign idle = (state == WAIT_ATOM) && !atom_info_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_ATOM;
      issue_next <= '0;
      rereads <= '0;
      issue_phase <= '0;
      released <= 1'b0;
      words_taken <= '0;
    end else begin
      if (pair_begin) begin
        state <= RUN;
      end else if (pair_end) begin
        state <= WAIT_ATOM;
      end

      if (pair_begin) begin
        issue_next <= '0;
        rereads <= '0;
        issue_phase <= '0;
        released <= 1'b0;
        words_taken <= '0;
      end else begin
        if (state == RUN && advance) begin
          issue_phase <= (issue_phase == 3'(TURNS - 1)) ? 3'd0 : issue_phase + 3'd1;
        end
        if (first_read) begin
          issue_next <= issue_next + 6'd1;
        end
        if (reread) begin
          rereads <= rereads + 6'd1;
        end
        if (stored_ready) begin
          released <= 1'b1;
        end
        if (rad_valid && rad_ready) begin
          words_taken <= words_taken + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_begin) begin
      atom_buffer <= stored_buffer;
      atom_tag <= stored_tag;
      atom_count <= stored_count;
      atom_element <= stored_element;
      atom_overflow_total <= stored_overflow_total;
    end
  end

  // RECORD READS
  // A record is read at issue phase 0 for the squares and read again at lane
  // stage 8, in issue phase 4, for the unit vector, so its position is not
  // kept in flight. The buffer is released after the last second read.
  logic        read_pending;
  logic        reread_pending;
  logic [53:0] held_position;
  logic [4:0]  read_index;
  logic        record_valid;
  logic [4:0]  record_index;
  logic [53:0] record_position;
  logic [53:0] square_operand;   // the component to square at bits 17:0

  logic [1:0]  context_element [CONTEXTS];
  logic        context_in_rad [CONTEXTS];
  logic        context_member [CONTEXTS];
  logic [4:0]  context_angular [CONTEXTS];

  // A record enters the pipeline in the fifth advancing cycle after its read,
  // whenever the read data came, so records stay five advancing cycles apart.
  logic record_take;

  assign record_take = advance && record_valid && (issue_phase == 3'd0);
  assign first_read = (state == RUN) && advance && (issue_phase == 3'd0) && (issue_next != atom_count);
  assign reread = advance && lane_valid[7] && (lane_phase[7] == 3'd0);
  assign store_rd_en = first_read || reread;
  assign store_rd_addr = {atom_buffer, reread ? lane_index[7] : issue_next[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      reread_pending <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      read_pending <= first_read;
      reread_pending <= reread;
      if (read_pending) begin
        record_valid <= 1'b1;
      end else if (record_take) begin
        record_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_read) begin
      read_index <= issue_next[4:0];
    end
    if (read_pending) begin
      record_index <= read_index;
      record_position <= store_rd_data[53:0];
      context_element[read_index[2:0]] <= store_rd_data[55:54];
    end
    if (reread_pending) begin
      held_position <= store_rd_data[53:0];
    end
  end

  // The squares take x, y and z in the three turns after the load. The read
  // data is in record_position by then, also when it arrived in a stalled
  // cycle, and the operand moves only with the pipeline.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (issue_phase == 3'd2) begin
        square_operand <= record_position;
      end else begin
        square_operand <= {18'd0, square_operand[53:18]};
      end
    end
  end

  // FLOW CONTROL OF THE RECORD PIPELINE
  // A record is in stage s of the flow with flow_valid[s]. Its operands stay
  // five cycles, and a stage that works on several values of the record takes
  // them in turns: turn k of stage s comes with flow_valid[s+k].
  logic       flow_valid [1:FLOW_STAGES];
  logic [4:0] flow_index [1:FLOW_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= FLOW_STAGES; s++) begin
        flow_valid[s] <= 1'b0;
      end
    end else if (advance) begin
      flow_valid[1] <= record_take;
      for (int s = 2; s <= FLOW_STAGES; s++) begin
        flow_valid[s] <= flow_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      flow_index[1] <= record_index;
      for (int s = 2; s <= FLOW_STAGES; s++) begin
        flow_index[s] <= flow_index[s-1];
      end
    end
  end

  // Turn of the value held by stage s. Records enter with issue_phase 1.
  function automatic logic [2:0] turn_of(input logic [2:0] phase, input int s);
    logic [3:0] ahead;
    ahead = {1'b0, phase} + 4'((TURNS - s % TURNS) % TURNS);
    return (ahead >= 4'(TURNS)) ? 3'(ahead - 4'(TURNS)) : ahead[2:0];
  endfunction

  // SQUARES
  // Every multiplier is split along one operand, and the parts are added in
  // the next stage, to keep each stage well within the clock. One squarer
  // takes x, y and z in turn, and the squares are summed as they come.
  logic signed [27:0] square_low;
  logic signed [26:0] square_high;

  always_ff @(posedge clk) begin
    if (advance) begin
      square_low <= $signed(square_operand[17:0]) * $signed({1'b0, square_operand[8:0]});
      square_high <= $signed(square_operand[17:0]) * $signed(square_operand[17:9]);
    end
  end

  // R2
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [37:0] square;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0]        square_total;
  logic [35:0]        r2_2;

  assign square = 38'(square_low) + (38'(square_high) <<< 9);

  always_ff @(posedge clk) begin
    if (advance) begin
      case (issue_phase)
        3'd4: square_total <= square[35:0];
        3'd0: square_total <= square_total + square[35:0];
        3'd1: r2_2 <= square_total + square[35:0];
        default: begin
        end
      endcase
    end
  end

  // CUTOFF TESTS AND ANGULAR EXPONENTS
  // Turn 0 forms x with INV_RC2 and turn 1 forms xa with INV_RCA2 on the same
  // multiplier, and both then share the cutoff chain a cycle apart. Turns 2
  // and 3 form the EXP arguments of the angular factors, with ANG_ETA[a]
  // shifted up by 4 so that the same bits of the product are kept. Turn 4
  // repeats turn 3, and its product is not used.
  logic [17:0] inverse_digits [2][2];   // parameter half b for r2 half h at [h][b]
  logic [35:0] r2_product [2];          // a copy of r2 for each parameter half
  logic [27:0] scaled_part_3 [4];   // r2 half h times parameter half b at [2h+b]

  logic [19:0] inverse_square;

  always_comb begin
    case (turn_of(issue_phase, 1))
      3'd0: inverse_square = {4'd0, inv_rc2};
      3'd1: inverse_square = inv_rca2;
      3'd2: inverse_square = {ang_eta[15:0], 4'd0};
      default: inverse_square = {ang_eta[31:16], 4'd0};
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int h = 0; h < 2; h++) begin
        inverse_digits[h][0] <= digits_of_10(inverse_square[9:0]);
        inverse_digits[h][1] <= digits_of_10(inverse_square[19:10]);
      end
    end
  end

  // r2 is written once a record, in the cycle of turn 1 when the next value
  // of the square sum is complete, so its copies follow the same rule.
  always_ff @(posedge clk) begin
    if (advance && issue_phase == 3'd1) begin
      for (int b = 0; b < 2; b++) begin
        r2_product[b] <= square_total + square[35:0];
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] scaled_product [4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar h = 0; h < 2; h++) begin : g_scaled_half
    for (genvar b = 0; b < 2; b++) begin : g_scaled_part
      nnp_desc_triplet_booth #(.WIDTH(19), .DIGITS(6)) u_scaled (
        .multiplicand ({1'b0, r2_product[b][18*h +: 18]}),
        .digits       (inverse_digits[h][b]),
        .product      (scaled_product[2*h+b])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 0; p < 4; p++) begin
        scaled_part_3[p] <= scaled_product[p][27:0];
      end
    end
  end

  // Bits below 2^28 only carry into x, so the register keeps the sum from
  // bit 28 up.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] scaled_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] scaled_4;

  assign scaled_sum = {28'd0, scaled_part_3[0]} + {18'd0, scaled_part_3[1], 10'd0}
                      + {10'd0, scaled_part_3[2], 18'd0} + {scaled_part_3[3], 28'd0};

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled_4 <= scaled_sum[55:28];
    end
  end

  logic        inside_5;     // x or xa below 65536
  logic [16:0] angular_argument [4][2];   // by record index modulo 4 and factor
  logic [16:0] argument_4;

  // An entry is read fourteen and thirteen cycles after it is written, and the
  // record four places later writes it twenty cycles after, so four entries
  // suffice.
  assign argument_4 = (scaled_4[27:16] != '0) ? 17'h10000 : {1'b0, scaled_4[15:0]};

  always_ff @(posedge clk) begin
    if (advance && flow_valid[6]) begin
      angular_argument[flow_index[6][1:0]][0] <= argument_4;
    end
    if (advance && flow_valid[7]) begin
      angular_argument[flow_index[7][1:0]][1] <= argument_4;
    end
  end

  logic [16:0] y_pipe [5:9];

  always_ff @(posedge clk) begin
    if (advance) begin
      inside_5 <= (scaled_4[27:16] == '0);
      y_pipe[5] <= 17'h10000 - {1'b0, scaled_4[15:0]};
      for (int s = 6; s <= 9; s++) begin
        y_pipe[s] <= y_pipe[s-1];
      end
    end
  end

  // ANGULAR SET
  logic in_rad_6;
  logic in_ang;
  logic angular_member;

  assign in_ang = in_rad_6 && inside_5;
  assign angular_member = in_ang && (angular_count < 5'(ANGULAR_MAX));

  always_ff @(posedge clk) begin
    if (advance && flow_valid[5]) begin
      in_rad_6 <= (r2_2[35:22] != '0) && inside_5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      angular_count <= '0;
      overflow_angular <= 1'b0;
    end else if (pair_begin) begin
      angular_count <= '0;
      overflow_angular <= 1'b0;
    end else if (advance && flow_valid[6]) begin
      if (angular_member) begin
        angular_count <= angular_count + 5'd1;
      end
      if (in_ang && !angular_member) begin
        overflow_angular <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && flow_valid[6]) begin
      context_in_rad[flow_index[6][2:0]] <= in_rad_6;
      context_member[flow_index[6][2:0]] <= angular_member;
      context_angular[flow_index[6][2:0]] <= angular_count;
    end
  end

  // CUTOFF FUNCTION
  // y2 and fc of turn 0, ya2 and fca of turn 1. One multiplier forms the
  // squares in the cycles of stages 8 and 9 and the cubes in those of stages
  // 10 and 11, with its operands loaded a cycle ahead. The chain runs late,
  // so y2 is ready when the root is.
  logic [16:0] power_base;      // y, then y2
  logic [16:0] power_y;         // y of the same turn
  logic [25:0] power_low;
  logic [24:0] power_high;
  logic [16:0] y2_11;
  logic [16:0] fc_12;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] power;
  /* verilator lint_on UNUSEDSIGNAL */

  assign power = {8'd0, power_low} + {power_high, 9'd0};

  always_ff @(posedge clk) begin
    if (advance) begin
      if (turn_of(issue_phase, 7) < 3'd2) begin
        power_base <= y_pipe[7];
        power_y <= y_pipe[7];
      end else begin
        power_base <= power[32:16];
        power_y <= y_pipe[9];
      end
      power_low <= power_base * power_y[8:0];
      power_high <= power_base * power_y[16:9];
      y2_11 <= power_base;
      fc_12 <= power[32:16];
    end
  end

  // R
  logic [17:0] root_11;

  nnp_desc_pair_isqrt u_isqrt (
    .clk        (clk),
    .enable     (advance),
    .turn_ahead (turn_of(issue_phase, 1)),
    .radicand   (r2_2),
    .root       (root_11)
  );

  // FC SLOPE
  // fcp of turn 0 and fcap of turn 1. Six times each parameter is formed
  // ahead, so the product needs no further add. 21 bits of magnitude are kept,
  // which is exact for fcp and for the fcap of angular members, whose
  // r2 INV_RCA2 < 2^44 bounds it by 2^19.
  logic [18:0] six_inv_rc2;
  logic [22:0] six_inv_rca2;
  logic [22:0] six_inverse;
  logic [20:0] six_inverse_digits [2];   // bits 11:0 and 22:12 as digits

  always_ff @(posedge clk) begin
    six_inv_rc2 <= 19'({inv_rc2, 2'b00} + {1'b0, inv_rc2, 1'b0});
    six_inv_rca2 <= 23'({inv_rca2, 2'b00} + {1'b0, inv_rca2, 1'b0});
  end

  assign six_inverse = (turn_of(issue_phase, 12) == 3'd1) ? six_inv_rca2 : {4'd0, six_inv_rc2};

  always_ff @(posedge clk) begin
    if (advance) begin
      six_inverse_digits[0] <= digits_of_12(six_inverse[11:0]);
      six_inverse_digits[1] <= digits_of_12({1'b0, six_inverse[22:12]});
    end
  end

  logic [25:0] w_low_12;
  logic [25:0] w_high_12;
  logic [21:0] w_13;
  logic [33:0] slope_low_14;
  logic [32:0] slope_high_14;
  logic [20:0] slope_15;
  logic [21:0] fcp_16;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [34:0] w_product;
  logic [45:0] slope_product;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] slope_part [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar h = 0; h < 2; h++) begin : g_slope
    nnp_desc_triplet_booth #(.WIDTH(23), .DIGITS(7)) u_slope (
      .multiplicand ({1'b0, w_13}),
      .digits       (six_inverse_digits[h]),
      .product      (slope_part[h])
    );
  end

  assign w_product = {9'd0, w_low_12} + {w_high_12, 9'd0};
  assign slope_product = {12'd0, slope_low_14} + {1'b0, slope_high_14, 12'd0};

  always_ff @(posedge clk) begin
    if (advance) begin
      w_low_12 <= y2_11 * root_11[8:0];
      w_high_12 <= y2_11 * root_11[17:9];
      w_13 <= w_product[33:12];
      slope_low_14 <= slope_part[0][33:0];
      slope_high_14 <= slope_part[1][32:0];
      slope_15 <= slope_product[40:20];
      fcp_16 <= 22'(-{1'b0, slope_15});
    end
  end

  // LANE FEED
  // The lanes take the record from the root stage, phase k with turn k. fc,
  // fcp and the angular EXP arguments reach each lane stage with the phase
  // that stage holds, fc and fcp for phases 0 to 3 and fca and fcap for
  // phase 4. Each value is held as long as the stages that read it need it.
  logic [4:0]  feed_index;
  logic [2:0]  feed_phase;       // turn of stage 11, decoded a cycle ahead for the fan-out into the lanes
  logic [16:0] hold_fc;          // in the cycles of stages 13 to 17
  logic [16:0] hold_fca;         // stages 14 to 18
  logic [16:0] late_fc;          // stages 18 to 22
  logic [16:0] late_fca;         // stages 19 to 23
  logic [21:0] hold_fcp;         // stages 17 to 21
  logic [21:0] hold_fcap;        // stages 18 to 22
  logic        feed_busy;

  assign feed_busy = flow_valid[11] || flow_valid[12] || flow_valid[13] || flow_valid[14] || flow_valid[15];

  always_ff @(posedge clk) begin
    if (advance) begin
      if (flow_valid[11]) begin
        feed_index <= flow_index[11];
      end
      feed_phase <= turn_of(issue_phase, 10);
      if (turn_of(issue_phase, 12) == 3'd0) begin
        hold_fc <= fc_12;
      end
      if (turn_of(issue_phase, 13) == 3'd0) begin
        hold_fca <= fc_12;
      end
      if (turn_of(issue_phase, 16) == 3'd0) begin
        hold_fcp <= fcp_16;
      end
      if (turn_of(issue_phase, 17) == 3'd0) begin
        hold_fcap <= fcp_16;
        late_fc <= hold_fc;
      end
      if (turn_of(issue_phase, 18) == 3'd0) begin
        late_fca <= hold_fca;
      end
    end
  end

  logic [16:0] lane_fc_slope;
  logic [33:0] lane_argument;
  logic [21:0] lane_fcp;
  logic [16:0] lane_fc_value;

  assign lane_fc_slope = (lane_phase[1] == 3'd4) ? hold_fca : hold_fc;
  assign lane_argument = {angular_argument[lane_index[4][1:0]][1], angular_argument[lane_index[4][1:0]][0]};
  assign lane_fcp = (lane_phase[5] == 3'd4) ? hold_fcap : hold_fcp;
  assign lane_fc_value = (lane_phase[7] == 3'd4) ? late_fca : late_fc;

  // LANES
  logic [50:0] lane_g;
  logic [47:0] lane_dv;

  nnp_desc_pair_lanes u_lanes (
    .clk             (clk),
    .enable          (advance),
    .phase           (feed_phase),
    .r               (root_11),
    .fc_slope        (lane_fc_slope),
    .argument_select (lane_phase[4] == 3'd4),
    .argument        (lane_argument),
    .fcp             (lane_fcp),
    .fc_value        (lane_fc_value),
    .rad_eta         (rad_eta),
    .rad_rs          (rad_rs),
    .ang_eta         (ang_eta),
    .g               (lane_g),
    .dv              (lane_dv)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < LANE_STAGES; s++) begin
        lane_valid[s] <= 1'b0;
      end
    end else if (advance) begin
      lane_valid[0] <= feed_busy;
      for (int s = 1; s < LANE_STAGES; s++) begin
        lane_valid[s] <= lane_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_phase[0] <= feed_phase;
      lane_index[0] <= flow_valid[11] ? flow_index[11] : feed_index;
      for (int s = 1; s < LANE_STAGES; s++) begin
        lane_phase[s] <= lane_phase[s-1];
        lane_index[s] <= lane_index[s-1];
      end
    end
  end

  // RECORD FIELDS AT THE LANE OUTPUT
  // Read from the context a cycle ahead, so the radial sums start from flops.
  logic [2:0] next_context;
  logic [1:0] next_element;
  logic       out_valid;
  logic [2:0] out_phase;
  logic [4:0] out_index;
  logic [1:0] out_element;
  logic       out_in_rad;
  logic       out_member;
  logic [4:0] out_angular;
  logic [3:0] next_group;      // 4 element + phase, three radial sums each
  logic [15:0] out_group;      // one-hot, none for phase 4 or a record without in_rad

  assign next_context = lane_index[LANE_STAGES-2][2:0];
  assign next_element = context_element[next_context];
  assign next_group = {next_element, lane_phase[LANE_STAGES-2][1:0]};
  assign out_valid = advance && lane_valid[LANE_STAGES-1];
  assign out_phase = lane_phase[LANE_STAGES-1];
  assign out_index = lane_index[LANE_STAGES-1];
  assign radial_due = lane_valid[LANE_STAGES-1] && (out_phase == 3'd3);
  assign sums_held = lane_valid[LANE_STAGES-1] && atom_info_valid;
  assign term_due = lane_valid[LANE_STAGES-1] && (out_phase == 3'd4) && out_member;

  always_ff @(posedge clk) begin
    if (advance) begin
      out_element <= next_element;
      out_in_rad <= context_in_rad[next_context];
      out_member <= context_member[next_context];
      out_angular <= context_angular[next_context];
      for (int n = 0; n < 16; n++) begin
        out_group[n] <= context_in_rad[next_context] && (lane_phase[LANE_STAGES-2] != 3'd4) && (next_group == 4'(n));
      end
    end
  end

  // UNIT VECTOR
  // The reciprocal is fed from the root stage with the lanes and has their
  // latency, so its result belongs to the record that the lanes return. One multiplier
  // takes x, y and z in phases 0 to 2, with the operand picked a cycle ahead,
  // and its halves are added a phase later. z is added as the radial word is
  // built and kept for the per-pair term of phase 4.
  logic [17:0]        inverse_r;
  logic [17:0]        component;
  logic signed [27:0] unit_low;
  logic signed [27:0] unit_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] unit_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]        unit_x;
  logic [15:0]        unit_y;
  logic [15:0]        unit_z;
  logic [15:0]        held_z;

  nnp_desc_pair_recip u_recip (
    .clk        (clk),
    .enable     (advance),
    .turn_ahead (turn_of(issue_phase, 10)),
    .divisor    (root_11),
    .quotient   (inverse_r)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      case (lane_phase[LANE_STAGES-2])
        3'd0: component <= held_position[17:0];
        3'd1: component <= held_position[35:18];
        default: component <= held_position[53:36];
      endcase
    end
  end

  assign unit_product = 37'(unit_low) + (37'(unit_high) <<< 9);
  assign unit_z = unit_product[29:14];

  always_ff @(posedge clk) begin
    if (out_valid) begin
      unit_low <= $signed(component) * $signed({1'b0, inverse_r[8:0]});
      unit_high <= $signed(component) * $signed({1'b0, inverse_r[17:9]});
      case (out_phase)
        3'd1: unit_x <= unit_product[29:14];
        3'd2: unit_y <= unit_product[29:14];
        3'd3: held_z <= unit_z;
        default: begin
        end
      endcase
    end
  end

  // VALUES OF PHASES 0 TO 2
  // Phase 3 goes into the radial word and phase 4 into the per-pair term as
  // they leave the lanes.
  logic [15:0] collected_dg [9];
  logic [15:0] angular_value [2];

  always_ff @(posedge clk) begin
    if (out_valid) begin
      for (int j = 0; j < 3; j++) begin
        case (out_phase)
          3'd0: collected_dg[j] <= lane_dv[16*j +: 16];
          3'd1: collected_dg[3+j] <= lane_dv[16*j +: 16];
          3'd2: collected_dg[6+j] <= lane_dv[16*j +: 16];
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      angular_value[a] = lane_g[17*a+16] ? 16'hFFFF : lane_g[17*a +: 16];
    end
  end

  // RADIAL SUMS
  // The sums to add to are picked a cycle ahead. The cycle before writes the
  // record's previous phase, which is another group, so the pick is current.
  // The sums are cleared when the atom info takes them, and a pick made before
  // is cleared with them.
  logic        info_take;
  logic [21:0] radial_sum [16][3];   // GR[12 e + 3 p + j] at [4 e + p][j]
  logic [21:0] sum_picked [3];
  logic [21:0] sum_next [3];

  assign info_take = atom_info_valid && atom_info_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || info_take) begin
      for (int j = 0; j < 3; j++) begin
        sum_picked[j] <= '0;
      end
    end else if (advance) begin
      for (int j = 0; j < 3; j++) begin
        sum_picked[j] <= radial_sum[next_group][j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      sum_next[j] = sum_picked[j] + {5'd0, lane_g[17*j +: 17]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || info_take) begin
      for (int n = 0; n < 16; n++) begin
        for (int j = 0; j < 3; j++) begin
          radial_sum[n][j] <= '0;
        end
      end
    end else if (out_valid) begin
      for (int n = 0; n < 16; n++) begin
        if (out_group[n]) begin
          for (int j = 0; j < 3; j++) begin
            radial_sum[n][j] <= sum_next[j];
          end
        end
      end
    end
  end

  // OUTPUT WORDS
  logic         radial_done;
  logic         term_done;
  logic [255:0] radial_word;
  logic [127:0] pair_term;

  assign radial_done = out_valid && out_phase == 3'd3;
  assign term_done = out_valid && out_phase == 3'd4 && out_member;

  always_comb begin
    radial_word = '0;
    if (out_in_rad) begin
      for (int k = 0; k < 9; k++) begin
        radial_word[16*k +: 16] = collected_dg[k];
      end
      radial_word[191:144] = lane_dv;
      radial_word[207:192] = unit_x;
      radial_word[223:208] = unit_y;
      radial_word[239:224] = unit_z;
    end
    radial_word[241:240] = out_element;
    radial_word[242] = out_in_rad;
    radial_word[243] = out_member;
    radial_word[248:244] = out_member ? out_angular : 5'd0;
  end

  assign pair_term = {lane_dv[31:16], lane_dv[15:0], angular_value[1], angular_value[0],
                      2'b00, inverse_r[17:4], held_z, unit_y, unit_x};

  // The triplet stage can hold a radial word's macros for four cycles in a row, one more than a
  // one-word register can wait before the next word is due, so the radial queue holds two.
  nnp_desc_pair_queue #(
    .WIDTH (261),
    .DEPTH (2)
  ) u_radial_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (radial_done),
    .push_data ({out_index, radial_word}),
    .out_valid (rad_valid),
    .out_data  ({rad_record, rad_data}),
    .out_ready (rad_ready),
    .full      (rad_full),
    .empty     (rad_empty)
  );

  nnp_desc_pair_queue #(
    .WIDTH (133)
  ) u_angular_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (term_done),
    .push_data ({out_angular, pair_term}),
    .out_valid (ang_valid),
    .out_data  ({ang_index, ang_data}),
    .out_ready (ang_ready),
    .full      (ang_full),
    .empty     (ang_empty)
  );

  // ATOM INFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atom_info_valid <= 1'b0;
    end else if (pair_end) begin
      atom_info_valid <= 1'b1;
    end else if (atom_info_ready) begin
      atom_info_valid <= 1'b0;
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      for (int j = 0; j < 3; j++) begin
        atom_info_radial[22*(3*n+j) +: 22] = radial_sum[n][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_end) begin
      atom_info_tag <= atom_tag;
      atom_info_count <= atom_count;
      atom_info_element <= atom_element;
      atom_info_overflow_total <= atom_overflow_total;
      atom_info_overflow_angular <= overflow_angular;
      atom_info_slot <= pair_slot;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(first_read && reread));
    end
  end

endmodule
