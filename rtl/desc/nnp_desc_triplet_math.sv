// Triplet arithmetic: cosine powers, descriptor moments and the row terms of both members, one triplet a cycle.
module nnp_desc_triplet_math (
  input  logic         clk,

  // MEMBERS, STAGE 1
  input  logic [47:0]  unit_j,           // ux, uy, uz of member j, Q1.14
  input  logic [31:0]  radial_j,         // R[0], R[1] of member j
  input  logic [47:0]  unit_k,
  input  logic [31:0]  radial_k,

  // TERMS
  output logic [169:0] moment_term,      // (cp[n] * RR[a]) >> 14 at [17(5a+n)+16:17(5a+n)], stage 8
  output logic [407:0] row_term_j,       // terms of row j, value v at [12v+11:12v], stage 9
  output logic [407:0] row_term_k
);

  // Multipliers enter the multiply stages as radix-4 digits, coded a stage ahead where there is time.
  function automatic logic [23:0] signed_digits(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int d = 0; d < 8; d++) begin
      signed_digits[3*d] = bits[2*d] ^ bits[2*d+1];
      signed_digits[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      signed_digits[3*d+2] = bits[2*d+2];
    end
  endfunction

  // An unsigned multiplier needs a ninth digit, which is 0 or 1.
  function automatic logic [26:0] unsigned_digits(input logic [15:0] value);
    return {2'b00, value[15], signed_digits(value)};
  endfunction

  function automatic logic [15:0] field(input logic [47:0] bus, input int index);
    return bus[16*index +: 16];
  endfunction

  // MEMBER REGISTERS
  logic [47:0]  unit_j_2;
  logic [47:0]  unit_k_2;
  logic [71:0]  unit_k_digits_2;
  logic [31:0]  radial_j_2;
  logic [31:0]  radial_k_2;
  logic [53:0]  radial_k_digits_2;

  always_ff @(posedge clk) begin
    unit_j_2 <= unit_j;
    unit_k_2 <= unit_k;
    radial_j_2 <= radial_j;
    radial_k_2 <= radial_k;
    for (int c = 0; c < 3; c++) begin
      unit_k_digits_2[24*c +: 24] <= signed_digits(field(unit_k, c));
    end
    for (int a = 0; a < 2; a++) begin
      radial_k_digits_2[27*a +: 27] <= unsigned_digits(radial_k[16*a +: 16]);
    end
  end

  // AXIS AND RADIAL PRODUCTS
  logic signed [31:0] axis_product [3];
  logic signed [34:0] rr_product [2];

  for (genvar c = 0; c < 3; c++) begin : g_axis
    nnp_desc_triplet_booth #(.WIDTH(16), .DIGITS(8)) u_axis (
      .multiplicand (unit_j_2[16*c +: 16]),
      .digits       (unit_k_digits_2[24*c +: 24]),
      .product      (axis_product[c])
    );
  end

  for (genvar a = 0; a < 2; a++) begin : g_rr
    nnp_desc_triplet_booth #(.WIDTH(17), .DIGITS(9)) u_rr (
      .multiplicand ({1'b0, radial_j_2[16*a +: 16]}),
      .digits       (radial_k_digits_2[27*a +: 27]),
      .product      (rr_product[a])
    );
  end

  logic signed [31:0] axis_product_3 [3];
  logic [15:0]        product_rr_3 [2];
  logic [47:0]        unit_j_3;
  logic [47:0]        unit_k_3;
  logic [31:0]        radial_j_3;
  logic [31:0]        radial_k_3;

  always_ff @(posedge clk) begin
    axis_product_3 <= axis_product;
    for (int a = 0; a < 2; a++) begin
      product_rr_3[a] <= rr_product[a][31:16];
    end
    unit_j_3 <= unit_j_2;
    unit_k_3 <= unit_k_2;
    radial_j_3 <= radial_j_2;
    radial_k_3 <= radial_k_2;
  end

  // COSINE
  // The range is judged here, so the next stage only squares and selects.
  logic signed [15:0] cosine_narrow_4;
  logic               cosine_in_range_4;
  logic               cosine_negative_4;
  logic [15:0]        product_rr_4 [2];
  logic [47:0]        unit_j_4;
  logic [47:0]        unit_k_4;
  logic [31:0]        radial_j_4;
  logic [31:0]        radial_k_4;

  always_ff @(posedge clk) begin
    logic signed [33:0] dot;
    logic signed [19:0] cosine_raw;
    dot = 34'(axis_product_3[0]) + 34'(axis_product_3[1]) + 34'(axis_product_3[2]);
    cosine_raw = 20'(dot >>> 14);
    cosine_narrow_4 <= cosine_raw[15:0];
    cosine_in_range_4 <= (cosine_raw > -20'sd16384) && (cosine_raw < 20'sd16384);
    cosine_negative_4 <= cosine_raw[19];
    product_rr_4 <= product_rr_3;
    unit_j_4 <= unit_j_3;
    unit_k_4 <= unit_k_3;
    radial_j_4 <= radial_j_3;
    radial_k_4 <= radial_k_3;
  end

  // LIMIT AND SQUARE
  // The square is taken of the unlimited cosine and replaced when it is out of range.
  logic signed [15:0] cosine_5;
  logic [14:0]        power2_5;
  logic [15:0]        product_rr_5 [2];
  logic [47:0]        unit_j_5;
  logic [47:0]        unit_k_5;
  logic [31:0]        radial_j_5;
  logic [31:0]        radial_k_5;

  always_ff @(posedge clk) begin
    logic [31:0] square;
    square = 32'(cosine_narrow_4 * cosine_narrow_4);
    if (cosine_in_range_4) begin
      cosine_5 <= cosine_narrow_4;
      power2_5 <= 15'(square >> 14);
    end else begin
      cosine_5 <= cosine_negative_4 ? -16'sd16384 : 16'sd16384;
      power2_5 <= 15'd16384;
    end
    product_rr_5 <= product_rr_4;
    unit_j_5 <= unit_j_4;
    unit_k_5 <= unit_k_4;
    radial_j_5 <= radial_j_4;
    radial_k_5 <= radial_k_4;
  end

  // THIRD AND FOURTH POWERS
  logic signed [15:0] power_6 [2][3][1:4];  // cp[n], a copy for each product to cut the fan-out
  logic [15:0]        product_rr_6 [2];
  logic [80:0]        factor_digits_6 [2];   // RR[a], R_k[a], R_j[a] as digits
  logic [47:0]        unit_j_6;
  logic [47:0]        unit_k_6;
  logic [31:0]        radial_j_6;
  logic [31:0]        radial_k_6;

  always_ff @(posedge clk) begin
    logic signed [31:0] cube;
    logic [29:0]        fourth;
    cube = 32'(cosine_5 * $signed({1'b0, power2_5}));
    fourth = 30'(power2_5 * power2_5);
    for (int a = 0; a < 2; a++) begin
      for (int f = 0; f < 3; f++) begin
        power_6[a][f][1] <= cosine_5;
        power_6[a][f][2] <= $signed({1'b0, power2_5});
        power_6[a][f][3] <= 16'(cube >>> 14);
        power_6[a][f][4] <= $signed({1'b0, 15'(fourth >> 14)});
      end
      factor_digits_6[a] <= {unsigned_digits(radial_j_5[16*a +: 16]), unsigned_digits(radial_k_5[16*a +: 16]),
                             unsigned_digits(product_rr_5[a])};
    end
    product_rr_6 <= product_rr_5;
    radial_j_6 <= radial_j_5;
    radial_k_6 <= radial_k_5;
    unit_j_6 <= unit_j_5;
    unit_k_6 <= unit_k_5;
  end

  // MOMENT TERMS AND SCALED FACTORS
  // Factor f of a: 0 is RR, 1 is R_k, 2 is R_j; n = 0 needs no product. Each
  // product is taken as two registered parts, digits 0 to 4 and 5 to 8, and
  // the parts are added in the next stage.
  logic signed [25:0] factor_low [2][3][1:4];
  logic signed [23:0] factor_high [2][3][1:4];

  for (genvar a = 0; a < 2; a++) begin : g_factor
    for (genvar f = 0; f < 3; f++) begin : g_kind
      for (genvar n = 1; n < 5; n++) begin : g_power
        nnp_desc_triplet_booth #(.WIDTH(16), .DIGITS(5)) u_factor_low (
          .multiplicand (power_6[a][f][n]),
          .digits       (factor_digits_6[a][27*f +: 15]),
          .product      (factor_low[a][f][n])
        );
        nnp_desc_triplet_booth #(.WIDTH(16), .DIGITS(4)) u_factor_high (
          .multiplicand (power_6[a][f][n]),
          .digits       (factor_digits_6[a][27*f+15 +: 12]),
          .product      (factor_high[a][f][n])
        );
      end
    end
  end

  logic signed [25:0] factor_low_7 [2][3][1:4];
  logic signed [23:0] factor_high_7 [2][3][1:4];
  logic [15:0]        product_rr_7 [2];
  logic [47:0]        unit_j_7;
  logic [47:0]        unit_k_7;
  logic [31:0]        radial_j_7;
  logic [31:0]        radial_k_7;

  always_ff @(posedge clk) begin
    factor_low_7 <= factor_low;
    factor_high_7 <= factor_high;
    product_rr_7 <= product_rr_6;
    radial_j_7 <= radial_j_6;
    radial_k_7 <= radial_k_6;
    unit_j_7 <= unit_j_6;
    unit_k_7 <= unit_k_6;
  end

  logic signed [33:0] factor_product [2][3][1:4];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int f = 0; f < 3; f++) begin
        for (int n = 1; n < 5; n++) begin
          factor_product[a][f][n] = 34'(factor_low_7[a][f][n]) + (34'(factor_high_7[a][f][n]) <<< 10);
        end
      end
    end
  end

  logic signed [16:0] scaled_k [2][5][3];   // xk[a][n], a copy for each axis
  logic signed [16:0] scaled_j [2][5][3];   // xj[a][n]
  logic [143:0]       unit_digits_8 [2];    // u_j then u_k as digits, a copy for each radial factor

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      moment_term[17*(5*a) +: 17] <= 17'(product_rr_7[a]);
      for (int c = 0; c < 3; c++) begin
        scaled_k[a][0][c] <= $signed({1'b0, radial_k_7[16*a +: 16]});
        scaled_j[a][0][c] <= $signed({1'b0, radial_j_7[16*a +: 16]});
      end
      for (int n = 1; n < 5; n++) begin
        moment_term[17*(5*a+n) +: 17] <= 17'(factor_product[a][0][n] >>> 14);
        for (int c = 0; c < 3; c++) begin
          scaled_k[a][n][c] <= 17'(factor_product[a][1][n] >>> 14);
          scaled_j[a][n][c] <= 17'(factor_product[a][2][n] >>> 14);
        end
      end
      for (int c = 0; c < 3; c++) begin
        unit_digits_8[a][24*c +: 24] <= signed_digits(field(unit_j_7, c));
        unit_digits_8[a][72+24*c +: 24] <= signed_digits(field(unit_k_7, c));
      end
    end
  end

  // ROW TERMS
  // Row j takes xk with the unit vector of k, row k takes xj with the unit vector of j.
  logic signed [32:0] axis_term_j [2][4][3];
  logic signed [32:0] axis_term_k [2][4][3];

  for (genvar a = 0; a < 2; a++) begin : g_row
    for (genvar n = 0; n < 4; n++) begin : g_power
      for (genvar c = 0; c < 3; c++) begin : g_axis
        nnp_desc_triplet_booth #(.WIDTH(17), .DIGITS(8)) u_term_j (
          .multiplicand (scaled_k[a][n][c]),
          .digits       (unit_digits_8[a][72+24*c +: 24]),
          .product      (axis_term_j[a][n][c])
        );
        nnp_desc_triplet_booth #(.WIDTH(17), .DIGITS(8)) u_term_k (
          .multiplicand (scaled_j[a][n][c]),
          .digits       (unit_digits_8[a][24*c +: 24]),
          .product      (axis_term_k[a][n][c])
        );
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 5; n++) begin
        row_term_j[12*(5*a+n) +: 12] <= 12'(scaled_k[a][n][0] >>> 6);
        row_term_k[12*(5*a+n) +: 12] <= 12'(scaled_j[a][n][0] >>> 6);
      end
      for (int n = 0; n < 4; n++) begin
        for (int c = 0; c < 3; c++) begin
          row_term_j[12*(10+12*a+3*n+c) +: 12] <= 12'(axis_term_j[a][n][c] >>> 20);
          row_term_k[12*(10+12*a+3*n+c) +: 12] <= 12'(axis_term_k[a][n][c] >>> 20);
        end
      end
    end
  end

endmodule
