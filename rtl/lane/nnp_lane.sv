// Network lane: forward and reverse pass of one atom's element network.
module nnp_lane #(
  parameter int LANE_COLUMNS = 16     // 6, 8, 12 or 16
) (
  input  logic          clk,
  input  logic          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,
  input  logic          desc_valid,
  input  logic [1023:0] desc_data,
  input  logic [1:0]    desc_element,
  output logic          desc_ready,
  output logic          grad_valid,
  output logic [255:0]  grad_data,
  output logic          grad_last,
  input  logic          grad_ready,
  input  logic          wt_wr_valid,
  input  logic [11:0]   wt_wr_addr,
  input  logic [127:0]  wt_wr_data
);

  localparam int COLUMNS = LANE_COLUMNS;
  localparam int PASSES = 48 / COLUMNS;
  localparam int TREE_LEVELS = $clog2(COLUMNS);
  localparam int WEIGHT_LATENCY = (COLUMNS == 12 || COLUMNS == 6) ? 5 : 4;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // PIN REGISTERS
  logic          reset_n;
  logic          desc_valid_q;
  logic [1023:0] desc_data_q;
  logic [1:0]    desc_element_q;
  logic          grad_ready_q;
  logic          wt_wr_valid_q;
  logic [11:0]   wt_wr_addr_q;
  logic [127:0]  wt_wr_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid_q <= 1'b0;
      grad_ready_q <= 1'b0;
      wt_wr_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      grad_ready_q <= grad_ready;
      wt_wr_valid_q <= wt_wr_valid;
    end
    desc_data_q <= desc_data;
    desc_element_q <= desc_element;
    wt_wr_addr_q <= wt_wr_addr;
    wt_wr_data_q <= wt_wr_data;
  end

  // DESCRIPTOR REGISTER
  logic [1023:0] desc_word;
  logic [1:0]    desc_word_element;
  logic          desc_full;
  logic          desc_release;

  always_ff @(posedge clk) begin
    if (desc_valid_q) begin
      desc_word <= desc_data_q;
      desc_word_element <= desc_element_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_full <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (desc_valid_q) begin
        desc_full <= 1'b1;
      end else if (desc_release) begin
        desc_full <= 1'b0;
      end
      desc_ready <= desc_release;
    end
  end

  // SEQUENCER
  logic       units_busy;
  logic       grad_free;
  logic       word_valid;
  logic [9:0] word;
  logic [1:0] word_element;
  logic       h1_read;
  logic [5:0] h1_index;
  logic [1:0] broadcast_source;
  logic [5:0] broadcast_index;
  logic [1:0] operand_select;
  logic       operand_first_only;
  logic [2:0] operand_pass;
  logic       delta_write;
  logic [2:0] delta_pass;
  logic       accumulate;
  logic       accumulate_first;
  logic       chain_load;
  logic       chain_layer;
  logic [2:0] chain_pass;
  logic       tree_accumulate;
  logic       tree_first;
  logic       reduce_valid;
  logic [1:0] reduce_destination;
  logic [5:0] reduce_index;
  logic [3:0] reduce_column;
  logic [2:0] reduce_pass;

  nnp_lane_seq #(
    .COLUMNS        (COLUMNS),
    .WEIGHT_LATENCY (WEIGHT_LATENCY),
    .TREE_LEVELS    (TREE_LEVELS)
  ) u_seq (
    .clk                (clk),
    .rst_n              (reset_n),
    .desc_full          (desc_full),
    .desc_element       (desc_word_element),
    .units_busy         (units_busy),
    .grad_free          (grad_free),
    .word_valid         (word_valid),
    .word               (word),
    .word_element       (word_element),
    .h1_read            (h1_read),
    .h1_index           (h1_index),
    .broadcast_source   (broadcast_source),
    .broadcast_index    (broadcast_index),
    .desc_release       (desc_release),
    .operand_select     (operand_select),
    .operand_first_only (operand_first_only),
    .operand_pass       (operand_pass),
    .delta_write        (delta_write),
    .delta_pass         (delta_pass),
    .accumulate         (accumulate),
    .accumulate_first   (accumulate_first),
    .chain_load         (chain_load),
    .chain_layer        (chain_layer),
    .chain_pass         (chain_pass),
    .tree_accumulate    (tree_accumulate),
    .tree_first         (tree_first),
    .reduce_valid       (reduce_valid),
    .reduce_destination (reduce_destination),
    .reduce_index       (reduce_index),
    .reduce_column      (reduce_column),
    .reduce_pass        (reduce_pass)
  );

  // WEIGHT STORE
  logic [16*COLUMNS-1:0] weights;

  nnp_lane_wstore #(.COLUMNS(COLUMNS)) u_wstore (
    .clk           (clk),
    .rst_n         (reset_n),
    .read_valid    (word_valid),
    .read_word     (word),
    .read_element  (word_element),
    .write_valid   (wt_wr_valid_q),
    .write_address (wt_wr_addr_q),
    .write_data    (wt_wr_data_q),
    .weights       (weights)
  );

  // ACTIVATION STORE
  // Word n holds {fp1[n], h1[n]} in bits 31:0. Layer 3 needs h2 and fp2 of
  // every column in one cycle, so those go straight to the column slots.
  logic        act_valid;
  logic        act_layer;
  logic [3:0]  act_column;
  logic [2:0]  act_pass;
  logic [5:0]  act_neuron;
  logic [15:0] act_value;
  logic [15:0] act_derivative;
  logic        act_busy;
  logic        fp1_read;
  logic [5:0]  fp1_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] store_data;
  /* verilator lint_on UNUSEDSIGNAL */

  nnp_regfile_64x64 u_store (
    .clk   (clk),
    .wen   (act_valid & ~act_layer),
    .waddr (act_neuron),
    .wdata ({32'd0, act_derivative, act_value}),
    .ren   (h1_read | fp1_read),
    .raddr (h1_read ? h1_index : fp1_index),
    .rdata (store_data)
  );

  // BROADCAST OPERAND
  logic [15:0] broadcast;

  always_ff @(posedge clk) begin
    case (broadcast_source)
      2'd1: broadcast <= desc_word[16*broadcast_index +: 16];
      2'd2: broadcast <= store_data[15:0];
      2'd3: broadcast <= 16'h3f80;
      default: broadcast <= '0;
    endcase
  end

  // COLUMNS
  logic [15:0]           chain [COLUMNS+1];
  logic [41*COLUMNS-1:0] products;
  logic [COLUMNS-1:0]    negatives;
  logic                  delta_out_write;
  logic [3:0]            delta_out_column;
  logic [2:0]            delta_out_pass;
  logic [15:0]           delta_out;
  logic                  slot_write_layer_2;
  logic [2:0]            slot_pass;

  assign chain[COLUMNS] = '0;
  assign slot_write_layer_2 = act_valid & act_layer;
  assign slot_pass = slot_write_layer_2 ? act_pass : delta_out_pass;

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    logic [1:0] select;

    // Only column 0 takes the layer-3 bias
    assign select = (operand_first_only && c != 0) ? 2'd3 : operand_select;

    nnp_lane_column #(.PASSES(PASSES)) u_column (
      .clk              (clk),
      .weight           (weights[16*c +: 16]),
      .broadcast        (broadcast),
      .operand_select   (select),
      .operand_pass     (operand_pass),
      .delta_write      (delta_write),
      .delta_pass       (delta_pass),
      .accumulate       (accumulate),
      .accumulate_first (accumulate_first),
      .chain_load       (chain_load),
      .chain_in         (chain[c+1]),
      .chain_out        (chain[c]),
      .slot_write_a     ((slot_write_layer_2 && act_column == 4'(c))
                         || (delta_out_write && delta_out_column == 4'(c))),
      .slot_write_b     (slot_write_layer_2 && act_column == 4'(c)),
      .slot_pass        (slot_pass),
      .slot_data_a      (slot_write_layer_2 ? act_value : delta_out),
      .slot_data_b      (act_derivative),
      .product          (products[41*c +: 41]),
      .product_negative (negatives[c])
    );
  end

  // ACTIVATION
  nnp_lane_act #(.COLUMNS(COLUMNS)) u_act (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (chain_load),
    .start_layer    (chain_layer),
    .start_pass     (chain_pass),
    .z              (chain[0]),
    .out_valid      (act_valid),
    .out_layer      (act_layer),
    .out_column     (act_column),
    .out_pass       (act_pass),
    .out_neuron     (act_neuron),
    .out_value      (act_value),
    .out_derivative (act_derivative),
    .busy           (act_busy)
  );

  // ADDER TREE
  logic signed [47:0] total;

  nnp_lane_tree #(.COLUMNS(COLUMNS)) u_tree (
    .clk              (clk),
    .products         (products),
    .negatives        (negatives),
    .accumulate       (tree_accumulate),
    .accumulate_first (tree_first),
    .total            (total)
  );

  // REVERSE RESULTS
  logic        energy_write;
  logic [31:0] energy;
  logic        gradient_write;
  logic [5:0]  gradient_index;
  logic [15:0] gradient;
  logic        reduce_busy;

  nnp_lane_reduce u_reduce (
    .clk            (clk),
    .rst_n          (reset_n),
    .valid          (reduce_valid),
    .destination    (reduce_destination),
    .index          (reduce_index),
    .column         (reduce_column),
    .pass           (reduce_pass),
    .total          (total),
    .energy_write   (energy_write),
    .energy         (energy),
    .read_enable    (fp1_read),
    .read_index     (fp1_index),
    .read_data      (store_data[31:16]),
    .gradient_write (gradient_write),
    .gradient_index (gradient_index),
    .gradient       (gradient),
    .delta_write    (delta_out_write),
    .delta_column   (delta_out_column),
    .delta_pass     (delta_out_pass),
    .delta          (delta_out),
    .busy           (reduce_busy)
  );

  assign units_busy = act_busy | reduce_busy;

  // GRADIENT OUTPUT
  nnp_lane_grad u_grad (
    .clk            (clk),
    .rst_n          (reset_n),
    .gradient_write (gradient_write),
    .gradient_index (gradient_index),
    .gradient       (gradient),
    .energy_write   (energy_write),
    .energy         (energy),
    .credit         (grad_ready_q),
    .free           (grad_free),
    .grad_valid     (grad_valid),
    .grad_data      (grad_data),
    .grad_last      (grad_last)
  );

  // CHECKS
  // A random start state can hold a registered reset low for up to four cycles, which
  // resets this module but not its neighbours, so the checks arm only after a reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  property no_write_in_atom;
    @(posedge clk) disable iff (!reset_n || !checks_armed) wt_wr_valid_q |-> !word_valid;
  endproperty
  assert property (no_write_in_atom);

  property one_descriptor_credit;
    @(posedge clk) disable iff (!reset_n || !checks_armed) desc_valid_q |-> !desc_full;
  endproperty
  assert property (one_descriptor_credit);

endmodule
