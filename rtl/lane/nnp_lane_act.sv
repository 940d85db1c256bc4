// Activation and derivative of one neuron a cycle, fed by the column chain.
module nnp_lane_act #(
  parameter int COLUMNS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,          // chain loads in the next cycle
  input  logic        start_layer,    // 0 layer 1, 1 layer 2
  input  logic [2:0]  start_pass,
  input  logic [15:0] z,              // head of the chain
  output logic        out_valid,
  output logic        out_layer,
  output logic [3:0]  out_column,
  output logic [2:0]  out_pass,
  output logic [5:0]  out_neuron,
  output logic [15:0] out_value,      // f as BF16
  output logic [15:0] out_derivative, // fp as BF16
  output logic        busy
);

  // CHAIN READOUT
  logic       start_q;
  logic       start_layer_q;
  logic [2:0] start_pass_q;
  logic [4:0] remaining;
  logic [3:0] column;
  logic       layer;
  logic [2:0] pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
    start_layer_q <= start_layer;
    start_pass_q <= start_pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start_q) begin
      remaining <= 5'(COLUMNS);
    end else if (remaining != 5'd0) begin
      remaining <= remaining - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      column <= '0;
      layer <= start_layer_q;
      pass <= start_pass_q;
    end else begin
      column <= column + 4'd1;
    end
  end

  // STAGE 1 MAGNITUDE
  logic        valid_1;
  logic        layer_1;
  logic [3:0]  column_1;
  logic [2:0]  pass_1;
  logic        negative_1;
  logic        saturated_1;
  logic [13:0] absolute_1;
  logic [15:0] absolute;

  assign absolute = z[15] ? 16'(-z) : z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= (remaining != 5'd0);
    end
    layer_1 <= layer;
    column_1 <= column;
    pass_1 <= pass;
    negative_1 <= z[15];
    saturated_1 <= (absolute >= 16'd16384);
    absolute_1 <= absolute[13:0];
  end

  // STAGE 2 PARTIAL SQUARES
  logic        valid_2;
  logic        layer_2;
  logic [3:0]  column_2;
  logic [2:0]  pass_2;
  logic        negative_2;
  logic        saturated_2;
  logic [13:0] absolute_2;
  logic [13:0] high_high;
  logic [13:0] high_low;
  logic [13:0] low_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    layer_2 <= layer_1;
    column_2 <= column_1;
    pass_2 <= pass_1;
    negative_2 <= negative_1;
    saturated_2 <= saturated_1;
    absolute_2 <= absolute_1;
    high_high <= 14'(absolute_1[13:7]) * 14'(absolute_1[13:7]);
    high_low <= 14'(absolute_1[13:7]) * 14'(absolute_1[6:0]);
    low_low <= 14'(absolute_1[6:0]) * 14'(absolute_1[6:0]);
  end

  // STAGE 3 SQUARE
  logic        valid_3;
  logic        layer_3;
  logic [3:0]  column_3;
  logic [2:0]  pass_3;
  logic        negative_3;
  logic        saturated_3;
  logic [13:0] absolute_3;
  logic [27:0] square_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    layer_3 <= layer_2;
    column_3 <= column_2;
    pass_3 <= pass_2;
    negative_3 <= negative_2;
    saturated_3 <= saturated_2;
    absolute_3 <= absolute_2;
    square_3 <= {high_high, 14'd0} + {5'd0, high_low, 8'd0} + {14'd0, low_low};
  end

  // STAGE 4 FUNCTION AND DERIVATIVE
  // For negative z the arithmetic shift of -z^2 rounds away from zero, so
  // the magnitude loses one more when any discarded bit is set.
  logic        valid_4;
  logic        layer_4;
  logic [3:0]  column_4;
  logic [2:0]  pass_4;
  logic        negative_4;
  logic [13:0] function_4;
  logic [13:0] derivative_4;
  logic        round_up;

  assign round_up = negative_3 && (square_3[14:0] != 15'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    layer_4 <= layer_3;
    column_4 <= column_3;
    pass_4 <= pass_3;
    negative_4 <= negative_3;
    if (saturated_3) begin
      function_4 <= 14'd8192;
      derivative_4 <= 14'd0;
    end else begin
      function_4 <= absolute_3 - 14'(square_3[27:15]) - 14'(round_up);
      derivative_4 <= 14'd8192 - 14'(absolute_3[13:1]);
    end
  end

  // STAGE 5 BF16
  logic [3:0]  function_position;
  logic [3:0]  derivative_position;
  logic [15:0] function_value;
  logic [15:0] derivative_value;

  nnp_lane_lead #(.WIDTH(14)) u_function_lead (
    .magnitude (function_4),
    .position  (function_position)
  );

  nnp_lane_lead #(.WIDTH(14)) u_derivative_lead (
    .magnitude (derivative_4),
    .position  (derivative_position)
  );

  nnp_lane_fix2bf #(.WIDTH(14), .LSB(13)) u_function_bf (
    .magnitude (function_4),
    .position  (function_position),
    .negative  (negative_4),
    .value     (function_value)
  );

  nnp_lane_fix2bf #(.WIDTH(14), .LSB(13)) u_derivative_bf (
    .magnitude (derivative_4),
    .position  (derivative_position),
    .negative  (1'b0),
    .value     (derivative_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_4;
    end
    out_layer <= layer_4;
    out_column <= column_4;
    out_pass <= pass_4;
    out_neuron <= 6'(pass_4) * 6'(COLUMNS) + 6'(column_4);
    out_value <= function_value;
    out_derivative <= derivative_value;
  end

  assign busy = start_q | (remaining != 5'd0) | valid_1 | valid_2 | valid_3 | valid_4 | out_valid;

endmodule
