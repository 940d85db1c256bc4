// Pipelined adder tree across the columns, with the accumulator behind it.
module nnp_lane_tree #(
  parameter int COLUMNS = 16
) (
  input  logic                    clk,
  input  logic [41*COLUMNS-1:0]   products,
  input  logic [COLUMNS-1:0]      negatives,
  input  logic                    accumulate,
  input  logic                    accumulate_first,
  output logic signed [47:0]      total
);

  localparam int LEVELS = $clog2(COLUMNS);
  localparam int WIDTH = 41 + LEVELS;

  // Every node carries the one pending +1 of its ones' complement inputs.
  // A pair adds its left carry in the adder and hands the right one on, so
  // the last carry is taken by the accumulator.
  logic signed [WIDTH-1:0] node [LEVELS+1][COLUMNS];
  logic               carry [LEVELS+1][COLUMNS];

  // LEAVES
  always_comb begin
    for (int j = 0; j < COLUMNS; j++) begin
      node[0][j] = WIDTH'(signed'(products[41*j +: 41]));
      carry[0][j] = negatives[j];
    end
  end

  // LEVELS
  always_ff @(posedge clk) begin
    for (int k = 1; k <= LEVELS; k++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (2 * j + 1 < ((COLUMNS + (1 << (k - 1)) - 1) >> (k - 1))) begin
          node[k][j] <= node[k-1][2*j] + node[k-1][2*j+1] + WIDTH'(carry[k-1][2*j]);
          carry[k][j] <= carry[k-1][2*j+1];
        end else if (2 * j < ((COLUMNS + (1 << (k - 1)) - 1) >> (k - 1))) begin
          node[k][j] <= node[k-1][2*j];
          carry[k][j] <= carry[k-1][2*j];
        end else begin
          node[k][j] <= '0;
          carry[k][j] <= 1'b0;
        end
      end
    end
  end

  // ACCUMULATE
  logic signed [47:0] addend;
  logic               addend_carry;

  assign addend = accumulate ? 48'(node[LEVELS][0]) : 48'sd0;
  assign addend_carry = accumulate & carry[LEVELS][0];

  always_ff @(posedge clk) begin
    total <= (accumulate_first ? 48'sd0 : total) + addend + 48'(addend_carry);
  end

endmodule
