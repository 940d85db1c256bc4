// Reciprocal 2^28 // r for r from 2048 up, by two iterative units, two quotient bits a cycle each.
module nnp_desc_pair_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  turn_ahead,  // 0 to 4 while the divisor is held, one enabled cycle ahead
  input  logic [17:0] divisor,
  output logic [17:0] quotient     // from twelve enabled cycles after turn 0, for five cycles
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
  // The turns that matter are decoded a cycle ahead to keep the phase counter
  // off the step paths.
  logic turn_1;
  logic turn_2;

  always_ff @(posedge clk) begin
    if (enable) begin
      turn_1 <= (turn_ahead == 3'd1);
      turn_2 <= (turn_ahead == 3'd2);
    end
  end

  // UNITS
  // Unit 0 works in turns 3, 4, 0, 1 and 2, unit 1 in turns 3, 4, 0 and 1 of
  // the next record. Each keeps its own copy of the divisor. The last step of
  // unit 0 writes unit 1's state and starts its own again, so no step starts
  // behind a select.
  logic [17:0] divisor_0;
  logic [17:0] divisor_1;
  logic [36:0] state_0;          // remainder and partial quotient
  logic [36:0] state_1;
  logic [36:0] next_0;
  logic [36:0] next_1;

  assign next_0 = double_step(state_0, divisor_0);
  assign next_1 = double_step(state_1, divisor_1);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (turn_2) begin
        state_0 <= {19'd1024, 18'd0};
        state_1 <= next_0;
        divisor_0 <= divisor;
        divisor_1 <= divisor_0;
      end else begin
        state_0 <= next_0;
        state_1 <= next_1;
      end
      if (turn_1) begin
        quotient <= next_1[17:0];
      end
    end
  end

endmodule
