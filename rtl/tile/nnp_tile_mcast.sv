// Two unreset pipeline stages of the multicast bus.
module nnp_tile_mcast (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic         north_valid;  // stage on the north edge
  logic [511:0] north_data;

  // Neither reset reaches these stages, because they carry another row's
  // traffic through a tile reset.
  always_ff @(posedge clk) begin
    north_valid <= in_valid;
    north_data  <= in_data;
    out_valid   <= north_valid;
    out_data    <= north_data;
  end

endmodule
