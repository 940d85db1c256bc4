// Symmetry-function parameter registers of the descriptor partition.
module nnp_desc_params (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         par_wr_valid,
  input  logic [5:0]   par_addr,
  input  logic [31:0]  par_wr_data,
  output logic [31:0]  par_rd_data,

  output logic [15:0]  inv_rc2,
  output logic [19:0]  inv_rca2,
  output logic [191:0] rad_eta,  // RAD_ETA[k] at [16k+15:16k]
  output logic [191:0] rad_rs,   // RAD_RS[k] at [16k+15:16k]
  output logic [31:0]  ang_eta   // ANG_ETA[a] at [16a+15:16a]
);

  localparam logic [5:0] ADDR_INV_RC2 = 6'd0;
  localparam logic [5:0] ADDR_INV_RCA2 = 6'd1;
  localparam int RAD_BASE = 16;
  localparam int ANG_BASE = 32;

  // PORT REGISTERS
  // A write is registered at the pins and lands a cycle later, since the registers it loads stand
  // beside the pair stage across the die. The address register serves the write and the read, and
  // a read of the address being written returns the write's data.
  logic        write_valid;
  logic [31:0] write_data;
  logic [5:0]  port_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      port_addr <= '0;
    end else begin
      write_valid <= par_wr_valid;
      port_addr <= par_addr;
    end
    write_data <= par_wr_data;
  end

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_rc2 <= '0;
      inv_rca2 <= '0;
      rad_eta <= '0;
      rad_rs <= '0;
      ang_eta <= '0;
    end else if (write_valid) begin
      if (port_addr == ADDR_INV_RC2) begin
        inv_rc2 <= write_data[15:0];
      end
      if (port_addr == ADDR_INV_RCA2) begin
        inv_rca2 <= write_data[19:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (port_addr == 6'(RAD_BASE + k)) begin
          rad_eta[16*k +: 16] <= write_data[15:0];
          rad_rs[16*k +: 16] <= write_data[31:16];
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (port_addr == 6'(ANG_BASE + a)) begin
          ang_eta[16*a +: 16] <= write_data[15:0];
        end
      end
    end
  end

  // READ BACK
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (port_addr == ADDR_INV_RC2) begin
      read_word = {16'd0, write_valid ? write_data[15:0] : inv_rc2};
    end
    if (port_addr == ADDR_INV_RCA2) begin
      read_word = {12'd0, write_valid ? write_data[19:0] : inv_rca2};
    end
    for (int k = 0; k < 12; k++) begin
      if (port_addr == 6'(RAD_BASE + k)) begin
        read_word = write_valid ? write_data : {rad_rs[16*k +: 16], rad_eta[16*k +: 16]};
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (port_addr == 6'(ANG_BASE + a)) begin
        read_word = {16'd0, write_valid ? write_data[15:0] : ang_eta[16*a +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      par_rd_data <= '0;
    end else begin
      par_rd_data <= read_word;
    end
  end

endmodule
