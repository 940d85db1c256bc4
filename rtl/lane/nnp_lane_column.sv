// Multiply column with its operand slots, accumulator and activation chain stage.
module nnp_lane_column #(
  parameter int PASSES = 3
) (
  input  logic        clk,
  input  logic [15:0] weight,
  input  logic [15:0] broadcast,
  // Control comes one cycle ahead of its use and is registered here, to
  // keep the fan-out across the columns out of the datapath stages.
  input  logic [1:0]  operand_select,    // 0 broadcast, 1 slot A, 2 slot B, 3 zero
  input  logic [2:0]  operand_pass,
  input  logic        delta_write,
  input  logic [2:0]  delta_pass,
  input  logic        accumulate,
  input  logic        accumulate_first,
  input  logic        chain_load,
  input  logic [15:0] chain_in,
  output logic [15:0] chain_out,
  input  logic        slot_write_a,
  input  logic        slot_write_b,
  input  logic [2:0]  slot_pass,
  input  logic [15:0] slot_data_a,
  input  logic [15:0] slot_data_b,
  output logic [40:0] product,           // ones' complement, add product_negative to complete
  output logic        product_negative
);

  // CONTROL
  logic [1:0] operand_select_q;
  logic [2:0] operand_pass_q;
  logic       delta_write_q;
  logic [2:0] delta_pass_q;
  logic       accumulate_q;
  logic       accumulate_first_q;
  logic       chain_load_q;

  always_ff @(posedge clk) begin
    operand_select_q <= operand_select;
    operand_pass_q <= operand_pass;
    delta_write_q <= delta_write;
    delta_pass_q <= delta_pass;
    accumulate_q <= accumulate;
    accumulate_first_q <= accumulate_first;
    chain_load_q <= chain_load;
  end

  // OPERAND SLOTS
  logic [15:0] slot_a [PASSES];
  logic [15:0] slot_b [PASSES];
  logic [15:0] delta_value;

  for (genvar p = 0; p < PASSES; p++) begin : slots
    always_ff @(posedge clk) begin
      if (slot_write_a && slot_pass == 3'(p)) begin
        slot_a[p] <= slot_data_a;
      end
      if (delta_write_q && delta_pass_q == 3'(p)) begin
        slot_b[p] <= delta_value;
      end else if (slot_write_b && slot_pass == 3'(p)) begin
        slot_b[p] <= slot_data_b;
      end
    end
  end

  // OPERAND REGISTERS
  logic [15:0] slot_a_read;
  logic [15:0] slot_b_read;
  logic [15:0] weight_q;
  logic [15:0] operand_q;

  always_comb begin
    slot_a_read = '0;
    slot_b_read = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (operand_pass_q == 3'(p)) begin
        slot_a_read = slot_a[p];
        slot_b_read = slot_b[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    weight_q <= weight;
    case (operand_select_q)
      2'd0: operand_q <= broadcast;
      2'd1: operand_q <= slot_a_read;
      2'd2: operand_q <= slot_b_read;
      default: operand_q <= '0;
    endcase
  end

  // MULTIPLY
  logic [15:0]       magnitude;
  logic signed [5:0] shift;
  logic              negative;
  logic              zero;
  logic [15:0]       magnitude_q;
  logic signed [5:0] shift_q;
  logic              negative_q;
  logic              zero_q;

  nnp_lane_mul u_mul (
    .a         (weight_q),
    .b         (operand_q),
    .magnitude (magnitude),
    .shift     (shift),
    .negative  (negative),
    .zero      (zero)
  );

  always_ff @(posedge clk) begin
    magnitude_q <= magnitude;
    shift_q <= shift;
    negative_q <= negative;
    zero_q <= zero;
  end

  // ALIGN
  logic [39:0] aligned;

  always_comb begin
    if (zero_q) begin
      aligned = '0;
    end else if (shift_q < 6'sd0) begin
      aligned = {24'd0, magnitude_q >> 4'(-shift_q)};
    end else begin
      aligned = {24'd0, magnitude_q} << 5'(shift_q);
    end
  end

  always_ff @(posedge clk) begin
    product <= {1'b0, aligned} ^ {41{negative_q}};
    product_negative <= negative_q;
  end

  nnp_lane_delta u_delta (
    .magnitude (magnitude_q[15:7]),
    .shift     (shift_q),
    .negative  (negative_q),
    .zero      (zero_q),
    .value     (delta_value)
  );

  // ACCUMULATE
  // Idle cycles add zero instead of holding, to keep the enable out of the
  // loop.
  logic signed [47:0] accumulator;
  logic signed [47:0] addend;
  logic               carry;

  assign addend = accumulate_q ? {{7{product[40]}}, product} : 48'sd0;
  assign carry = accumulate_q & product_negative;

  always_ff @(posedge clk) begin
    accumulator <= (accumulate_first_q ? 48'sd0 : accumulator) + addend + 48'(carry);
  end

  // ACTIVATION INPUT
  logic [36:0] scaled;
  logic        saturated;
  logic [15:0] z;

  assign scaled = accumulator[47:11];
  assign saturated = (scaled[36:15] != {22{scaled[36]}});
  assign z = saturated ? {scaled[36], {15{~scaled[36]}}} : scaled[15:0];

  always_ff @(posedge clk) begin
    chain_out <= chain_load_q ? z : chain_in;
  end

endmodule
