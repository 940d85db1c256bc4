// Reciprocal 2^28 // r for r from 2048 up, by three iterative units, two quotient bits a cycle each.
module nnp_desc_pair_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  turn_ahead,  // 0 to 3 while the divisor is held, one enabled cycle ahead
  input  logic [17:0] divisor,
  output logic [17:0] quotient     // from twelve enabled cycles after turn 0, for four cycles
);

  // Quotient bits 28 to 18 are zero for divisors of 2048 and more, which
  // leaves 2^28 >> 18 = 1024 as the starting remainder. Each step shifts the
  // top bit of the partial quotient out, and that bit is still zero.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [36:0] divide_step(input logic [18:0] remainder,
                                              input logic [17:0] partial,
                                              input logic [17:0] by);
  /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {2'b00, by}) begin
      divide_step = {19'(doubled - {2'b00, by}), partial[16:0], 1'b1};
    end else begin
      divide_step = {doubled[18:0], partial[16:0], 1'b0};
    end
  endfunction

  function automatic logic [36:0] double_step(input logic [36:0] state,
                                              input logic [17:0] by);
    double_step = divide_step(state[36:18], state[17:0], by);
    double_step = divide_step(double_step[36:18], double_step[17:0], by);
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
  // Unit 0 works in turns 3, 0 and 1, unit 1 in turns 2, 3 and 0, unit 2 in
  // turns 1, 2 and 3. Each keeps its own copy of the divisor.
  logic [17:0] divisor_0;
  logic [17:0] divisor_1;
  logic [17:0] divisor_2;
  logic [36:0] state_0;          // remainder and partial quotient
  logic [36:0] state_1;
  logic [36:0] state_2;
  logic [36:0] next_0;
  logic [36:0] next_1;
  logic [36:0] next_2;

  assign next_0 = double_step((turn == 2'd3) ? {19'd1024, 18'd0} : state_0, divisor_0);
  assign next_1 = double_step((turn == 2'd2) ? state_0 : state_1, divisor_1);
  assign next_2 = double_step((turn == 2'd1) ? state_1 : state_2, divisor_2);

  always_ff @(posedge clk) begin
    if (enable) begin
      state_0 <= next_0;
      state_1 <= next_1;
      state_2 <= next_2;
      if (turn == 2'd2) begin
        divisor_0 <= divisor;
      end
      if (turn == 2'd1) begin
        divisor_1 <= divisor_0;
      end
      if (turn == 2'd0) begin
        divisor_2 <= divisor_1;
      end
      if (turn == 2'd3) begin
        quotient <= next_2[17:0];
      end
    end
  end

endmodule
