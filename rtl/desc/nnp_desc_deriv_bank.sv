// One SRAM of the derivative buffer with a register on each input and on its read data.
module nnp_desc_deriv_bank (
  input  logic         clk,
  input  logic         rst_n,

  // ACCESS, ONE CYCLE AHEAD OF THE MACRO
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,

  // READ DATA, THREE CYCLES AFTER THE ACCESS
  output logic [255:0] rdata
);

  // INPUT REGISTERS
  // They stand beside the macro, so the wire from the triplet stage ends on a flop and only a short hop
  // reaches the macro pins, which are clocked ahead of the flops.
  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  logic [255:0] ram_rdata;

  nnp_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (ram_rdata)
  );

  // READ REGISTER
  logic [255:0] rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= ram_rdata;
  end

  assign rdata = rdata_q;

endmodule
