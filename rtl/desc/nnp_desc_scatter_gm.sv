// One gradient multiplier: a BF16 gradient times a signed derivative term, aligned to LSB 2^-16.
module nnp_desc_scatter_gm #(
  parameter int ANGULAR_LSB = 10           // L of the angular terms on this lane
) (
  input  logic               clk,
  input  logic [15:0]        grad,         // BF16
  input  logic signed [20:0] value,        // LSB 2^-11 (radial) or 2^-ANGULAR_LSB
  input  logic               angular,
  output logic [43:0]        magnitude,    // three cycles after the inputs
  output logic               negative
);

  localparam logic [8:0] RADIAL_BASE = 9'd145;

  // The mantissa enters the product as radix-4 digits, coded a stage ahead.
  function automatic logic [14:0] mantissa_digits(input logic [7:0] mantissa);
    logic [10:0] bits;
    bits = {2'b00, mantissa, 1'b0};
    for (int d = 0; d < 5; d++) begin
      mantissa_digits[3*d] = bits[2*d] ^ bits[2*d+1];
      mantissa_digits[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      mantissa_digits[3*d+2] = bits[2*d+2];
    end
  endfunction
  localparam logic [8:0] ANGULAR_BASE = 9'(134 + ANGULAR_LSB);

  logic [7:0]  exponent;
  logic [8:0]  shift_raw;
  logic [5:0]  shift;

  logic signed [20:0] value_q;
  logic [14:0] mantissa_q;   // as radix-4 digits
  logic [5:0]  shift_q;
  logic        negative_q;

  logic signed [28:0] product_q;
  logic [5:0]  shift_qq;
  logic        negative_qq;
  logic [27:0] product_abs;

  logic [43:0] magnitude_q;
  logic        negative_qqq;

  // OPERANDS
  // The product is taken as (p << 16) >> r, with r = 134 + L - exponent limited to 0..63,
  // which gives both the left shift of at most 16 and the unbounded right shift.
  assign exponent = grad[14:7];
  assign shift_raw = (angular ? ANGULAR_BASE : RADIAL_BASE) - {1'b0, exponent};

  always_comb begin
    if (shift_raw[8]) begin
      shift = '0;
    end else if (shift_raw[7:6] != 2'b00) begin
      shift = 6'd63;
    end else begin
      shift = shift_raw[5:0];
    end
  end

  always_ff @(posedge clk) begin
    value_q <= value;
    mantissa_q <= mantissa_digits((exponent == 8'd0) ? 8'd0 : {1'b1, grad[6:0]});
    shift_q <= shift;
    negative_q <= grad[15];
  end

  // MULTIPLY
  // The value keeps its sign through the product, which moves the magnitude to the next stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [30:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  nnp_desc_triplet_booth #(.WIDTH(21), .DIGITS(5)) u_product (
    .multiplicand (value_q),
    .digits       (mantissa_q),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    product_q <= product[28:0];
    shift_qq <= shift_q;
    negative_qq <= negative_q;
  end

  // ALIGN
  assign product_abs = 28'(product_q[28] ? -product_q : product_q);

  always_ff @(posedge clk) begin
    magnitude_q <= 44'({product_abs, 16'h0000} >> shift_qq);
    negative_qqq <= negative_qq ^ product_q[28];
  end

  assign magnitude = magnitude_q;
  assign negative = negative_qqq;

endmodule
