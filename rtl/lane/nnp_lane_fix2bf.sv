// Fixed-point magnitude truncated to BF16, given its leading-one position.
module nnp_lane_fix2bf #(
  parameter int WIDTH = 16,
  parameter int LSB   = 13       // value weight of bit 0 is 2^-LSB
) (
  input  logic [WIDTH-1:0]         magnitude,
  input  logic [$clog2(WIDTH)-1:0] position,
  input  logic                     negative,
  output logic [15:0]              value
);

  // The exponent stays inside 1 to 254 for every width and LSB used in the
  // lane, so no clamping is built.
  // Bits below the seven fraction bits are dropped by the truncation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       exponent;

  assign normalized = magnitude << (($clog2(WIDTH))'(WIDTH - 1) - position);
  assign exponent = 8'(position) + 8'(127 - LSB);
  assign value = (magnitude == '0) ? 16'd0 : {negative, exponent, normalized[WIDTH-2 -: 7]};

endmodule
