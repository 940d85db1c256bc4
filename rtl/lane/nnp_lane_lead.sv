// Position of the leading one.
module nnp_lane_lead #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]         magnitude,
  output logic [$clog2(WIDTH)-1:0] position
);

  always_comb begin
    position = '0;
    for (int k = 0; k < WIDTH; k++) begin
      if (magnitude[k]) begin
        position = k[$clog2(WIDTH)-1:0];
      end
    end
  end

endmodule
