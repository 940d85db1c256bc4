// Exact signed sums of eight aligned gradient products, one for each radial factor a.
module nnp_desc_scatter_tree (
  input  logic              clk,
  input  logic [15:0][43:0] magnitude,
  input  logic [15:0]       negative,
  output logic [1:0][47:0]  sum           // lanes 0 to 7 and 8 to 15, two cycles after the inputs
);

  logic signed [44:0] term [16];
  logic signed [46:0] quad_q [4];
  logic signed [47:0] sum_q [2];

  // SIGN AND FIRST LEVEL
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      term[n] = negative[n] ? -$signed({1'b0, magnitude[n]}) : $signed({1'b0, magnitude[n]});
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      quad_q[k] <= 47'(term[4*k]) + 47'(term[4*k+1]) + 47'(term[4*k+2]) + 47'(term[4*k+3]);
    end
  end

  // SECOND LEVEL
  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      sum_q[a] <= 48'(quad_q[2*a]) + 48'(quad_q[2*a+1]);
    end
  end

  assign sum[0] = sum_q[0];
  assign sum[1] = sum_q[1];

endmodule
