// Integer square root floor(sqrt(radicand)) by two iterative units, two root bits a cycle each.
module nnp_desc_pair_isqrt (
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  turn_ahead,  // 0 to 4 while the radicand is held, one enabled cycle ahead
  input  logic [35:0] radicand,
  output logic [17:0] root         // from nine enabled cycles after turn 0, for five cycles
);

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

  function automatic logic [37:0] double_step(input logic [37:0] state,
                                              input logic [3:0]  bits);
    double_step = root_step(state[37:18], state[17:0], bits[3:2]);
    double_step = root_step(double_step[37:18], double_step[17:0], bits[1:0]);
  endfunction

  // TURN
  // The turn is registered one-hot to keep the phase counter off the step paths.
  logic [4:0] turn;

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int k = 0; k < 5; k++) begin
        turn[k] <= (turn_ahead == 3'(k));
      end
    end
  end

  // UNITS
  // Unit 0 takes radicand bits 35:16 in turns 0 to 4, unit 1 bits 15:0 in
  // turns 0 to 3 of the next record. The low bits are kept, because the
  // radicand of the next record arrives in turn 0. The last step of unit 0
  // writes unit 1's state and clears its own, so no step starts behind a
  // select.
  logic [37:0] state_0;          // remainder and partial root
  logic [37:0] state_1;
  logic [15:0] low;
  logic [3:0]  bits_0;
  logic [3:0]  bits_1;
  logic [37:0] next_0;
  logic [37:0] next_1;

  always_comb begin
    bits_0 = '0;
    bits_1 = '0;
    for (int k = 0; k < 5; k++) begin
      bits_0 |= radicand[32-4*k +: 4] & {4{turn[k]}};
    end
    for (int k = 0; k < 4; k++) begin
      bits_1 |= low[12-4*k +: 4] & {4{turn[k]}};
    end
  end

  assign next_0 = double_step(state_0, bits_0);
  assign next_1 = double_step(state_1, bits_1);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (turn[4]) begin
        state_0 <= '0;
        state_1 <= next_0;
        low <= radicand[15:0];
      end else begin
        state_0 <= next_0;
        state_1 <= next_1;
      end
      if (turn[3]) begin
        root <= next_1[17:0];
      end
    end
  end

endmodule
