// BF16 conversion of one signed descriptor sum with LSB 2^-16, truncating.
module nnp_desc_output_fix2bf (
  input  logic        clk,
  input  logic [26:0] magnitude,  // of the sum, registered by the caller
  input  logic        negative,
  output logic [15:0] bf16        // result of the inputs one cycle earlier
);

  logic [4:0]  msb;
  logic [4:0]  msb_q;
  logic [26:0] magnitude_q;
  logic        negative_q;
  logic        zero_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] normalized;            // only the seven bits below the leading one are kept
  /* verilator lint_on UNUSEDSIGNAL */

  // LEADING ONE
  always_comb begin
    msb = '0;
    for (int b = 0; b < 27; b++) begin
      if (magnitude[b]) begin
        msb = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    msb_q <= msb;
    magnitude_q <= magnitude;
    negative_q <= negative;
    zero_q <= (magnitude == '0);
  end

  // NORMALIZE AND PACK
  // The exponent is msb - 16 + 127, which stays between 111 and 137 for 27-bit sums.
  assign normalized = magnitude_q << (5'd26 - msb_q);
  assign bf16 = zero_q ? 16'h0000 : {negative_q, 8'(msb_q) + 8'd111, normalized[25:19]};

endmodule
