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

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_rc2 <= '0;
      inv_rca2 <= '0;
      rad_eta <= '0;
      rad_rs <= '0;
      ang_eta <= '0;
    end else if (par_wr_valid) begin
      if (par_addr == ADDR_INV_RC2) begin
        inv_rc2 <= par_wr_data[15:0];
      end
      if (par_addr == ADDR_INV_RCA2) begin
        inv_rca2 <= par_wr_data[19:0];
      end
      for (int k = 0; k < 12; k++) begin
        if (par_addr == 6'(RAD_BASE + k)) begin
          rad_eta[16*k +: 16] <= par_wr_data[15:0];
          rad_rs[16*k +: 16] <= par_wr_data[31:16];
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (par_addr == 6'(ANG_BASE + a)) begin
          ang_eta[16*a +: 16] <= par_wr_data[15:0];
        end
      end
    end
  end

  // READ BACK
  logic [5:0]  read_addr;
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (read_addr == ADDR_INV_RC2) begin
      read_word = {16'd0, inv_rc2};
    end
    if (read_addr == ADDR_INV_RCA2) begin
      read_word = {12'd0, inv_rca2};
    end
    for (int k = 0; k < 12; k++) begin
      if (read_addr == 6'(RAD_BASE + k)) begin
        read_word = {rad_rs[16*k +: 16], rad_eta[16*k +: 16]};
      end
    end
    for (int a = 0; a < 2; a++) begin
      if (read_addr == 6'(ANG_BASE + a)) begin
        read_word = {16'd0, ang_eta[16*a +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= '0;
      par_rd_data <= '0;
    end else begin
      read_addr <= par_addr;
      par_rd_data <= read_word;
    end
  end

endmodule
