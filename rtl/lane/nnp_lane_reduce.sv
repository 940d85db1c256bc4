// Reverse-pass results: tree sums to BF16 gradients, layer-1 deltas and the energy.
module nnp_lane_reduce (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               valid,
  input  logic [1:0]         destination,   // 0 energy, 1 layer-1 delta, 2 gradient
  input  logic [5:0]         index,
  input  logic [3:0]         column,
  input  logic [2:0]         pass,
  input  logic signed [47:0] total,
  output logic               energy_write,
  output logic [31:0]        energy,
  output logic               read_enable,   // derivative fp1 from the activation store
  output logic [5:0]         read_index,
  input  logic [15:0]        read_data,
  output logic               gradient_write,
  output logic [5:0]         gradient_index,
  output logic [15:0]        gradient,
  output logic               delta_write,
  output logic [3:0]         delta_column,
  output logic [2:0]         delta_pass,
  output logic [15:0]        delta,
  output logic               busy
);

  localparam logic [1:0] ENERGY = 2'd0;
  localparam logic [1:0] DELTA = 2'd1;

  // ENERGY
  logic [39:0] scaled;
  logic        saturated;

  assign scaled = total[47:8];
  assign saturated = (scaled[39:31] != {9{scaled[39]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_write <= 1'b0;
    end else begin
      energy_write <= valid && destination == ENERGY;
    end
    energy <= saturated ? {scaled[39], {31{~scaled[39]}}} : scaled[31:0];
  end

  // STAGE 1 MAGNITUDE
  // Reverse sums hold at most 48 products below 2^40, so 46 bits carry
  // their magnitude.
  logic        valid_1;
  logic        delta_1;
  logic [5:0]  index_1;
  logic [3:0]  column_1;
  logic [2:0]  pass_1;
  logic        negative_1;
  logic [45:0] magnitude_1;
  logic [45:0] absolute;

  assign absolute = total[47] ? 46'(-total) : total[45:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid && destination != ENERGY;
    end
    delta_1 <= (destination == DELTA);
    index_1 <= index;
    column_1 <= column;
    pass_1 <= pass;
    negative_1 <= total[47];
    magnitude_1 <= absolute;
  end

  // STAGE 2 LEADING ONE
  logic        valid_2;
  logic        delta_2;
  logic [5:0]  index_2;
  logic [3:0]  column_2;
  logic [2:0]  pass_2;
  logic        negative_2;
  logic [45:0] magnitude_2;
  logic [5:0]  position_2;
  logic [5:0]  position;

  nnp_lane_lead #(.WIDTH(46)) u_lead (
    .magnitude (magnitude_1),
    .position  (position)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    delta_2 <= delta_1;
    index_2 <= index_1;
    column_2 <= column_1;
    pass_2 <= pass_1;
    negative_2 <= negative_1;
    magnitude_2 <= magnitude_1;
    position_2 <= position;
  end

  // The activation store answers in the cycle after the read, so fp1 is
  // asked for in stage 1 and registered beside the BF16 sum.
  assign read_enable = valid_1 & delta_1;
  assign read_index = index_1;

  // STAGE 3 BF16
  logic        valid_3;
  logic [15:0] derivative_3;
  logic [3:0]  column_3;
  logic [2:0]  pass_3;
  logic [15:0] value_3;
  logic [15:0] value;

  nnp_lane_fix2bf #(.WIDTH(46), .LSB(24)) u_bf (
    .magnitude (magnitude_2),
    .position  (position_2),
    .negative  (negative_2),
    .value     (value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      gradient_write <= 1'b0;
    end else begin
      valid_3 <= valid_2 & delta_2;
      gradient_write <= valid_2 & ~delta_2;
    end
    column_3 <= column_2;
    pass_3 <= pass_2;
    value_3 <= value;
    derivative_3 <= read_data;
    gradient_index <= index_2;
  end

  assign gradient = value_3;

  // STAGE 4 PRODUCT WITH FP1
  logic              valid_4;
  logic [3:0]        column_4;
  logic [2:0]        pass_4;
  // Only the top of the product reaches the BF16 delta
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]       magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [5:0] shift;
  logic              negative;
  logic              zero;
  logic [8:0]        magnitude_4;
  logic signed [5:0] shift_4;
  logic              negative_4;
  logic              zero_4;

  nnp_lane_mul u_mul (
    .a         (value_3),
    .b         (derivative_3),
    .magnitude (magnitude),
    .shift     (shift),
    .negative  (negative),
    .zero      (zero)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    column_4 <= column_3;
    pass_4 <= pass_3;
    magnitude_4 <= magnitude[15:7];
    shift_4 <= shift;
    negative_4 <= negative;
    zero_4 <= zero;
  end

  // STAGE 5 DELTA
  logic [15:0] delta_value;

  nnp_lane_delta u_delta (
    .magnitude (magnitude_4),
    .shift     (shift_4),
    .negative  (negative_4),
    .zero      (zero_4),
    .value     (delta_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_write <= 1'b0;
    end else begin
      delta_write <= valid_4;
    end
    delta_column <= column_4;
    delta_pass <= pass_4;
    delta <= delta_value;
  end

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | delta_write | gradient_write | energy_write;

endmodule
