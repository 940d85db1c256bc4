// Small first-in first-out buffer held in flops, head at a fixed place.
module nnp_desc_scatter_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int FW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] store [DEPTH];
  logic [FW-1:0]    fill;

  assign empty = (fill == '0);
  assign full = (fill == FW'(DEPTH));
  assign head = store[0];

  // FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + FW'(push) - FW'(pop);
    end
  end

  // STORAGE
  // Entries move one place toward the head on every pop, so the head needs no read multiplexer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (push && (fill == FW'(i + 1))) begin
          store[i] <= push_data;
        end else if (i < DEPTH - 1) begin
          store[i] <= store[(i < DEPTH - 1) ? i + 1 : i];
        end
      end else if (push && (fill == FW'(i))) begin
        store[i] <= push_data;
      end
    end
  end

  // CHECKS
  // A random start state can hold a registered reset low for up to four cycles, which
  // resets this module but not its neighbours, so the checks arm only after a reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && full && !pop));
      assert (!(pop && empty));
    end
  end

endmodule
