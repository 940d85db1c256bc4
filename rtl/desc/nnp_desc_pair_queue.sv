// Two-entry output queue of the pair stage.
module nnp_desc_pair_queue #(
  parameter int WIDTH = 8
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

  logic [WIDTH-1:0] entry [2];
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;

  logic pop;

  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 2'd2 || pop);

  assign out_valid = (count != 2'd0);
  assign out_data = entry[read_pointer];
  assign full = (count == 2'd2);
  assign empty = (count == 2'd0);

endmodule
