// Unit testbench of the derivative side against the triplet-stage reference.
`timescale 1ns / 1ps
module deriv_tb;

  localparam int MAX_ATOMS = 64;
  localparam int MAX_TERMS = 2048;
  localparam int MAX_RADIAL = 2048;
  localparam int MAX_ROWS = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // DUT PORTS
  logic         pair_slot_ready;
  logic         pair_begin = 1'b0;
  logic [2:0]   pair_slot;
  logic         rad_valid = 1'b0;
  logic [4:0]   rad_record = '0;
  logic [255:0] rad_data = '0;
  logic         rad_ready;
  logic         ang_valid = 1'b0;
  logic [4:0]   ang_index = '0;
  logic [127:0] ang_data = '0;
  logic         ang_ready;
  logic         pair_end = 1'b0;
  logic [4:0]   pair_ang_count = '0;
  logic         tri_valid;
  logic [399:0] tri_sums;
  logic [2:0]   tri_slot;
  logic         tri_ready = 1'b0;
  logic         sc_req_valid = 1'b0;
  logic [2:0]   sc_req_slot = '0;
  logic         sc_req_angular = 1'b0;
  logic [4:0]   sc_req_index = '0;
  logic [1:0]   sc_req_word = '0;
  logic         sc_req_ready;
  logic         sc_rsp_valid;
  logic [255:0] sc_rsp_data;
  logic         sc_free = 1'b0;
  logic [2:0]   sc_free_slot = '0;
  logic         idle;

  nnp_desc_deriv dut (.*);

  // REFERENCE DATA
  logic [15:0]  headers [MAX_ATOMS];
  logic [127:0] terms [MAX_TERMS];
  logic [255:0] radial [MAX_RADIAL];
  logic [7:0]   radial_index [MAX_RADIAL];
  logic [255:0] rows [MAX_ROWS];
  logic [399:0] sums [MAX_ATOMS];
  int atom_total;
  int term_offset [MAX_ATOMS];
  int radial_offset [MAX_ATOMS];
  int row_offset [MAX_ATOMS];
  int atom_slot [MAX_ATOMS];

  int checks = 0;
  int failures = 0;
  longint cycle = 0;
  int sums_seen = 0;
  int freed = 0;
  int scatter_wait_max = 0;
  int radial_wait_max = 0;
  longint take_cycle [MAX_ATOMS];
  int takes = 0;

  int scatter_queue [$];
  logic [255:0] response_queue [$];

  function automatic int count_of(int atom);
    return int'(headers[atom][7:0]);
  endfunction

  function automatic int records_of(int atom);
    return int'(headers[atom][15:8]);
  endfunction

  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PAIR STAGE
  task automatic send_radial(int atom);
    for (int r = 0; r < records_of(atom); r++) begin
      automatic int waited = 0;
      repeat ($urandom_range(0, 2)) @(negedge clk);
      rad_valid = 1'b1;
      rad_record = radial_index[radial_offset[atom] + r][4:0];
      rad_data = radial[radial_offset[atom] + r];
      forever begin
        #4;
        if (rad_ready) break;
        waited++;
        @(negedge clk);
      end
      if (waited > radial_wait_max) radial_wait_max = waited;
      @(negedge clk);
      rad_valid = 1'b0;
    end
  endtask

  task automatic send_angular(int atom);
    for (int i = 0; i < count_of(atom); i++) begin
      repeat ($urandom_range(0, 1)) @(negedge clk);
      ang_valid = 1'b1;
      ang_index = 5'(i);
      ang_data = terms[term_offset[atom] + i];
      forever begin
        #4;
        if (ang_ready) break;
        @(negedge clk);
      end
      @(negedge clk);
      ang_valid = 1'b0;
    end
  endtask

  initial begin : pair_driver
    wait (rst_n);
    for (int atom = 0; atom < atom_total; atom++) begin
      @(negedge clk);
      while (!pair_slot_ready) @(negedge clk);
      pair_begin = 1'b1;
      @(negedge clk);
      pair_begin = 1'b0;
      atom_slot[atom] = int'(pair_slot);
      fork
        send_radial(atom);
        send_angular(atom);
      join
      pair_end = 1'b1;
      pair_ang_count = 5'(count_of(atom));
      @(negedge clk);
      pair_end = 1'b0;
    end
  end

  // ANGULAR SUMS
  initial begin : sum_checker
    wait (rst_n);
    forever begin
      @(negedge clk);
      tri_ready = ($urandom_range(0, 9) < 7);
      #4;
      if (tri_valid && tri_ready) begin
        checks++;
        if (tri_sums !== sums[sums_seen]) fail($sformatf("atom %0d angular sums", sums_seen));
        if (int'(tri_slot) != atom_slot[sums_seen]) fail($sformatf("atom %0d slot %0d", sums_seen, tri_slot));
        scatter_queue.push_back(sums_seen);
        sums_seen++;
      end
    end
  end

  // FORCE SCATTER
  initial begin : scatter_driver
    wait (rst_n);
    forever begin
      automatic int atom;
      automatic int requests [$];
      wait (scatter_queue.size() != 0);
      atom = scatter_queue.pop_front();
      if (atom % 5 == 3) begin
        repeat (400) @(negedge clk);
      end
      for (int i = 0; i < 4 * count_of(atom); i++) requests.push_back(i);
      for (int r = 0; r < records_of(atom); r++) requests.push_back(1000 + r);
      requests.shuffle();
      foreach (requests[q]) begin
        automatic int waited = 0;
        @(negedge clk);
        sc_req_valid = 1'b1;
        sc_req_slot = 3'(atom_slot[atom]);
        if (requests[q] >= 1000) begin
          automatic int record = requests[q] - 1000;
          sc_req_angular = 1'b0;
          sc_req_index = 5'(record);
          sc_req_word = 2'($urandom);
          for (int r = 0; r < records_of(atom); r++) begin
            if (int'(radial_index[radial_offset[atom] + r]) == record) begin
              response_queue.push_back(radial[radial_offset[atom] + r]);
            end
          end
        end else begin
          sc_req_angular = 1'b1;
          sc_req_index = 5'(requests[q] / 4);
          sc_req_word = 2'(requests[q] % 4);
          response_queue.push_back(rows[row_offset[atom] + requests[q]]);
        end
        forever begin
          #4;
          if (sc_req_ready) break;
          waited++;
          @(negedge clk);
        end
        if (waited > scatter_wait_max) scatter_wait_max = waited;
      end
      @(negedge clk);
      sc_req_valid = 1'b0;
      wait (response_queue.size() == 0);
      @(negedge clk);
      sc_free = 1'b1;
      sc_free_slot = 3'(atom_slot[atom]);
      @(negedge clk);
      sc_free = 1'b0;
      freed++;
    end
  end

  initial begin : response_checker
    forever begin
      @(negedge clk);
      #4;
      if (sc_rsp_valid) begin
        checks++;
        if (response_queue.size() == 0) begin
          fail("response without request");
        end else begin
          logic [255:0] expected;
          expected = response_queue.pop_front();
          if (sc_rsp_data !== expected) fail($sformatf("scatter data %h expected %h", sc_rsp_data, expected));
        end
      end
    end
  end

  // THROUGHPUT
  initial begin : take_monitor
    forever begin
      @(negedge clk);
      #4;
      if (rst_n && dut.u_triplet.atom_take) begin
        take_cycle[takes] = cycle;
        takes++;
      end
    end
  end

  // FORWARDING COVERAGE
  int forward_add = 0;
  int forward_write = 0;
  int forward_written = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_triplet.stage[9].valid && dut.u_triplet.stage[9].triplet && !dut.u_triplet.stage[9].row_first) begin
      if (dut.u_triplet.match_add) forward_add <= forward_add + 1;
      else if (dut.u_triplet.match_write) forward_write <= forward_write + 1;
      else if (dut.u_triplet.match_written) forward_written <= forward_written + 1;
    end
  end

  // MAIN
  initial begin : main
    string data;
    int file;
    int term_count;
    int radial_count;
    int saturated;
    if (!$value$plusargs("data=%s", data)) data = ".";
    file = $fopen({data, "/counts.txt"}, "r");
    if (file == 0) $fatal(1, "no reference data in %s", data);
    void'($fscanf(file, "%d %d %d %d", atom_total, term_count, radial_count, saturated));
    $fclose(file);
    $readmemh({data, "/headers.mem"}, headers);
    $readmemh({data, "/terms.mem"}, terms);
    $readmemh({data, "/radial.mem"}, radial);
    $readmemh({data, "/radial_index.mem"}, radial_index);
    $readmemh({data, "/rows.mem"}, rows);
    $readmemh({data, "/sums.mem"}, sums);
    term_offset[0] = 0;
    radial_offset[0] = 0;
    row_offset[0] = 0;
    for (int atom = 1; atom < atom_total; atom++) begin
      term_offset[atom] = term_offset[atom-1] + count_of(atom-1);
      radial_offset[atom] = radial_offset[atom-1] + records_of(atom-1);
      row_offset[atom] = row_offset[atom-1] + 4 * count_of(atom-1);
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    fork
      wait (freed == atom_total);
      begin
        repeat (200000) @(negedge clk);
        fail("timeout");
      end
    join_any
    repeat (20) @(negedge clk);
    if (!idle) fail("not idle at the end");

    // A full atom that follows another full atom must not take longer than the budget.
    for (int atom = 0; atom + 1 < takes; atom++) begin
      longint span;
      span = take_cycle[atom+1] - take_cycle[atom];
      $display("FIGURE triplet_cycles atom %0d n %0d cycles %0d", atom, count_of(atom), span);
      if (atom > 0 && count_of(atom) == 20 && count_of(atom-1) == 20 && span > 200) begin
        fail($sformatf("atom %0d took %0d cycles", atom, span));
      end
    end
    $display("FIGURE forwarding add %0d write %0d written %0d", forward_add, forward_write, forward_written);
    if (forward_add == 0 || forward_write == 0 || forward_written == 0) fail("a forwarding path was never used");
    if (takes != atom_total) fail("atom count");
    $display("FIGURE scatter_wait_max %0d radial_wait_max %0d", scatter_wait_max, radial_wait_max);
    $display("deriv: %0d checks, saturated reference values %0d", checks, saturated);
    $display("deriv: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "derivative side mismatches");
    $finish;
  end

endmodule
