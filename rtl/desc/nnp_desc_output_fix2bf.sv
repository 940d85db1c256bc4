// BF16 conversion of one unsigned descriptor sum with LSB 2^-16, truncating.
module nnp_desc_output_fix2bf (
  input  logic        clk,
  input  logic [24:0] value,      // sum, registered by the caller
  output logic [15:0] bf16        // result of the value one cycle earlier
);

  logic [4:0]  msb;
  logic [4:0]  msb_q;
  logic [24:0] value_q;
  logic        zero_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] normalized;            // only the seven bits below the leading one are kept
  /* verilator lint_on UNUSEDSIGNAL */

  // LEADING ONE
  always_comb begin
    msb = '0;
    for (int b = 0; b < 25; b++) begin
      if (value[b]) begin
        msb = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    msb_q <= msb;
    value_q <= value;
    zero_q <= (value == '0);
  end

  // NORMALIZE AND PACK
  // The exponent is msb - 16 + 127, which stays between 111 and 135 for 25-bit sums.
  assign normalized = value_q << (5'd24 - msb_q);
  assign bf16 = zero_q ? 16'h0000 : {1'b0, 8'(msb_q) + 8'd111, normalized[23:17]};

endmodule
