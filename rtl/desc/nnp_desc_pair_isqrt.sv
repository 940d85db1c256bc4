// Pipelined integer square root, floor(sqrt(radicand)), two root bits a stage.
module nnp_desc_pair_isqrt (
  input  logic        clk,
  input  logic        enable,
  input  logic [35:0] radicand,
  output logic [17:0] root      // nine enabled cycles after radicand
);

  localparam int STAGES = 9;

  logic [19:0] remainder_q [STAGES];
  logic [17:0] root_q [STAGES];
  logic [35:0] rest_q [STAGES];

  // One root bit from the next two radicand bits. The remainder never exceeds
  // twice the partial root, so 20 bits hold it between steps.
  function automatic logic [37:0] root_step(input logic [19:0] remainder,
                                            input logic [17:0] partial,
                                            input logic [1:0]  pair);
    logic [21:0] shifted;
    logic [21:0] trial;
    shifted = {remainder, pair};
    trial = {2'b00, partial, 2'b01};
    if (shifted >= trial) begin
      root_step = {20'(shifted - trial), partial[16:0], 1'b1};
    end else begin
      root_step = {shifted[19:0], partial[16:0], 1'b0};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int s = 0; s < STAGES; s++) begin
        logic [37:0] first;
        logic [37:0] second;
        logic [35:0] rest;
        if (s == 0) begin
          rest = radicand;
          first = root_step('0, '0, rest[35:34]);
        end else begin
          rest = rest_q[s-1];
          first = root_step(remainder_q[s-1], root_q[s-1], rest[35:34]);
        end
        second = root_step(first[37:18], first[17:0], rest[33:32]);
        remainder_q[s] <= second[37:18];
        root_q[s] <= second[17:0];
        rest_q[s] <= {rest[31:0], 4'd0};
      end
    end
  end

  assign root = root_q[STAGES-1];

endmodule
