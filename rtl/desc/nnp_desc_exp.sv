// Table exponential exp(-a) with linear interpolation, three stages.
module nnp_desc_exp #(
  parameter int COPIES = 1               // result registers, to share out a wide fan-out
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [16:0] arg,               // a, LSB 2^-12; callers saturate a >= 65536 to 65536
  output logic [COPIES-1:0][16:0] result  // exp(-a), LSB 2^-16, three enabled cycles after arg
);

  // LOOKUP
  logic [16:0] table_value;
  logic [11:0] table_step;

  nnp_desc_exp_table u_table (
    .index (arg[15:8]),
    .value (table_value),
    .step  (table_step)
  );

  logic [16:0] value_q;
  logic [11:0] step_q;
  logic [7:0]  fraction_q;
  logic        beyond_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      value_q <= table_value;
      step_q <= table_step;
      fraction_q <= arg[7:0];
      beyond_q <= arg[16];
    end
  end

  // INTERPOLATION
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] drop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] drop_q;
  logic [16:0] base_q;

  assign drop = step_q * fraction_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      drop_q <= drop[19:8];
      base_q <= beyond_q ? 17'd0 : value_q;
    end
  end

  // A saturated argument leaves base 0 and its fraction 0, so no drop either.
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int c = 0; c < COPIES; c++) begin
        result[c] <= base_q - {5'd0, drop_q};
      end
    end
  end

endmodule
