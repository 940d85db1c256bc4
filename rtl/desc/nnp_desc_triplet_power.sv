// Powers of the angular base b for one sign of lambda, three multiplier levels.
module nnp_desc_triplet_power (
  input  logic        clk,
  input  logic [14:0] base,      // b, 0..16384, LSB 2^-14
  output logic [29:0] power1,    // b, one copy for each radial index a
  output logic [29:0] power2,    // b2
  output logic [29:0] power3,    // b3
  output logic [29:0] power4,    // b4
  output logic [29:0] power7,    // b7
  output logic [29:0] power8     // b8
);

  logic [14:0] level1_b;
  logic [14:0] level1_b2;
  logic [14:0] level2_b;
  logic [14:0] level2_b2;
  logic [14:0] level2_b3;
  logic [14:0] level2_b4;
  logic [29:0] square;
  logic [29:0] cube;
  logic [29:0] fourth;
  logic [29:0] seventh;
  logic [29:0] eighth;

  // LEVEL 1
  assign square = base * base;

  always_ff @(posedge clk) begin
    level1_b <= base;
    level1_b2 <= square[28:14];
  end

  // LEVEL 2
  assign cube = level1_b2 * level1_b;
  assign fourth = level1_b2 * level1_b2;

  always_ff @(posedge clk) begin
    level2_b <= level1_b;
    level2_b2 <= level1_b2;
    level2_b3 <= cube[28:14];
    level2_b4 <= fourth[28:14];
  end

  // LEVEL 3
  assign seventh = level2_b4 * level2_b3;
  assign eighth = level2_b4 * level2_b4;

  // Two copies halve the fanout into the sixteen functions.
  always_ff @(posedge clk) begin
    power1 <= {2{level2_b}};
    power2 <= {2{level2_b2}};
    power3 <= {2{level2_b3}};
    power4 <= {2{level2_b4}};
    power7 <= {2{seventh[28:14]}};
    power8 <= {2{eighth[28:14]}};
  end

endmodule
