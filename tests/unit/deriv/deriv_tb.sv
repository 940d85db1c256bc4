// Unit testbench of the derivative side against the reference model.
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
  logic [431:0] tri_sums;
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
  logic [2:0]   sc_member_slot = '0;
  logic [31:0]  sc_members;
  logic         idle;

  nnp_desc_deriv dut (.*);

  // REFERENCE DATA
  logic [15:0]  headers [MAX_ATOMS];
  logic [127:0] terms [MAX_TERMS];
  logic [255:0] radial [MAX_RADIAL];
  logic [7:0]   radial_index [MAX_RADIAL];
  logic [255:0] rows [MAX_ROWS];
  logic [431:0] sums [MAX_ATOMS];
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
  longint release_cycle [MAX_ATOMS];
  longint sums_cycle [MAX_ATOMS];
  longint end_cycle [MAX_ATOMS];
  int takes = 0;
  int releases = 0;
  int sums_rises = 0;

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

  // The atom numbered alone starts only once the partition is idle, so nothing before it shares its cycles.
  int alone = -1;

  initial begin : pair_driver
    wait (rst_n);
    for (int atom = 0; atom < atom_total; atom++) begin
      @(negedge clk);
      if (atom == alone) begin
        while (!idle) @(negedge clk);
      end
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
      end_cycle[atom] = cycle;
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
        if (tri_sums !== sums[sums_seen]) begin
          fail($sformatf("atom %0d angular sums %h expected %h", sums_seen, tri_sums, sums[sums_seen]));
        end
        if (int'(tri_slot) != atom_slot[sums_seen]) fail($sformatf("atom %0d slot %0d", sums_seen, tri_slot));
        scatter_queue.push_back(sums_seen);
        sums_seen++;
      end
    end
  end

  // FORCE SCATTER
  // Every radial word and every row word of the atom is read once, in random order with random gaps.
  initial begin : scatter_driver
    wait (rst_n);
    forever begin
      automatic int atom;
      automatic int requests [$];
      wait (scatter_queue.size() != 0);
      atom = scatter_queue.pop_front();
      if (atom % 7 == 3) begin
        repeat (300) @(negedge clk);
      end
      // member bits of the atom, as the scatter takes them
      @(negedge clk);
      sc_member_slot = 3'(atom_slot[atom]);
      #4;
      for (int r = 0; r < records_of(atom); r++) begin
        automatic int record = int'(radial_index[radial_offset[atom] + r]);
        checks++;
        if (sc_members[record] !== radial[radial_offset[atom] + r][243]) begin
          fail($sformatf("member bit of record %0d of atom %0d is %b", record, atom, sc_members[record]));
        end
      end
      for (int i = 0; i < 3 * count_of(atom); i++) requests.push_back(i);
      for (int r = 0; r < records_of(atom); r++) requests.push_back(1000 + r);
      requests.shuffle();
      foreach (requests[q]) begin
        automatic int waited = 0;
        @(negedge clk);
        if ($urandom_range(0, 3) == 0) begin
          sc_req_valid = 1'b0;
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
        sc_req_valid = 1'b1;
        sc_req_slot = 3'(atom_slot[atom]);
        if (requests[q] >= 1000) begin
          automatic int record = requests[q] - 1000;
          sc_req_angular = 1'b0;
          sc_req_index = 5'(record);
          sc_req_word = 2'($urandom_range(0, 2));
          for (int r = 0; r < records_of(atom); r++) begin
            if (int'(radial_index[radial_offset[atom] + r]) == record) begin
              response_queue.push_back(radial[radial_offset[atom] + r]);
            end
          end
        end else begin
          sc_req_angular = 1'b1;
          sc_req_index = 5'(requests[q] / 3);
          sc_req_word = 2'(requests[q] % 3);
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

  // THROUGHPUT AND COVERAGE
  int forward_add = 0;
  int forward_old = 0;
  int forward_queued = 0;
  int forward_landed = 0;
  int read_waits = 0;
  int write_waits = 0;
  int sums_waits = 0;
  logic tri_valid_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_triplet.atom_take) begin
        take_cycle[takes] <= cycle;
        takes <= takes + 1;
      end
      if (dut.u_triplet.buffer_release) begin
        release_cycle[releases] <= cycle;
        releases <= releases + 1;
      end
      tri_valid_last <= tri_valid;
      if (tri_valid && !tri_valid_last) begin
        sums_cycle[sums_rises] <= cycle;
        sums_rises <= sums_rises + 1;
      end
      if (dut.u_triplet.issue) begin
        if (dut.u_triplet.candidate.forward_add) forward_add <= forward_add + 1;
        if (dut.u_triplet.candidate.forward_old) forward_old <= forward_old + 1;
        if (dut.u_triplet.candidate.forward_queued) forward_queued <= forward_queued + 1;
        if (dut.u_triplet.candidate.forward_landed) forward_landed <= forward_landed + 1;
      end
      if (dut.u_triplet.candidate_valid && dut.u_triplet.read_clash) read_waits <= read_waits + 1;
      if (dut.u_triplet.candidate_valid && !dut.u_triplet.read_clash && dut.u_triplet.write_clash) begin
        write_waits <= write_waits + 1;
      end
      if (dut.u_triplet.candidate_valid && dut.u_triplet.sums_busy) sums_waits <= sums_waits + 1;
    end
  end

  // MAIN
  initial begin : main
    string data;
    int file;
    int term_count;
    int radial_count;
    int saturations;
    int back_to_back;
    if (!$value$plusargs("data=%s", data)) data = ".";
    if (!$value$plusargs("alone=%d", alone)) alone = -1;
    file = $fopen({data, "/counts.txt"}, "r");
    if (file == 0) $fatal(1, "no reference data in %s", data);
    void'($fscanf(file, "%d %d %d %d", atom_total, term_count, radial_count, saturations));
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
      row_offset[atom] = row_offset[atom-1] + 3 * count_of(atom-1);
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
    if (takes != atom_total || releases != atom_total || sums_rises != atom_total) fail("atom count");

    // Triplet cycles are counted from the first issue to the cycle after the last. An atom of 20 whose terms
    // were all in before the previous atom of 20 ended must be taken within 200 cycles of that one.
    back_to_back = 0;
    for (int atom = 0; atom < takes; atom++) begin
      longint span;
      longint follow;
      span = release_cycle[atom] - take_cycle[atom] + 1;
      follow = (atom + 1 < takes) ? take_cycle[atom+1] - take_cycle[atom] : 0;
      $display("FIGURE atom %0d n %0d triplet_cycles %0d take_to_next_take %0d take_to_sums %0d%s", atom,
               count_of(atom), span, follow, sums_cycle[atom] - take_cycle[atom], (atom == alone) ? " alone" : "");
      if (atom + 1 < takes && count_of(atom) == 20 && count_of(atom+1) == 20
          && end_cycle[atom+1] + 4 < release_cycle[atom]) begin
        back_to_back++;
        if (follow > 200) fail($sformatf("atom %0d took %0d cycles", atom, follow));
      end
    end
    $display("FIGURE back_to_back_pairs %0d", back_to_back);
    if (back_to_back == 0) fail("no atom of 20 followed another back to back");
    $display("FIGURE forwarding add %0d old %0d queued %0d landed %0d", forward_add, forward_old, forward_queued,
             forward_landed);
    $display("FIGURE waits read %0d write %0d sums %0d", read_waits, write_waits, sums_waits);
    if (forward_add == 0 || forward_old == 0 || forward_queued == 0 || forward_landed == 0) begin
      fail("a forwarding path was never used");
    end
    $display("FIGURE scatter_wait_max %0d radial_wait_max %0d", scatter_wait_max, radial_wait_max);
    $display("deriv: %0d checks, reference saturations %0d", checks, saturations);
    $display("deriv: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "derivative side mismatches");
    $finish;
  end

endmodule
