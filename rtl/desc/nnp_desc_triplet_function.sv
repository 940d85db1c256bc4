// One angular function of a triplet: term, cosine and radial parts, derivative terms for j and k.
module nnp_desc_triplet_function #(
  parameter int ZETA = 0                      // z = 0 .. 3 for zeta = 1, 2, 4, 8
) (
  input  logic               clk,
  input  logic        [14:0] power_term,      // b, b2, b4 or b8
  input  logic        [14:0] power_slope,     // b, b, b3 or b7
  input  logic        [15:0] radial,          // RR
  input  logic signed [17:0] slope_j,         // s * Qj
  input  logic signed [17:0] slope_k,         // s * Qk
  input  logic signed [15:0] cross_j,         // Bj
  input  logic signed [15:0] cross_k,         // Bk
  input  logic signed [15:0] cosine,          // c, one stage behind the inputs above
  input  logic signed [47:0] unit_j,          // u_j as {z, y, x}, one stage behind
  input  logic signed [47:0] unit_k,
  output logic        [16:0] term,            // T
  output logic signed [14:0] scalar_j,        // sj
  output logic signed [14:0] scalar_k,        // sk
  output logic signed [41:0] vector_j,        // vj as {z, y, x}
  output logic signed [41:0] vector_k
);

  // Every product takes two stages: two partial products on halves of one operand, then their sum.
  localparam int AW = 18 + ZETA;

  // STAGE 6A: P TIMES RR AND B, PD TIMES Q, IN HALVES OF P AND PD
  logic signed [8:0]  term_low;
  logic signed [8:0]  term_high;

  assign term_low = $signed({1'b0, power_term[7:0]});
  assign term_high = $signed({2'b00, power_term[14:8]});

  logic signed [24:0] a_term_low;
  logic signed [24:0] a_term_high;
  logic signed [24:0] a_cross_j_low;
  logic signed [24:0] a_cross_j_high;
  logic signed [24:0] a_cross_k_low;
  logic signed [24:0] a_cross_k_high;

  always_ff @(posedge clk) begin
    a_term_low <= term_low * $signed({1'b0, radial});
    a_term_high <= term_high * $signed({1'b0, radial});
    a_cross_j_low <= term_low * cross_j;
    a_cross_j_high <= term_high * cross_j;
    a_cross_k_low <= term_low * cross_k;
    a_cross_k_high <= term_high * cross_k;
  end

  // STAGE 6B: SUMS OF THE HALVES
  logic signed [33:0] term_product;
  logic signed [33:0] cross_j_product;
  logic signed [33:0] cross_k_product;
  logic signed [AW-1:0] angle_j;
  logic signed [AW-1:0] angle_k;

  assign term_product = (34'(a_term_high) <<< 8) + 34'(a_term_low);
  assign cross_j_product = (34'(a_cross_j_high) <<< 8) + 34'(a_cross_j_low);
  assign cross_k_product = (34'(a_cross_k_high) <<< 8) + 34'(a_cross_k_low);

  generate
    if (ZETA == 0) begin : g_slope_unit
      logic signed [17:0] b_slope_j;
      logic signed [17:0] b_slope_k;
      always_ff @(posedge clk) begin
        b_slope_j <= slope_j;
        b_slope_k <= slope_k;
      end
      assign angle_j = b_slope_j;
      assign angle_k = b_slope_k;
    end else begin : g_slope_product
      logic signed [8:0]  slope_low;
      logic signed [8:0]  slope_high;
      assign slope_low = $signed({1'b0, power_slope[7:0]});
      assign slope_high = $signed({2'b00, power_slope[14:8]});
      logic signed [26:0] a_slope_j_low;
      logic signed [26:0] a_slope_j_high;
      logic signed [26:0] a_slope_k_low;
      logic signed [26:0] a_slope_k_high;
      logic signed [33:0] slope_j_product;
      logic signed [33:0] slope_k_product;
      always_ff @(posedge clk) begin
        a_slope_j_low <= slope_low * slope_j;
        a_slope_j_high <= slope_high * slope_j;
        a_slope_k_low <= slope_low * slope_k;
        a_slope_k_high <= slope_high * slope_k;
      end
      assign slope_j_product = (34'(a_slope_j_high) <<< 8) + 34'(a_slope_j_low);
      assign slope_k_product = (34'(a_slope_k_high) <<< 8) + 34'(a_slope_k_low);
      assign angle_j = slope_j_product[31:14-ZETA];
      assign angle_k = slope_k_product[31:14-ZETA];
    end
  endgenerate

  logic        [16:0] s6_term;
  logic signed [16:0] s6_cross_j;
  logic signed [16:0] s6_cross_k;
  logic signed [AW-1:0] s6_angle_j;
  logic signed [AW-1:0] s6_angle_k;

  always_ff @(posedge clk) begin
    s6_term <= term_product[29:13];
    s6_cross_j <= cross_j_product[29:13];
    s6_cross_k <= cross_k_product[29:13];
    s6_angle_j <= angle_j;
    s6_angle_k <= angle_k;
  end

  // STAGE 7A: ANGULAR PART TIMES C AND U, IN HALVES OF C AND U
  logic signed [15:0] b_cosine;
  logic signed [47:0] b_unit_j;
  logic signed [47:0] b_unit_k;

  always_ff @(posedge clk) begin
    b_cosine <= cosine;
    b_unit_j <= unit_j;
    b_unit_k <= unit_k;
  end

  logic signed [8:0]  cosine_low;
  logic signed [8:0]  cosine_high;
  logic signed [8:0]  unit_j_low [3];
  logic signed [8:0]  unit_j_high [3];
  logic signed [8:0]  unit_k_low [3];
  logic signed [8:0]  unit_k_high [3];

  always_comb begin
    cosine_low = $signed({1'b0, b_cosine[7:0]});
    cosine_high = 9'($signed(b_cosine[15:8]));
    for (int axis = 0; axis < 3; axis++) begin
      unit_j_low[axis] = $signed({1'b0, b_unit_j[16*axis +: 8]});
      unit_j_high[axis] = 9'($signed(b_unit_j[16*axis+8 +: 8]));
      unit_k_low[axis] = $signed({1'b0, b_unit_k[16*axis +: 8]});
      unit_k_high[axis] = 9'($signed(b_unit_k[16*axis+8 +: 8]));
    end
  end

  logic signed [AW+8:0] c_cosine_j_low;
  logic signed [AW+8:0] c_cosine_j_high;
  logic signed [AW+8:0] c_cosine_k_low;
  logic signed [AW+8:0] c_cosine_k_high;
  logic signed [AW+8:0] c_vector_j_low [3];
  logic signed [AW+8:0] c_vector_j_high [3];
  logic signed [AW+8:0] c_vector_k_low [3];
  logic signed [AW+8:0] c_vector_k_high [3];
  logic        [16:0] c_term;
  logic signed [16:0] c_cross_j;
  logic signed [16:0] c_cross_k;

  always_ff @(posedge clk) begin
    c_cosine_j_low <= s6_angle_j * cosine_low;
    c_cosine_j_high <= s6_angle_j * cosine_high;
    c_cosine_k_low <= s6_angle_k * cosine_low;
    c_cosine_k_high <= s6_angle_k * cosine_high;
    for (int axis = 0; axis < 3; axis++) begin
      c_vector_j_low[axis] <= s6_angle_j * unit_k_low[axis];
      c_vector_j_high[axis] <= s6_angle_j * unit_k_high[axis];
      c_vector_k_low[axis] <= s6_angle_k * unit_j_low[axis];
      c_vector_k_high[axis] <= s6_angle_k * unit_j_high[axis];
    end
    c_term <= s6_term;
    c_cross_j <= s6_cross_j;
    c_cross_k <= s6_cross_k;
  end

  // STAGE 7B: SUMS OF THE HALVES
  logic signed [36:0] cosine_j_product;
  logic signed [36:0] cosine_k_product;
  logic signed [36:0] vector_j_product [3];
  logic signed [36:0] vector_k_product [3];

  always_comb begin
    cosine_j_product = (37'(c_cosine_j_high) <<< 8) + 37'(c_cosine_j_low);
    cosine_k_product = (37'(c_cosine_k_high) <<< 8) + 37'(c_cosine_k_low);
    for (int axis = 0; axis < 3; axis++) begin
      vector_j_product[axis] = (37'(c_vector_j_high[axis]) <<< 8) + 37'(c_vector_j_low[axis]);
      vector_k_product[axis] = (37'(c_vector_k_high[axis]) <<< 8) + 37'(c_vector_k_low[axis]);
    end
  end

  logic        [16:0] s7_term;
  logic signed [16:0] s7_cross_j;
  logic signed [16:0] s7_cross_k;
  logic signed [15:0] s7_cosine_j;
  logic signed [15:0] s7_cosine_k;
  logic signed [41:0] s7_vector_j;
  logic signed [41:0] s7_vector_k;

  always_ff @(posedge clk) begin
    s7_term <= c_term;
    s7_cross_j <= c_cross_j;
    s7_cross_k <= c_cross_k;
    s7_cosine_j <= cosine_j_product[34:19];
    s7_cosine_k <= cosine_k_product[34:19];
    s7_vector_j <= {vector_j_product[2][35:22], vector_j_product[1][35:22], vector_j_product[0][35:22]};
    s7_vector_k <= {vector_k_product[2][35:22], vector_k_product[1][35:22], vector_k_product[0][35:22]};
  end

  // STAGE 8: SCALAR TERMS
  logic signed [17:0] scalar_j_sum;
  logic signed [17:0] scalar_k_sum;

  assign scalar_j_sum = 18'(s7_cross_j) - 18'(s7_cosine_j);
  assign scalar_k_sum = 18'(s7_cross_k) - 18'(s7_cosine_k);

  always_ff @(posedge clk) begin
    term <= s7_term;
    scalar_j <= scalar_j_sum[17:3];
    scalar_k <= scalar_k_sum[17:3];
    vector_j <= s7_vector_j;
    vector_k <= s7_vector_k;
  end

endmodule
