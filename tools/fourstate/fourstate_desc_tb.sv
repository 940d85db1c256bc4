// Four-state reset check of the descriptor partition standing alone.
module fourstate_desc_tb #(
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
  logic          atom_valid = 1'b0;
  logic          atom_first = 1'b0;
  logic [255:0]  atom_data = '0;
  logic          atom_ready;
  logic          force_valid;
  logic          force_first;
  logic [127:0]  force_data;
  logic          force_ready = 1'b0;
  logic          par_wr_valid = 1'b0;
  logic [5:0]    par_addr = '0;
  logic [31:0]   par_wr_data = '0;
  logic [31:0]   par_rd_data;
  logic          idle;
  logic          desc0_valid;
  logic [1023:0] desc0_data;
  logic [1:0]    desc0_element;
  logic          desc0_ready = 1'b0;
  logic          grad0_valid = 1'b0;
  logic [255:0]  grad0_data = '0;
  logic          grad0_last = 1'b0;
  logic          grad0_ready;
  logic          desc1_valid;
  logic [1023:0] desc1_data;
  logic [1:0]    desc1_element;
  logic          desc1_ready = 1'b0;
  logic          grad1_valid = 1'b0;
  logic [255:0]  grad1_data = '0;
  logic          grad1_last = 1'b0;
  logic          grad1_ready;
  logic          desc2_valid;
  logic [1023:0] desc2_data;
  logic [1:0]    desc2_element;
  logic          desc2_ready = 1'b0;
  logic          grad2_valid = 1'b0;
  logic [255:0]  grad2_data = '0;
  logic          grad2_last = 1'b0;
  logic          grad2_ready;
  logic          desc3_valid;
  logic [1023:0] desc3_data;
  logic [1:0]    desc3_element;
  logic          desc3_ready = 1'b0;
  logic          grad3_valid = 1'b0;
  logic [255:0]  grad3_data = '0;
  logic          grad3_last = 1'b0;
  logic          grad3_ready;

  nnp_desc dut (.*);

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
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[32 * i +: 32] = $urandom();
    end
    return beat;
  endfunction

  always @(negedge clk) begin
    scan_in <= 8'($urandom());
    atom_first <= 1'($urandom());
    atom_data <= random_beat();
    par_addr <= 6'($urandom());
    par_wr_data <= $urandom();
    grad0_data <= random_beat();
    grad1_data <= random_beat();
    grad2_data <= random_beat();
    grad3_data <= random_beat();
    grad0_last <= 1'($urandom());
    grad1_last <= 1'($urandom());
    grad2_last <= 1'($urandom());
    grad3_last <= 1'($urandom());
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
        $display("fourstate: nnp_desc %s is %s in cycle %0d", name, value, cycle);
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
    `EXPECT_KNOWN(idle)
    `EXPECT_KNOWN(desc0_valid)
    `EXPECT_KNOWN(desc1_valid)
    `EXPECT_KNOWN(desc2_valid)
    `EXPECT_KNOWN(desc3_valid)
    `EXPECT_KNOWN(grad0_ready)
    `EXPECT_KNOWN(grad1_ready)
    `EXPECT_KNOWN(grad2_ready)
    `EXPECT_KNOWN(grad3_ready)
  end

  // SUMMARY
  initial begin
    repeat (RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #1;
    foreach (unknown_cycles[name]) begin
      $display("fourstate: nnp_desc %s unknown in %0d cycles, last in cycle %0d",
               name, unknown_cycles[name], last_unknown[name]);
    end
    $display("fourstate: nnp_desc %0d unknown samples in cycles %0d to %0d, %s",
             unknown, SETTLE_CYCLES, cycle,
             known_from > cycle ? "some control outputs never known"
                                : $sformatf("all control outputs known from cycle %0d", known_from));
    if (unknown != 0) begin
      $error("nnp_desc has unknown control outputs after reset");
    end
    $finish;
  end

endmodule
