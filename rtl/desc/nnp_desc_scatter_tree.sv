// Exact signed sum of sixteen aligned gradient products in three stages.
module nnp_desc_scatter_tree (
  input  logic             clk,
  input  logic [15:0][39:0] magnitude,
  input  logic [15:0]      negative,
  output logic [45:0]      sum           // three cycles after the inputs
);

  logic signed [40:0] term [16];
  logic signed [41:0] pair_q [8];
  logic signed [43:0] quad_sum [2];
  logic signed [43:0] quad_q [2];
  logic signed [45:0] sum_q;

  // SIGN AND FIRST LEVEL
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      term[n] = negative[n] ? -$signed({1'b0, magnitude[n]}) : $signed({1'b0, magnitude[n]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      pair_q[k] <= 42'(term[2*k]) + 42'(term[2*k+1]);
    end
  end

  // SECOND AND THIRD LEVELS
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      quad_sum[k] = 44'(pair_q[4*k]) + 44'(pair_q[4*k+1]) + 44'(pair_q[4*k+2]) + 44'(pair_q[4*k+3]);
    end
  end

  always_ff @(posedge clk) begin
    quad_q[0] <= quad_sum[0];
    quad_q[1] <= quad_sum[1];
  end

  // LAST LEVEL
  always_ff @(posedge clk) begin
    sum_q <= 46'(quad_q[0]) + 46'(quad_q[1]);
  end

  assign sum = sum_q;

endmodule
