// Four-state reset check of one network lane standing alone.
module fourstate_lane_tb #(
  parameter int RESET_CYCLES = 16,
  parameter int RUN_CYCLES = 300,
  parameter int SETTLE_CYCLES = 4       // edges in reset before the outputs are checked
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 339;

`define EXPECT_KNOWN(signal) \
  if ($isunknown(signal)) report_unknown(`"signal`", $sformatf("%b", signal));

  // DUT PORTS
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic          desc_valid = 1'b0;
  logic [1023:0] desc_data = '0;
  logic [1:0]    desc_element = '0;
  logic          desc_ready;
  logic          grad_valid;
  logic [255:0]  grad_data;
  logic          grad_last;
  logic          grad_ready = 1'b0;
  logic          wt_wr_valid = 1'b0;
  logic [11:0]   wt_wr_addr = '0;
  logic [127:0]  wt_wr_data = '0;

  nnp_lane dut (.*);

  // CLOCK AND RESET
  int cycle = 0;

  always #HALF_PERIOD clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
  end

  // IDLE TRAFFIC
  // Valids and credit returns stay low. A credit returned for a beat never sent
  // would break the credit protocol rather than test the reset.
  always @(negedge clk) begin
    scan_in <= 8'($urandom());
    desc_element <= 2'($urandom());
    wt_wr_addr <= 12'($urandom());
    for (int i = 0; i < 32; i++) begin
      desc_data[32 * i +: 32] <= $urandom();
    end
    for (int i = 0; i < 4; i++) begin
      wt_wr_data[32 * i +: 32] <= $urandom();
    end
  end

  // CONTROL OUTPUTS
  int unknown = 0;
  int known_from = 0;
  int unknown_cycles[string];           // checked cycles in which each output was unknown
  int last_unknown[string];

  function automatic void report_unknown(string name, string value);
    known_from = cycle + 1;
    if (cycle >= SETTLE_CYCLES) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        $display("fourstate: nnp_lane %s is %s in cycle %0d", name, value, cycle);
      end
      unknown++;
      unknown_cycles[name]++;
      last_unknown[name] = cycle;
    end
  endfunction

  always @(negedge clk) begin
    `EXPECT_KNOWN(desc_ready)
    `EXPECT_KNOWN(grad_valid)
    `EXPECT_KNOWN(grad_last)
  end

  // SUMMARY
  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    foreach (unknown_cycles[name]) begin
      $display("fourstate: nnp_lane %s unknown in %0d cycles, last in cycle %0d",
               name, unknown_cycles[name], last_unknown[name]);
    end
    $display("fourstate: nnp_lane %0d unknown samples in cycles %0d to %0d, %s",
             unknown, SETTLE_CYCLES, cycle,
             known_from > cycle ? "some control outputs never known"
                                : $sformatf("all control outputs known from cycle %0d", known_from));
    if (unknown != 0) begin
      $error("nnp_lane has unknown control outputs after reset");
    end
    $finish;
  end

endmodule
