// Output register of the pair stage, one or two words deep.
module nnp_desc_pair_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1             // 1 or 2
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,

  output logic             full,
  output logic             empty
);

  logic pop;

  assign pop = out_valid && out_ready;

  if (DEPTH == 2) begin : g_two
    // SECOND WORD
    // A word that is pushed while the output register waits stands behind it, so the output
    // can wait up to a whole push interval without holding the stage.
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid   <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        out_valid   <= spare_valid || push || (out_valid && !pop);
        spare_valid <= push ? (out_valid && (spare_valid || !pop)) : (spare_valid && !pop);
      end
    end

    always_ff @(posedge clk) begin
      if (pop || !out_valid) begin
        out_data <= spare_valid ? spare_data : push_data;
      end
      if (push) begin
        spare_data <= push_data;
      end
    end

    assign full = spare_valid;
  end else begin : g_one
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (push) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        out_data <= push_data;
      end
    end

    assign full = out_valid;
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

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push |-> !full);

  assign empty = !out_valid;

endmodule
