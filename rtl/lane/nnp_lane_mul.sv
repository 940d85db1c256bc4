// BF16 product as a mantissa product and a clamped alignment shift.
module nnp_lane_mul (
  input  logic [15:0]       a,
  input  logic [15:0]       b,
  output logic [15:0]       magnitude,
  output logic signed [5:0] shift,      // -15 to 24
  output logic              negative,
  output logic              zero
);

  logic signed [10:0] exponent_sum;
  logic               a_zero;
  logic               b_zero;
  logic               underflow;

  assign magnitude = {8'd0, 1'b1, a[6:0]} * {8'd0, 1'b1, b[6:0]};

  // SHIFT
  assign exponent_sum = $signed({3'd0, a[14:7]}) + $signed({3'd0, b[14:7]}) - 11'sd244;
  assign a_zero = (a[14:7] == 8'd0);
  assign b_zero = (b[14:7] == 8'd0);
  assign underflow = (exponent_sum <= -11'sd16);
  assign zero = a_zero | b_zero | underflow;
  assign negative = (a[15] ^ b[15]) & ~zero;

  always_comb begin
    if (exponent_sum >= 11'sd24) begin
      shift = 6'sd24;
    end else if (underflow) begin
      shift = 6'sd0;
    end else begin
      shift = exponent_sum[5:0];
    end
  end

endmodule
