// Aligned product rounded to BF16 with 24 fraction bits, without forming the fixed-point value.
module nnp_lane_delta (
  input  logic [8:0]        magnitude,  // bits 15:7 of the mantissa product
  input  logic signed [5:0] shift,
  input  logic              negative,
  input  logic              zero,
  output logic [15:0]       value
);

  // The mantissa product has its leading one at bit 15 or 14, so the top
  // seven fraction bits are known before the shift.
  logic              top;
  logic [6:0]        fraction;
  logic signed [6:0] position;
  logic [7:0]        exponent;
  logic [6:0]        keep;

  assign top = magnitude[8];
  assign fraction = top ? magnitude[7:1] : magnitude[6:0];
  assign position = 7'(shift) + (top ? 7'sd15 : 7'sd14);
  assign exponent = 8'(9'(position) + 9'sd103);

  // Right shifts that leave fewer than eight bits fill the fraction with zeros
  always_comb begin
    for (int m = 0; m < 7; m++) begin
      keep[m] = (7'(m) + position >= 7'sd7);
    end
  end

  assign value = (zero || position < 7'sd0) ? 16'd0 : {negative, exponent, fraction & keep};

endmodule
