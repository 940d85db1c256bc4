// Unit testbench of the network lane against vectors from lane_model.py.
module nnp_lane_tb;

  parameter int COLUMNS = 16;
  parameter int MAX_WRITES = 4096;
  parameter int MAX_ATOMS = 256;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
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
  logic [7:0]    scan_out;

  always #1 clk = ~clk;

  nnp_lane #(.LANE_COLUMNS(COLUMNS)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .desc_element (desc_element),
    .desc_ready   (desc_ready),
    .grad_valid   (grad_valid),
    .grad_data    (grad_data),
    .grad_last    (grad_last),
    .grad_ready   (grad_ready),
    .wt_wr_valid  (wt_wr_valid),
    .wt_wr_addr   (wt_wr_addr),
    .wt_wr_data   (wt_wr_data)
  );

  // VECTORS
  logic [139:0]  weight_writes [MAX_WRITES];
  logic [1027:0] atoms [MAX_ATOMS];
  logic [255:0]  expected [5*MAX_ATOMS];
  int            write_count;
  int            atom_count;
  int            stall_percent;
  string         folder;

  // CLOCK COUNT
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESCRIPTOR SENDER
  // One credit, returned by a desc_ready pulse that the sender registers.
  int   sent = 0;
  int   desc_credits = 1;
  logic desc_ready_q = 1'b0;
  logic sending = 1'b0;

  always @(posedge clk) begin
    desc_ready_q <= desc_ready;
    desc_valid <= 1'b0;
    if (sending && sent < atom_count && (desc_credits + int'(desc_ready_q)) > 0) begin
      desc_valid <= 1'b1;
      desc_data <= atoms[sent][1023:0];
      desc_element <= atoms[sent][1025:1024];
      sent <= sent + 1;
      desc_credits <= desc_credits + int'(desc_ready_q) - 1;
    end else begin
      desc_credits <= desc_credits + int'(desc_ready_q);
    end
  end

  // GRADIENT RECEIVER
  // Two-beat buffer, drained at random when stalls are asked for.
  int     received = 0;
  int     failed = 0;
  int     held = 0;
  bit     atom_failed [MAX_ATOMS];
  longint last_times [MAX_ATOMS];

  always @(posedge clk) begin
    automatic int after_receive = held;
    automatic bit drain;
    grad_ready <= 1'b0;
    if (grad_valid) begin
      if (grad_data !== expected[received] || grad_last !== (received % 5 == 4)) begin
        atom_failed[received / 5] = 1'b1;
        $display("MISMATCH atom %0d beat %0d", received / 5, received % 5);
        $display("  got      %h last %b", grad_data, grad_last);
        $display("  expected %h", expected[received]);
      end
      if (grad_last) begin
        last_times[received / 5] = cycle;
      end
      received <= received + 1;
      after_receive = held + 1;
      if (after_receive > 2) begin
        $display("OVERFLOW of the gradient buffer at beat %0d", received);
        atom_failed[received / 5] = 1'b1;
      end
    end
    drain = after_receive > 0 && ($urandom_range(99) >= stall_percent);
    if (drain) begin
      grad_ready <= 1'b1;
    end
    held <= after_receive - int'(drain);
  end

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    if (!$value$plusargs("writes=%d", write_count) || !$value$plusargs("atoms=%d", atom_count)) begin
      $fatal(1, "no +writes=N +atoms=N given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    $readmemh({folder, "/weights.mem"}, weight_writes);
    $readmemh({folder, "/atoms.mem"}, atoms);
    $readmemh({folder, "/expect.mem"}, expected);

    // Stimulus from this block changes on the falling edge
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int k = 0; k < write_count; k++) begin
      wt_wr_valid = 1'b1;
      wt_wr_addr = weight_writes[k][139:128];
      wt_wr_data = weight_writes[k][127:0];
      @(negedge clk);
    end
    wt_wr_valid = 1'b0;
    repeat (3) @(negedge clk);

    sending = 1'b1;
    fork
      wait (received == 5 * atom_count);
      begin
        repeat (5000 * (atom_count + 2)) @(posedge clk);
        $display("TIMEOUT after %0d of %0d beats", received, 5 * atom_count);
      end
    join_any
    repeat (10) @(posedge clk);

    for (int a = 0; a < atom_count; a++) begin
      if (atom_failed[a] || received < 5 * (a + 1)) begin
        failed++;
      end
    end

    if (atom_count >= 3) begin
      $display("FIGURE cycles_per_atom %0.1f",
               real'(last_times[atom_count - 1] - last_times[1]) / real'(atom_count - 2));
    end
    $display("FIGURE lane_columns %0d", COLUMNS);
    $display("%0d passed, %0d failed", atom_count - failed, failed);
    if (failed != 0) begin
      $fatal(1, "lane testbench failed");
    end
    $finish;
  end

endmodule
