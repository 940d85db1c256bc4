// One gradient multiplier: a BF16 gradient times a 16-bit derivative, aligned to LSB 2^-16.
module nnp_desc_scatter_gm (
  input  logic        clk,
  input  logic [15:0] grad,         // BF16
  input  logic [15:0] value,        // signed, LSB 2^-11 (radial) or 2^-8 (angular)
  input  logic        angular,
  output logic [39:0] magnitude,    // three cycles after the inputs
  output logic        negative
);

  logic [7:0]  exponent;
  logic [15:0] value_abs;
  logic [8:0]  shift_raw;
  logic [5:0]  shift;

  logic [15:0] value_abs_q;
  logic [7:0]  mantissa_q;
  logic [5:0]  shift_q;
  logic        negative_q;

  logic [23:0] product_q;
  logic [5:0]  shift_qq;
  logic        negative_qq;

  logic [39:0] magnitude_q;
  logic        negative_qqq;

  // OPERANDS
  // The product is taken as (p << 16) >> r, with r = 134 + L - exponent limited to 0..63,
  // which gives both the left shift of at most 16 and the unbounded right shift.
  assign exponent = grad[14:7];
  assign value_abs = value[15] ? 16'(-value) : value;
  assign shift_raw = (angular ? 9'd142 : 9'd145) - {1'b0, exponent};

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
    value_abs_q <= value_abs;
    mantissa_q <= (exponent == 8'd0) ? 8'd0 : {1'b1, grad[6:0]};
    shift_q <= shift;
    negative_q <= grad[15] ^ value[15];
  end

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_q <= value_abs_q * mantissa_q;
    shift_qq <= shift_q;
    negative_qq <= negative_q;
  end

  // ALIGN
  always_ff @(posedge clk) begin
    magnitude_q <= {product_q, 16'h0000} >> shift_qq;
    negative_qqq <= negative_qq;
  end

  assign magnitude = magnitude_q;
  assign negative = negative_qqq;

endmodule
