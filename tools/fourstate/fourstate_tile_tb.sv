// Four-state reset check of the whole tile.
module fourstate_tile_tb #(
  parameter int RESET_CYCLES = 16,
  parameter int AXI_RESET_CYCLES = 19,
  parameter int RUN_CYCLES = 400,
  parameter int SETTLE_CYCLES = 8,      // edges in reset before the outputs are checked
  parameter int MCAST_CYCLES = 2        // edges of known multicast input before mcast_out_valid is checked
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 339;

`define EXPECT_KNOWN(signal) \
  if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

  // DUT PORTS
  logic         clk = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         atom_valid = 1'b0;
  logic         atom_ready;
  logic         atom_first = 1'b0;
  logic [255:0] atom_data = '0;
  logic         force_valid;
  logic         force_ready = 1'b0;
  logic         force_first;
  logic [127:0] force_data;
  logic         mcast_in_valid = 1'b0;
  logic [511:0] mcast_in_data = '0;
  logic         mcast_out_valid;
  logic [511:0] mcast_out_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [19:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [19:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  nnp_tile dut (.*);

  // CLOCKS AND RESETS
  int cycle = 0;

  always #HALF_PERIOD clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    axi_clk_en <= ~axi_clk_en;
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (cycle == AXI_RESET_CYCLES) begin
      axi_rst_n <= 1'b1;
    end
  end

  // IDLE TRAFFIC
  always @(negedge clk) begin
    scan_in <= 8'($urandom());
    atom_first <= 1'($urandom());
    force_ready <= 1'($urandom());
    s_axi_awaddr <= 20'($urandom());
    s_axi_wdata <= $urandom();
    s_axi_wstrb <= 4'($urandom());
    s_axi_bready <= 1'($urandom());
    s_axi_araddr <= 20'($urandom());
    s_axi_rready <= 1'($urandom());
    for (int i = 0; i < 8; i++) begin
      atom_data[32 * i +: 32] <= $urandom();
    end
    for (int i = 0; i < 16; i++) begin
      mcast_in_data[32 * i +: 32] <= $urandom();
    end
  end

  // CONTROL OUTPUTS
  int unknown = 0;
  int known_from = 0;
  int mcast_known = 0;                  // edges since mcast_in_valid became known
  int unknown_cycles[string];           // checked cycles in which each output was unknown
  int last_unknown[string];

  always @(posedge clk) begin
    mcast_known <= $isunknown(mcast_in_valid) ? 0 : mcast_known + 1;
  end

  function automatic void report_unknown(string name, string value);
    known_from = cycle + 1;
    if (cycle >= SETTLE_CYCLES) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("fourstate: nnp_tile %s is %s in cycle %0d", name, value, cycle);
      end
      unknown++;
      unknown_cycles[name]++;
      last_unknown[name] = cycle;
    end
  endfunction

  always @(negedge clk) begin
    `EXPECT_KNOWN(atom_ready)
    `EXPECT_KNOWN(force_valid)
    `EXPECT_KNOWN(force_first)
    `EXPECT_KNOWN(s_axi_awready)
    `EXPECT_KNOWN(s_axi_wready)
    `EXPECT_KNOWN(s_axi_arready)
    `EXPECT_KNOWN(s_axi_bvalid)
    `EXPECT_KNOWN(s_axi_rvalid)
    `EXPECT_KNOWN(s_axi_bresp)
    `EXPECT_KNOWN(s_axi_rresp)
    if (mcast_known >= MCAST_CYCLES) begin
      `EXPECT_KNOWN(mcast_out_valid)
    end
  end

  // SUMMARY
  initial begin
    repeat (AXI_RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    foreach (unknown_cycles[name]) begin
      $display("fourstate: nnp_tile %s unknown in %0d cycles, last in cycle %0d",
               name, unknown_cycles[name], last_unknown[name]);
    end
    $display("fourstate: nnp_tile %0d unknown samples in cycles %0d to %0d, %s",
             unknown, SETTLE_CYCLES, cycle,
             known_from > cycle ? "some control outputs never known"
                                : $sformatf("all control outputs known from cycle %0d", known_from));
    if (unknown != 0) begin
      $error("nnp_tile has unknown control outputs after reset");
    end
    $finish;
  end

endmodule
