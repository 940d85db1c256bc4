// Pipelined reciprocal 2^28 // r for r from 2048 up, one or two quotient bits a stage.
module nnp_desc_pair_recip (
  input  logic        clk,
  input  logic        enable,
  input  logic [17:0] divisor,
  output logic [17:0] quotient  // twelve enabled cycles after divisor
);

  localparam int STAGES = 12;
  localparam int DOUBLE_STAGES = 6;   // the first six take two bits, the rest one

  logic [18:0] remainder_q [STAGES];
  logic [17:0] quotient_q [STAGES];
  logic [17:0] divisor_q [STAGES];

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

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int s = 0; s < STAGES; s++) begin
        logic [36:0] first;
        logic [36:0] second;
        logic [17:0] by;
        if (s == 0) begin
          by = divisor;
          first = divide_step(19'd1024, '0, by);
        end else begin
          by = divisor_q[s-1];
          first = divide_step(remainder_q[s-1], quotient_q[s-1], by);
        end
        second = (s < DOUBLE_STAGES) ? divide_step(first[36:18], first[17:0], by) : first;
        remainder_q[s] <= second[36:18];
        quotient_q[s] <= second[17:0];
        divisor_q[s] <= by;
      end
    end
  end

  assign quotient = quotient_q[STAGES-1];

endmodule
