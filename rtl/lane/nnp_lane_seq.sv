// Sequencer: issues one weight word a cycle and steers every unit behind it.
module nnp_lane_seq #(
  parameter int COLUMNS        = 16,
  parameter int WEIGHT_LATENCY = 4,
  parameter int TREE_LEVELS    = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       desc_full,
  input  logic [1:0] desc_element,
  input  logic       units_busy,
  input  logic       grad_free,
  // weight read
  output logic       word_valid,
  output logic [9:0] word,
  output logic [1:0] word_element,
  // activation store read of h1
  output logic       h1_read,
  output logic [5:0] h1_index,
  // broadcast operand
  output logic [1:0] broadcast_source,   // 0 zero, 1 descriptor, 2 h1, 3 one
  output logic [5:0] broadcast_index,
  output logic       desc_release,
  // column operands
  output logic [1:0] operand_select,
  output logic       operand_first_only,
  output logic [2:0] operand_pass,
  output logic       delta_write,
  output logic [2:0] delta_pass,
  output logic       accumulate,
  output logic       accumulate_first,
  output logic       chain_load,
  output logic       chain_layer,
  output logic [2:0] chain_pass,
  // adder tree and reverse results
  output logic       tree_accumulate,
  output logic       tree_first,
  output logic       reduce_valid,
  output logic [1:0] reduce_destination,
  output logic [5:0] reduce_index,
  output logic [3:0] reduce_column,
  output logic [2:0] reduce_pass
);

  localparam int PASSES = 48 / COLUMNS;

  // Logical word groups of the weight packing
  localparam int L2_BASE = 64 * PASSES;
  localparam int L3_BASE = 112 * PASSES;
  localparam int B1_BASE = 113 * PASSES;
  localparam int B2_BASE = 114 * PASSES;
  localparam int B3_WORD = 115 * PASSES;

  // Stage of each use, in cycles after the command register. The columns
  // and the activation unit take their controls a cycle early and register
  // them.
  localparam int S_READ      = WEIGHT_LATENCY - 3;
  localparam int S_BROADCAST = WEIGHT_LATENCY - 2;
  localparam int S_OPERAND   = WEIGHT_LATENCY - 1;
  localparam int S_DELTA     = WEIGHT_LATENCY + 1;
  localparam int S_ACCUMULATE = WEIGHT_LATENCY + 2;
  localparam int S_CHAIN     = WEIGHT_LATENCY + 3;
  localparam int S_TREE      = WEIGHT_LATENCY + 2 + TREE_LEVELS;
  localparam int S_REDUCE    = WEIGHT_LATENCY + 3 + TREE_LEVELS;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_DESC = 2'd1;
  localparam logic [1:0] SOURCE_H1   = 2'd2;
  localparam logic [1:0] SOURCE_ONE  = 2'd3;

  localparam logic [1:0] SELECT_BROADCAST = 2'd0;
  localparam logic [1:0] SELECT_SLOT_A    = 2'd1;
  localparam logic [1:0] SELECT_SLOT_B    = 2'd2;

  localparam logic [1:0] TO_ENERGY   = 2'd0;
  localparam logic [1:0] TO_DELTA    = 2'd1;
  localparam logic [1:0] TO_GRADIENT = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    FORWARD_1,
    FORWARD_2,
    DRAIN_2,
    DELTA_2,
    ENERGY,
    REVERSE_2,
    DRAIN_1,
    REVERSE_1
  } state_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] word;
    logic [1:0] element;
    logic [1:0] source;
    logic [1:0] select;
    logic       first_only;
    logic [2:0] pass;
    logic [5:0] index;
    logic       accumulate;
    logic       tree;
    logic       first;
    logic       last;
    logic       layer;
    logic       delta;
    logic [1:0] destination;
    logic [3:0] column;
    logic [2:0] column_pass;
    logic       release_desc;
  } command_t;

  // COUNTERS
  state_t     state;
  state_t     state_next;
  logic [2:0] pass;
  logic [5:0] index;
  logic       bias;
  logic [3:0] column;        // index mod COLUMNS
  logic [2:0] column_pass;   // index div COLUMNS
  logic [1:0] element;
  logic       start;
  logic       pipe_busy;
  command_t   issue;
  command_t   pipe [S_REDUCE+1];

  logic pass_last;
  assign pass_last = (pass == 3'(PASSES - 1));

  // ISSUE
  always_comb begin
    issue = '0;
    issue.element = element;
    issue.pass = pass;
    issue.index = index;
    issue.column = column;
    issue.column_pass = column_pass;
    state_next = state;
    start = 1'b0;
    case (state)
      IDLE: begin
        start = desc_full;
      end
      FORWARD_1: begin
        issue.valid = 1'b1;
        issue.select = SELECT_BROADCAST;
        issue.accumulate = 1'b1;
        if (bias) begin
          issue.word = 10'(B1_BASE) + 10'(pass);
          issue.source = SOURCE_ONE;
          issue.first = 1'b1;
        end else begin
          issue.word = {pass, 6'd0} + 10'(index);
          issue.source = SOURCE_DESC;
          issue.last = (index == 6'd63);
          issue.release_desc = (index == 6'd63) && pass_last;
          if (index == 6'd63 && pass_last) begin
            state_next = FORWARD_2;
          end
        end
      end
      FORWARD_2: begin
        issue.valid = 1'b1;
        issue.select = SELECT_BROADCAST;
        issue.accumulate = 1'b1;
        issue.layer = 1'b1;
        if (bias) begin
          issue.word = 10'(B2_BASE) + 10'(pass);
          issue.source = SOURCE_ONE;
          issue.first = 1'b1;
        end else begin
          issue.word = 10'(L2_BASE) + 10'(pass) * 10'd48 + 10'(index);
          issue.source = SOURCE_H1;
          issue.last = (index == 6'd47);
          if (index == 6'd47 && pass_last) begin
            state_next = DRAIN_2;
          end
        end
      end
      DRAIN_2: begin
        if (!pipe_busy && !units_busy && grad_free) begin
          state_next = DELTA_2;
        end
      end
      DELTA_2: begin
        issue.valid = 1'b1;
        issue.word = 10'(L3_BASE) + 10'(pass);
        issue.select = SELECT_SLOT_B;
        issue.delta = 1'b1;
        if (pass_last) begin
          state_next = ENERGY;
        end
      end
      ENERGY: begin
        issue.valid = 1'b1;
        issue.tree = 1'b1;
        issue.destination = TO_ENERGY;
        if (bias) begin
          issue.word = 10'(B3_WORD);
          issue.source = SOURCE_ONE;
          issue.select = SELECT_BROADCAST;
          issue.first_only = 1'b1;
          issue.first = 1'b1;
        end else begin
          issue.word = 10'(L3_BASE) + 10'(pass);
          issue.select = SELECT_SLOT_A;
          issue.last = pass_last;
          if (pass_last) begin
            state_next = REVERSE_2;
          end
        end
      end
      REVERSE_2: begin
        issue.valid = 1'b1;
        issue.word = 10'(L2_BASE) + 10'(pass) * 10'd48 + 10'(index);
        issue.select = SELECT_SLOT_B;
        issue.tree = 1'b1;
        issue.first = (pass == 3'd0);
        issue.last = pass_last;
        issue.destination = TO_DELTA;
        if (index == 6'd47 && pass_last) begin
          state_next = DRAIN_1;
        end
      end
      DRAIN_1: begin
        if (!pipe_busy && !units_busy) begin
          state_next = REVERSE_1;
        end
      end
      REVERSE_1: begin
        issue.valid = 1'b1;
        issue.word = {pass, 6'd0} + 10'(index);
        issue.select = SELECT_SLOT_A;
        issue.tree = 1'b1;
        issue.first = (pass == 3'd0);
        issue.last = pass_last;
        issue.destination = TO_GRADIENT;
        if (index == 6'd63 && pass_last) begin
          state_next = IDLE;
          start = desc_full;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (start) begin
      state_next = FORWARD_1;
    end
  end

  // STATE
  // The forward layers run the bias word first in every pass, and the reverse
  // layers run all passes of one input before the next input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
      index <= '0;
      bias <= 1'b1;
      column <= '0;
      column_pass <= '0;
      element <= '0;
    end else begin
      state <= state_next;
      if (start) begin
        element <= desc_element;
      end
      if (state_next != state) begin
        pass <= '0;
        index <= '0;
        bias <= 1'b1;
        column <= '0;
        column_pass <= '0;
      end else begin
        case (state)
          FORWARD_1,
          FORWARD_2: begin
            if (bias) begin
              bias <= 1'b0;
            end else if (issue.last) begin
              bias <= 1'b1;
              index <= '0;
              pass <= pass + 3'd1;
            end else begin
              index <= index + 6'd1;
            end
          end
          DELTA_2: begin
            pass <= pass + 3'd1;
          end
          ENERGY: begin
            if (bias) begin
              bias <= 1'b0;
            end else begin
              pass <= pass + 3'd1;
            end
          end
          REVERSE_2,
          REVERSE_1: begin
            if (pass_last) begin
              pass <= '0;
              index <= index + 6'd1;
              if (column == 4'(COLUMNS - 1)) begin
                column <= '0;
                column_pass <= column_pass + 3'd1;
              end else begin
                column <= column + 4'd1;
              end
            end else begin
              pass <= pass + 3'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // COMMAND PIPELINE
  always_ff @(posedge clk) begin
    pipe[0] <= issue;
    for (int k = 1; k <= S_REDUCE; k++) begin
      pipe[k] <= pipe[k-1];
    end
    if (!rst_n) begin
      for (int k = 0; k <= S_REDUCE; k++) begin
        pipe[k].valid <= 1'b0;
      end
    end
  end

  always_comb begin
    pipe_busy = 1'b0;
    for (int k = 0; k <= S_REDUCE; k++) begin
      pipe_busy = pipe_busy | pipe[k].valid;
    end
  end

  // STAGE OUTPUTS
  assign word_valid = pipe[0].valid;
  assign word = pipe[0].word;
  assign word_element = pipe[0].element;

  assign h1_read = pipe[S_READ].valid && pipe[S_READ].source == SOURCE_H1;
  assign h1_index = pipe[S_READ].index;

  assign broadcast_source = pipe[S_BROADCAST].valid ? pipe[S_BROADCAST].source : SOURCE_ZERO;
  assign broadcast_index = pipe[S_BROADCAST].index;
  assign desc_release = pipe[S_BROADCAST].valid && pipe[S_BROADCAST].release_desc;

  assign operand_select = pipe[S_OPERAND-1].select;
  assign operand_first_only = pipe[S_OPERAND-1].first_only;
  assign operand_pass = pipe[S_OPERAND-1].pass;

  assign delta_write = pipe[S_DELTA-1].valid && pipe[S_DELTA-1].delta;
  assign delta_pass = pipe[S_DELTA-1].pass;

  assign accumulate = pipe[S_ACCUMULATE-1].valid && pipe[S_ACCUMULATE-1].accumulate;
  assign accumulate_first = pipe[S_ACCUMULATE-1].valid && pipe[S_ACCUMULATE-1].accumulate
                            && pipe[S_ACCUMULATE-1].first;

  assign chain_load = pipe[S_CHAIN-1].valid && pipe[S_CHAIN-1].accumulate && pipe[S_CHAIN-1].last;
  assign chain_layer = pipe[S_CHAIN-1].layer;
  assign chain_pass = pipe[S_CHAIN-1].pass;

  assign tree_accumulate = pipe[S_TREE].valid && pipe[S_TREE].tree;
  assign tree_first = pipe[S_TREE].valid && pipe[S_TREE].tree && pipe[S_TREE].first;

  assign reduce_valid = pipe[S_REDUCE].valid && pipe[S_REDUCE].tree && pipe[S_REDUCE].last;
  assign reduce_destination = pipe[S_REDUCE].destination;
  assign reduce_index = pipe[S_REDUCE].index;
  assign reduce_column = pipe[S_REDUCE].column;
  assign reduce_pass = pipe[S_REDUCE].column_pass;

endmodule
