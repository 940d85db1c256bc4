// Integer square root floor(sqrt(radicand)) by three iterative units, two root bits a cycle each.
module nnp_desc_pair_isqrt (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  turn_ahead,  // 0 to 3 while the radicand is held, one enabled cycle ahead
  input  logic [35:0] radicand,
  output logic [17:0] root         // from nine enabled cycles after turn 0, for four cycles
);

  // One root bit from the next two radicand bits. The remainder never exceeds
  // twice the partial root, so 20 bits hold it between steps.
  function automatic logic [37:0] root_step(input logic [19:0] remainder,
                                            input logic [17:0] partial,
                                            input logic [1:0]  pair);
    logic [21:0] shifted;
    logic [21:0] trial;
    shifted = {remainder, pair};
    trial = {2'b00, partial, 2'b01};
    if (shifted >= trial) begin
      root_step = {20'(shifted - trial), partial[16:0], 1'b1};
    end else begin
      root_step = {shifted[19:0], partial[16:0], 1'b0};
    end
  endfunction

  function automatic logic [37:0] double_step(input logic [37:0] state,
                                              input logic [3:0]  bits);
    double_step = root_step(state[37:18], state[17:0], bits[3:2]);
    double_step = root_step(double_step[37:18], double_step[17:0], bits[1:0]);
  endfunction

  // TURN
  // The turn is registered to keep the phase counter off the step paths.
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (enable) begin
      turn <= turn_ahead;
    end
  end

  // UNITS
  // Unit 0 takes radicand bits 35:24 in turns 0 to 2, unit 1 bits 23:12 in
  // turns 3, 0 and 1, unit 2 bits 11:0 in turns 2, 3 and 0. The low bits are
  // kept, because the radicand of the next record arrives in turn 0.
  logic [37:0] state_0;          // remainder and partial root
  logic [37:0] state_1;
  logic [37:0] state_2;
  logic [19:0] low;
  logic [3:0]  last;
  logic [3:0]  bits_0;
  logic [3:0]  bits_1;
  logic [3:0]  bits_2;
  logic [37:0] next_0;
  logic [37:0] next_1;
  logic [37:0] next_2;

  always_comb begin
    case (turn)
      2'd0: begin
        bits_0 = radicand[35:32];
        bits_1 = low[19:16];
        bits_2 = last;
      end
      2'd1: begin
        bits_0 = radicand[31:28];
        bits_1 = low[15:12];
        bits_2 = low[11:8];
      end
      2'd2: begin
        bits_0 = radicand[27:24];
        bits_1 = low[15:12];
        bits_2 = low[11:8];
      end
      default: begin
        bits_0 = radicand[27:24];
        bits_1 = radicand[23:20];
        bits_2 = low[7:4];
      end
    endcase
  end

  assign next_0 = double_step((turn == 2'd0) ? '0 : state_0, bits_0);
  assign next_1 = double_step((turn == 2'd3) ? state_0 : state_1, bits_1);
  assign next_2 = double_step((turn == 2'd2) ? state_1 : state_2, bits_2);

  always_ff @(posedge clk) begin
    if (enable) begin
      state_0 <= next_0;
      state_1 <= next_1;
      state_2 <= next_2;
      if (turn == 2'd3) begin
        low <= radicand[19:0];
        last <= low[3:0];
      end
      if (turn == 2'd0) begin
        root <= next_2[17:0];
      end
    end
  end

endmodule
