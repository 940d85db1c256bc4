// Arithmetic of one triplet a cycle, ten stages from the two per-pair terms to the row terms.
module nnp_desc_triplet_math (
  input  logic          clk,
  input  logic [127:0]  pair_j,          // per-pair term of neighbor j
  input  logic [127:0]  pair_k,          // per-pair term of neighbor k
  output logic [271:0]  term,            // T[m], 17 bits at [17m+16:17m]
  output logic [959:0]  row_term_j,      // sj and vj in row order, 15 bits each
  output logic [959:0]  row_term_k       // sk and vk in row order, 15 bits each
);

  // FIELDS
  logic signed [15:0] unit_j [3];
  logic signed [15:0] unit_k [3];
  logic        [13:0] inverse_j;
  logic        [13:0] inverse_k;
  logic        [15:0] r_j [2];
  logic        [15:0] r_k [2];
  logic signed [15:0] rp_j [2];
  logic signed [15:0] rp_k [2];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      unit_j[axis] = pair_j[16*axis +: 16];
      unit_k[axis] = pair_k[16*axis +: 16];
    end
    for (int a = 0; a < 2; a++) begin
      r_j[a] = pair_j[64+16*a +: 16];
      r_k[a] = pair_k[64+16*a +: 16];
      rp_j[a] = pair_j[96+16*a +: 16];
      rp_k[a] = pair_k[96+16*a +: 16];
    end
  end

  // The pair stage never gives ir above 8192 (r of 0.5 A or more), so 14 bits are kept.
  assign inverse_j = pair_j[61:48];
  assign inverse_k = pair_k[61:48];

  // STAGE 1: DOT PRODUCT TERMS, RR, BJ, BK
  logic signed [31:0] s1_dot [3];
  logic        [15:0] s1_radial [2];
  logic signed [15:0] s1_cross_j [2];
  logic signed [15:0] s1_cross_k [2];
  logic        [95:0] s1_unit;
  logic        [13:0] s1_inverse_j;
  logic        [13:0] s1_inverse_k;

  logic        [31:0] radial_product [2];
  logic signed [31:0] cross_j_product [2];
  logic signed [31:0] cross_k_product [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      radial_product[a] = r_j[a] * r_k[a];
      cross_j_product[a] = $signed({1'b0, r_k[a]}) * rp_j[a];
      cross_k_product[a] = $signed({1'b0, r_j[a]}) * rp_k[a];
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      s1_dot[axis] <= unit_j[axis] * unit_k[axis];
    end
    for (int a = 0; a < 2; a++) begin
      s1_radial[a] <= radial_product[a][31:16];
      s1_cross_j[a] <= cross_j_product[a][31:16];
      s1_cross_k[a] <= cross_k_product[a][31:16];
    end
    s1_unit <= {pair_k[47:0], pair_j[47:0]};
    s1_inverse_j <= inverse_j;
    s1_inverse_k <= inverse_k;
  end

  // STAGE 2: COSINE, BASES, QJ, QK
  logic signed [33:0] dot_sum;
  logic signed [19:0] dot_shifted;
  logic signed [15:0] cosine;
  logic        [15:0] plus_sum;
  logic        [15:0] minus_sum;
  logic        [29:0] slope_j_product [2];
  logic        [29:0] slope_k_product [2];

  assign dot_sum = 34'(s1_dot[0]) + 34'(s1_dot[1]) + 34'(s1_dot[2]);
  assign dot_shifted = dot_sum[33:14];
  assign cosine = (dot_shifted > 20'sd16384) ? 16'sd16384
                : (dot_shifted < -20'sd16384) ? -16'sd16384
                : dot_shifted[15:0];
  assign plus_sum = 16'd16384 + cosine;
  assign minus_sum = 16'd16384 - cosine;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      slope_j_product[a] = s1_radial[a] * s1_inverse_j;
      slope_k_product[a] = s1_radial[a] * s1_inverse_k;
    end
  end

  logic signed [15:0] s2_cosine;
  logic        [14:0] s2_base [2];
  logic        [16:0] s2_slope_j [2];
  logic        [16:0] s2_slope_k [2];
  logic        [15:0] s2_radial [2];
  logic signed [15:0] s2_cross_j [2];
  logic signed [15:0] s2_cross_k [2];
  logic        [95:0] s2_unit;

  always_ff @(posedge clk) begin
    s2_cosine <= cosine;
    s2_base[0] <= plus_sum[15:1];
    s2_base[1] <= minus_sum[15:1];
    for (int a = 0; a < 2; a++) begin
      s2_slope_j[a] <= slope_j_product[a][28:12];
      s2_slope_k[a] <= slope_k_product[a][28:12];
    end
    s2_radial <= s1_radial;
    s2_cross_j <= s1_cross_j;
    s2_cross_k <= s1_cross_k;
    s2_unit <= s1_unit;
  end

  // STAGES 3 TO 5: POWERS OF B
  logic [29:0] power [2][6];

  generate
    for (genvar l = 0; l < 2; l++) begin : g_power
      nnp_desc_triplet_power u_power (
        .clk    (clk),
        .base   (s2_base[l]),
        .power1 (power[l][0]),
        .power2 (power[l][1]),
        .power3 (power[l][2]),
        .power4 (power[l][3]),
        .power7 (power[l][4]),
        .power8 (power[l][5])
      );
    end
  endgenerate

  // Q with the sign of lambda applied, carried beside the powers
  logic signed [15:0] s3_cosine;
  logic signed [15:0] s4_cosine;
  logic signed [15:0] s5_cosine;
  logic signed [17:0] s3_slope_j [2][2];
  logic signed [17:0] s3_slope_k [2][2];
  logic signed [17:0] s4_slope_j [2][2];
  logic signed [17:0] s4_slope_k [2][2];
  logic        [15:0] s3_radial [2];
  logic        [15:0] s4_radial [2];
  logic signed [15:0] s3_cross_j [2];
  logic signed [15:0] s4_cross_j [2];
  logic signed [15:0] s3_cross_k [2];
  logic signed [15:0] s4_cross_k [2];
  logic        [95:0] s3_unit;
  logic        [95:0] s4_unit;
  logic        [95:0] s5_unit;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      s3_slope_j[a][0] <= $signed({1'b0, s2_slope_j[a]});
      s3_slope_j[a][1] <= -$signed({1'b0, s2_slope_j[a]});
      s3_slope_k[a][0] <= $signed({1'b0, s2_slope_k[a]});
      s3_slope_k[a][1] <= -$signed({1'b0, s2_slope_k[a]});
    end
    s3_cosine <= s2_cosine;
    s3_radial <= s2_radial;
    s3_cross_j <= s2_cross_j;
    s3_cross_k <= s2_cross_k;
    s3_unit <= s2_unit;

    s4_slope_j <= s3_slope_j;
    s4_slope_k <= s3_slope_k;
    s4_cosine <= s3_cosine;
    s4_radial <= s3_radial;
    s4_cross_j <= s3_cross_j;
    s4_cross_k <= s3_cross_k;
    s4_unit <= s3_unit;

    s5_cosine <= s4_cosine;
    s5_unit <= s4_unit;
  end

  // STAGES 6 TO 10: THE SIXTEEN FUNCTIONS
  // Every function gets its own copy of the shared operands in stages 5 and 6. The copies cost about
  // 3,000 flops but keep the fanout of c, u and RR off the multiplier paths.
  logic        [15:0] s5_radial [16];
  logic signed [17:0] s5_slope_j [16];
  logic signed [17:0] s5_slope_k [16];
  logic signed [15:0] s5_cross_j [16];
  logic signed [15:0] s5_cross_k [16];
  logic signed [15:0] s6_cosine [16];
  logic        [95:0] s6_unit [16];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 16; m++) begin
      s5_radial[m] <= s4_radial[m/8];
      s5_slope_j[m] <= s4_slope_j[m/8][(m/4)%2];
      s5_slope_k[m] <= s4_slope_k[m/8][(m/4)%2];
      s5_cross_j[m] <= s4_cross_j[m/8];
      s5_cross_k[m] <= s4_cross_k[m/8];
      s6_cosine[m] <= s5_cosine;
      s6_unit[m] <= s5_unit;
    end
  end

  logic        [16:0] function_term [16];
  logic signed [14:0] function_scalar_j [16];
  logic signed [14:0] function_scalar_k [16];
  logic signed [41:0] function_vector_j [16];
  logic signed [41:0] function_vector_k [16];

  generate
    for (genvar m = 0; m < 16; m++) begin : g_function
      localparam int L = (m / 4) % 2;
      localparam int Z = m % 4;
      localparam int TERM_POWER = (Z == 0) ? 0 : (Z == 1) ? 1 : (Z == 2) ? 3 : 5;
      localparam int SLOPE_POWER = (Z == 3) ? 4 : (Z == 2) ? 2 : 0;

      nnp_desc_triplet_function #(
        .ZETA (Z)
      ) u_function (
        .clk         (clk),
        .power_term  (power[L][TERM_POWER][15*(m/8) +: 15]),
        .power_slope (power[L][SLOPE_POWER][15*(m/8) +: 15]),
        .radial      (s5_radial[m]),
        .slope_j     (s5_slope_j[m]),
        .slope_k     (s5_slope_k[m]),
        .cross_j     (s5_cross_j[m]),
        .cross_k     (s5_cross_k[m]),
        .cosine      (s6_cosine[m]),
        .unit_j      (s6_unit[m][47:0]),
        .unit_k      (s6_unit[m][95:48]),
        .term        (function_term[m]),
        .scalar_j    (function_scalar_j[m]),
        .scalar_k    (function_scalar_k[m]),
        .vector_j    (function_vector_j[m]),
        .vector_k    (function_vector_k[m])
      );

      assign term[17*m +: 17] = function_term[m];
      assign row_term_j[15*m +: 15] = function_scalar_j[m];
      assign row_term_k[15*m +: 15] = function_scalar_k[m];
      for (genvar axis = 0; axis < 3; axis++) begin : g_axis
        assign row_term_j[15*(16*(axis+1)+m) +: 15] = 15'($signed(function_vector_j[m][14*axis +: 14]));
        assign row_term_k[15*(16*(axis+1)+m) +: 15] = 15'($signed(function_vector_k[m][14*axis +: 14]));
      end
    end
  endgenerate

endmodule
