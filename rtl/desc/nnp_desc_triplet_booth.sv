// Radix-4 product from a multiplier already coded into digits, so the coding leaves the multiply stage.
module nnp_desc_triplet_booth #(
  parameter int WIDTH = 17,              // signed multiplicand
  parameter int DIGITS = 8               // at most 9
) (
  input  logic signed [WIDTH-1:0]          multiplicand,
  input  logic [3*DIGITS-1:0]              digits,     // digit d: {negative, two, one} at [3d+2:3d]
  output logic signed [WIDTH+2*DIGITS-1:0] product
);

  localparam int TOTAL = WIDTH + 2 * DIGITS;

  logic [WIDTH:0] extended;
  logic [TOTAL-1:0] rows [10];

  assign extended = {multiplicand[WIDTH-1], multiplicand};

  // A negative digit inverts its row and adds one at the row's first bit, collected in the last row.
  always_comb begin
    for (int d = 0; d < 10; d++) begin
      rows[d] = '0;
    end
    for (int d = 0; d < DIGITS; d++) begin
      logic [WIDTH:0] chosen;
      for (int b = 0; b <= WIDTH; b++) begin
        chosen[b] = (digits[3*d] & extended[b]) | (digits[3*d+1] & ((b == 0) ? 1'b0 : extended[b-1]));
      end
      chosen = chosen ^ {(WIDTH+1){digits[3*d+2]}};
      rows[d] = TOTAL'($signed(chosen)) << (2 * d);
      rows[DIGITS][2*d] = digits[3*d+2];
    end
  end

  // One sum of all rows, so that synthesis builds a single tree.
  assign product = $signed(rows[0] + rows[1] + rows[2] + rows[3] + rows[4]
                         + rows[5] + rows[6] + rows[7] + rows[8] + rows[9]);

endmodule
