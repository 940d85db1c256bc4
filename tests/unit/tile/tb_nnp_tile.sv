// Unit testbench of nnp_tile with stand-in partitions.
module tb_nnp_tile;

  localparam int HALF_PERIOD = 339;
  localparam int TIMEOUT = 5000;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;
  localparam logic [19:0] ID_ADDR = 20'h00000;
  localparam logic [19:0] CTRL_ADDR = 20'h00004;
  localparam logic [19:0] STATUS_ADDR = 20'h00008;
  localparam logic [19:0] ATOMS_ADDR = 20'h0000C;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         axi_clk_en = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h0;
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

  // CLOCKS
  bit      axi_en_stop = 1'b0;
  longint  cycle = 0;

  always #HALF_PERIOD clk = ~clk;

  always @(posedge clk) begin
    cycle      <= cycle + 1;
    axi_clk_en <= axi_en_stop ? 1'b0 : ~axi_clk_en;
  end

  // RESULTS
  int    tests_passed = 0;
  int    tests_failed = 0;
  int    test_errors = 0;
  int    monitor_errors = 0;
  string test_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      test_errors++;
      $display("  FAIL [%s] at cycle %0d: %s", test_name, cycle, what);
    end
  endtask

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  task automatic monitor_error(input string what);
    monitor_errors++;
    if (monitor_errors < 20) begin
      $display("  MONITOR at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // AXI MASTER
  bit     axi_abort;
  longint write_taken_cycle = 0;
  int     write_handshakes = 0;

  // Handshakes are counted on the edge itself, because a master reset can
  // drop a valid after the ready was seen.
  always @(posedge clk) begin
    if (axi_clk_en && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      write_handshakes  <= write_handshakes + 1;
      write_taken_cycle <= cycle;
    end
  end

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp,
                           output bit done);
    int waited = 0;
    done = 1'b0;
    resp = 2'bxx;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = addr;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strb;
    while (!(axi_clk_en && s_axi_awready && s_axi_wready)) begin
      if (axi_abort || waited > TIMEOUT) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    while (!(axi_clk_en && s_axi_bvalid)) begin
      if (axi_abort || waited > TIMEOUT) begin
        s_axi_bready = 1'b0;
        return;
      end
      @(negedge clk);
      waited++;
    end
    resp = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
    done         = 1'b1;
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output bit done);
    int waited = 0;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = addr;
    while (!(axi_clk_en && s_axi_arready)) begin
      if (axi_abort || waited > TIMEOUT) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    while (!(axi_clk_en && s_axi_rvalid)) begin
      if (axi_abort || waited > TIMEOUT) begin
        s_axi_rready = 1'b0;
        return;
      end
      @(negedge clk);
      waited++;
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    @(negedge clk);
    s_axi_rready = 1'b0;
    done         = 1'b1;
  endtask

  task automatic write_expect(input logic [19:0] addr, input logic [31:0] data,
                              input logic [1:0] expected, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, strb, resp, done);
    check(done, $sformatf("write 0x%05h completes", addr));
    check(resp == expected, $sformatf("write 0x%05h resp %0d, expected %0d", addr, resp, expected));
  endtask

  task automatic read_expect(input logic [19:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(addr, data, resp, done);
    check(done, $sformatf("read 0x%05h completes", addr));
    check(resp == expected, $sformatf("read 0x%05h resp %0d, expected %0d", addr, resp, expected));
    check(data == expected_data,
          $sformatf("read 0x%05h data 0x%08h, expected 0x%08h", addr, data, expected_data));
  endtask

  task automatic read_reg(input logic [19:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit         done;
    axi_read(addr, data, resp, done);
    check(done && resp == OKAY, $sformatf("read 0x%05h OKAY", addr));
  endtask

  task automatic wait_idle(output bit reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int i = 0; i < 400; i++) begin
      read_reg(STATUS_ADDR, status);
      if (status[0]) begin
        reached = 1'b1;
        return;
      end
      step(10);
    end
  endtask

  task automatic hold_and_idle();
    bit reached;
    write_expect(CTRL_ADDR, 32'h1, OKAY);
    wait_idle(reached);
    check(reached, "IDLE reached under HOLD");
  endtask

  // WEIGHT ADDRESSES
  function automatic logic [19:0] weight_addr(input int word, input int half, input int quarter);
    return 20'h10000 + 20'(32 * word + 16 * half + 4 * quarter);
  endfunction

  function automatic logic [11:0] weight_index(input int word, input int half);
    logic [10:0] w;
    w = 11'(word);
    return {w[10:8], 1'(half), w[7:0]};
  endfunction

  function automatic logic [127:0] lane_weight(input int lane, input logic [11:0] index);
    case (lane)
      0: return dut.u_lane0.weights[index];
      1: return dut.u_lane1.weights[index];
      2: return dut.u_lane2.weights[index];
      default: return dut.u_lane3.weights[index];
    endcase
  endfunction

  function automatic int unsigned lane_writes(input int lane);
    case (lane)
      0: return dut.u_lane0.weight_writes;
      1: return dut.u_lane1.weight_writes;
      2: return dut.u_lane2.weight_writes;
      default: return dut.u_lane3.weight_writes;
    endcase
  endfunction

  task automatic check_lanes(input logic [11:0] index, input logic [127:0] expected);
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_weight(lane, index) == expected,
            $sformatf("lane %0d word 0x%03h = %032h, expected %032h",
                      lane, index, lane_weight(lane, index), expected));
    end
  endtask

  // ATOM STREAM
  typedef struct {
    logic [15:0] tag;
    int          records;
    logic [1:0]  element;
  } atom_t;

  atom_t  send_queue [$];
  atom_t  expect_queue [$];
  bit     sender_between_atoms = 1'b1;
  bit     sender_pause = 1'b0;
  bit     reset_window = 1'b1;
  int     energy_beats = 0;
  int     receive_mode = 0;        // 0 always ready, 1 random, 2 stalled
  logic [15:0] next_tag;

  function automatic atom_t random_atom();
    atom_t atom;
    atom.tag     = next_tag;
    next_tag     = next_tag + 16'd1;
    atom.records = $urandom_range(0, 63);
    atom.element = 2'($urandom_range(0, 3));
    return atom;
  endfunction

  function automatic logic [255:0] atom_beat(input atom_t atom, input int beat);
    logic [255:0] data;
    if (beat == 0) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      data[15:0]  = atom.tag;
      data[21:16] = 6'(atom.records);
      data[23:22] = atom.element;
    end else begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return data;
  endfunction

  initial begin
    atom_t atom;
    int    beats;
    forever begin
      @(negedge clk);
      if (send_queue.size() == 0 || sender_pause) begin
        continue;
      end
      atom = send_queue.pop_front();
      beats = 1 + (atom.records + 3) / 4;
      sender_between_atoms = 1'b0;
      for (int beat = 0; beat < beats; beat++) begin
        atom_valid = 1'b1;
        atom_first = (beat == 0);
        atom_data  = atom_beat(atom, beat);
        while (!atom_ready) begin
          @(negedge clk);
        end
        if (beat == 0 && !reset_window) begin
          expect_queue.push_back(atom);
        end
        @(negedge clk);
        atom_valid = 1'b0;
        if ($urandom_range(0, 3) == 0) begin
          step($urandom_range(1, 3));
        end
      end
      atom_valid = 1'b0;
      sender_between_atoms = 1'b1;
    end
  end

  function automatic logic [31:0] atom_energy(input atom_t atom);
    return {atom.tag, 10'h0, 6'(atom.records)} + 32'(atom.element) + 32'd1;
  endfunction

  function automatic logic [127:0] energy_beat(input atom_t atom);
    int stored;
    stored = (atom.records > 32) ? 32 : atom.records;
    return {70'h0, atom.element, 1'b0, (atom.records > 32), 6'(stored), atom.tag, atom_energy(atom)};
  endfunction

  function automatic logic [127:0] force_beat(input atom_t atom, input int index);
    logic [31:0] fx;
    fx = {atom.tag, 10'h0, 6'(index)};
    return {26'h0, 6'(index), ~fx, atom_energy(atom) ^ 32'(index), fx};
  endfunction

  // FORCE RECEIVER AND SCOREBOARD
  atom_t receiving;
  int    receive_index = -1;   // -1 waits for an energy beat

  initial begin
    forever begin
      @(negedge clk);
      case (receive_mode)
        0: force_ready = 1'b1;
        1: force_ready = ($urandom_range(0, 2) != 0);
        default: force_ready = 1'b0;
      endcase
      if (force_valid && force_ready && !reset_window) begin
        if (receive_index < 0) begin
          if (expect_queue.size() == 0) begin
            monitor_error("force beat with no atom expected");
          end else begin
            receiving = expect_queue.pop_front();
            if (!force_first || force_data != energy_beat(receiving)) begin
              monitor_error($sformatf("energy beat of tag %0d: %032h, expected %032h",
                                      receiving.tag, force_data, energy_beat(receiving)));
            end
            energy_beats++;
            receive_index = 0;
          end
        end else begin
          if (force_first || force_data != force_beat(receiving, receive_index)) begin
            monitor_error($sformatf("force beat %0d of tag %0d: %032h, expected %032h",
                                    receive_index, receiving.tag, force_data,
                                    force_beat(receiving, receive_index)));
          end
          receive_index++;
        end
        if (receive_index >= 0 && receive_index == ((receiving.records > 32) ? 32 : receiving.records)) begin
          receive_index = -1;
        end
      end
    end
  end

  task automatic wait_drained(output bit drained);
    drained = 1'b0;
    for (int i = 0; i < 40000; i++) begin
      if (send_queue.size() == 0 && sender_between_atoms && expect_queue.size() == 0
          && receive_index < 0) begin
        step(20);
        drained = (expect_queue.size() == 0) && (receive_index < 0);
        return;
      end
      @(negedge clk);
    end
  endtask

  // RESETS
  task automatic core_reset(input int cycles);
    rst_n        = 1'b0;
    reset_window = 1'b1;
    expect_queue.delete();
    receive_index = -1;
    step(cycles);
    rst_n        = 1'b1;
    reset_window = 1'b0;
    energy_beats = 0;
  endtask

  task automatic axi_reset(input int cycles);
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    step(cycles);
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // MONITORS
  logic        core_reset_seen;     // core flops were cleared on the last edge
  logic        axi_core_reset_seen = 1'b0;  // the core reset was seen on an axi_clk edge
  logic        hold_seen;
  int          beats_left_model = 0;  // record beats due after the last header taken
  logic [1:0]  axi_sync_model;
  logic        axi_quiet;
  int          axi_quiet_edges = 0;
  int          mcast_checks = 0;
  int          mcast_checks_in_reset = 0;
  logic [512:0] mcast_sent [2];
  int          mcast_history = 0;

  always @(posedge clk) begin
    core_reset_seen <= ~dut.core_rst_n;
    axi_core_reset_seen <= ~dut.core_rst_n & (axi_clk_en | axi_core_reset_seen);
    hold_seen       <= dut.u_regs.hold;
    if (!dut.core_rst_n) begin
      beats_left_model <= 0;
    end else if (atom_valid && atom_ready && atom_first) begin
      beats_left_model <= (int'(atom_data[21:16]) + 3) / 4;
    end else if (atom_valid && atom_ready && beats_left_model != 0) begin
      beats_left_model <= beats_left_model - 1;
    end
    axi_sync_model  <= {axi_sync_model[0], axi_rst_n};
    if (!axi_sync_model[1]) begin
      axi_quiet       <= 1'b1;
      axi_quiet_edges <= 0;
    end else if (axi_quiet && axi_clk_en) begin
      axi_quiet_edges <= axi_quiet_edges + 1;
      if (axi_quiet_edges == 1) begin
        axi_quiet <= 1'b0;
      end
    end
  end

  // Both resets are asserted from time zero and take a few cycles to arrive.
  always @(negedge clk) begin
    if (cycle >= 4) begin
      // The AXI readies change only on axi_clk edges, so they close on the first one that sees the
      // core reset.
      if (axi_core_reset_seen && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        monitor_error("AXI ready high while the core is in reset");
      end
      if (core_reset_seen && (atom_ready || force_valid)) begin
        monitor_error("atom_ready or force_valid high while the core is in reset");
      end
      if (axi_quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)) begin
        monitor_error("AXI output high before two axi_clk edges after the AXI reset");
      end
      if (hold_seen && atom_ready && beats_left_model == 0) begin
        monitor_error("atom_ready high under HOLD between atoms");
      end
    end
  end

  // MULTICAST
  always @(negedge clk) begin
    logic [512:0] value;
    if (mcast_history >= 2) begin
      mcast_checks++;
      if (!dut.core_rst_n || !rst_n) begin
        mcast_checks_in_reset++;
      end
      if ({mcast_out_valid, mcast_out_data} != mcast_sent[1]) begin
        monitor_error("multicast output differs from the input two cycles earlier");
      end
    end
    value = {1'($urandom), $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
             $urandom, $urandom, $urandom};
    mcast_sent[1]  = mcast_sent[0];
    mcast_sent[0]  = value;
    mcast_history++;
    {mcast_in_valid, mcast_in_data} = value;
  end

  // TESTS
  initial begin
    logic [31:0]  data;
    logic [31:0]  quarter [4];
    logic [1:0]   resp;
    logic [1:0]   read_resp;
    logic [31:0]  read_data;
    bit           done;
    bit           read_done;
    bit           reached;
    int unsigned  writes_before [4];
    logic [11:0]  index;
    logic [31:0]  param_value;
    logic [31:0]  ctrl_before;
    logic [31:0]  atoms_before;
    int           scan_errors;
    logic [7:0]   scan_sent [$];
    int           outcome_before;
    int           outcome_error;
    int           outcome_after;

    next_tag = 16'h100;
    step(20);
    rst_n        = 1'b1;
    axi_rst_n    = 1'b1;
    reset_window = 1'b0;
    step(10);

    // REGISTERS
    begin_test("ID register");
    read_expect(ID_ADDR, 32'h4E4E5001, OKAY);
    read_expect(20'h00003, 32'h4E4E5001, OKAY);
    end_test();

    begin_test("AXI access latency");
    for (int phase = 0; phase < 2; phase++) begin
      longint start;
      int      register_read;
      int      param_read;
      int      register_write;
      step(phase + 3);
      start = cycle;
      read_expect(ID_ADDR, 32'h4E4E5001, OKAY);
      register_read = int'(cycle - start);
      start = cycle;
      read_expect(20'h00100, 32'h0, OKAY);
      param_read = int'(cycle - start);
      start = cycle;
      write_expect(20'h00010, 32'h0, DECERR);
      register_write = int'(cycle - start);
      $display("  clk cycles from valid to the end of the response: read %0d, PARAM read %0d, write %0d",
               register_read, param_read, register_write);
    end
    end_test();

    begin_test("CTRL register");
    read_expect(CTRL_ADDR, 32'h0, OKAY);
    write_expect(CTRL_ADDR, 32'h1, OKAY);
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    write_expect(CTRL_ADDR, 32'hFFFF_FFFE, OKAY);
    read_expect(CTRL_ADDR, 32'h0, OKAY);
    end_test();

    begin_test("STATUS register");
    read_expect(STATUS_ADDR, 32'h0000_1000, OKAY);
    hold_and_idle();
    read_expect(STATUS_ADDR, 32'h0000_1003, OKAY);
    end_test();

    begin_test("PARAM registers");
    write_expect(20'h00100, 32'h0000_1234, OKAY);
    write_expect(20'h00104, 32'h89AB_CDEF, OKAY);
    for (int k = 0; k < 12; k++) begin
      write_expect(20'h00140 + 20'(4 * k), 32'h5000_0000 + 32'(k), OKAY);
    end
    write_expect(20'h00180, 32'h0000_0AAA, OKAY);
    write_expect(20'h00184, 32'h0000_0555, OKAY);
    read_expect(20'h00100, 32'h0000_1234, OKAY);
    read_expect(20'h00106, 32'h89AB_CDEF, OKAY);
    for (int k = 0; k < 12; k++) begin
      read_expect(20'h00140 + 20'(4 * k), 32'h5000_0000 + 32'(k), OKAY);
    end
    read_expect(20'h00180, 32'h0000_0AAA, OKAY);
    read_expect(20'h00184, 32'h0000_0555, OKAY);
    end_test();

    begin_test("WEIGHT commit to all lanes");
    for (int group = 0; group < 4; group++) begin
      int word;
      int half;
      word = (group == 0) ? 0 : (group == 1) ? 1535 : (group == 2) ? 700 : 256;
      half = group % 2;
      for (int lane = 0; lane < 4; lane++) begin
        writes_before[lane] = lane_writes(lane);
      end
      for (int q = 0; q < 4; q++) begin
        quarter[q] = $urandom;
        write_expect(weight_addr(word, half, q), quarter[q], OKAY);
      end
      step(6);
      check_lanes(weight_index(word, half), {quarter[3], quarter[2], quarter[1], quarter[0]});
      for (int lane = 0; lane < 4; lane++) begin
        check(lane_writes(lane) == writes_before[lane] + 1, $sformatf("lane %0d took one write", lane));
      end
    end
    end_test();

    begin_test("WEIGHT unwritten quarters are zero");
    quarter[1] = $urandom;
    quarter[3] = $urandom;
    write_expect(weight_addr(12, 0, 1), quarter[1], OKAY);
    write_expect(weight_addr(12, 0, 3), quarter[3], OKAY);
    step(6);
    check_lanes(weight_index(12, 0), {quarter[3], 32'h0, quarter[1], 32'h0});
    quarter[0] = $urandom;
    quarter[2] = $urandom;
    quarter[3] = $urandom;
    write_expect(weight_addr(13, 1, 0), quarter[0], OKAY);
    write_expect(weight_addr(13, 1, 2), quarter[2], OKAY);
    write_expect(weight_addr(13, 1, 3), quarter[3], OKAY);
    step(6);
    check_lanes(weight_index(13, 1), {quarter[3], quarter[2], 32'h0, quarter[0]});
    end_test();

    // ERROR RESPONSES
    begin_test("WEIGHT read answers SLVERR");
    read_expect(weight_addr(0, 0, 0), 32'h0, SLVERR);
    read_expect(weight_addr(1535, 1, 3), 32'h0, SLVERR);
    end_test();

    begin_test("partial WSTRB answers SLVERR");
    write_expect(CTRL_ADDR, 32'h0, SLVERR, 4'h7);
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    write_expect(20'h00100, 32'hDEAD_BEEF, SLVERR, 4'hE);
    read_expect(20'h00100, 32'h0000_1234, OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      writes_before[lane] = lane_writes(lane);
    end
    write_expect(weight_addr(20, 0, 3), 32'h1111_2222, SLVERR, 4'h0);
    step(6);
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_writes(lane) == writes_before[lane], "no lane write after SLVERR");
    end
    end_test();

    begin_test("read-only writes answer SLVERR");
    write_expect(ID_ADDR, 32'h0, SLVERR);
    write_expect(STATUS_ADDR, 32'h0, SLVERR);
    write_expect(ATOMS_ADDR, 32'h5, SLVERR);
    read_expect(ID_ADDR, 32'h4E4E5001, OKAY);
    read_expect(ATOMS_ADDR, 32'h0, OKAY);
    end_test();

    begin_test("unmapped addresses answer DECERR");
    read_expect(20'h00010, 32'h0, DECERR);
    read_expect(20'h000FC, 32'h0, DECERR);
    read_expect(20'h00200, 32'h0, DECERR);
    read_expect(20'h0FFFC, 32'h0, DECERR);
    read_expect(20'h1C000, 32'h0, DECERR);
    read_expect(20'h20000, 32'h0, DECERR);
    read_expect(20'hFFFFC, 32'h0, DECERR);
    for (int lane = 0; lane < 4; lane++) begin
      writes_before[lane] = lane_writes(lane);
    end
    write_expect(20'h00010, 32'h1, DECERR);
    write_expect(20'h1C00C, 32'h1, DECERR);
    step(6);
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_writes(lane) == writes_before[lane], "no lane write after DECERR");
    end
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    end_test();

    begin_test("write and read meeting at one address");
    fork
      axi_write(20'h00108, 32'hCAFE_F00D, 4'hF, resp, done);
      axi_read(20'h00108, read_data, read_resp, read_done);
    join
    check(done && resp == OKAY, "PARAM write OKAY");
    check(read_done && read_resp == OKAY && read_data == 32'hCAFE_F00D, "PARAM read returns the new value");
    fork
      axi_write(CTRL_ADDR, 32'h0, 4'hF, resp, done);
      axi_read(CTRL_ADDR, read_data, read_resp, read_done);
    join
    check(done && resp == OKAY, "CTRL write OKAY");
    check(read_done && read_resp == OKAY && read_data == 32'h0, "CTRL read returns the new value");
    fork
      axi_write(CTRL_ADDR, 32'h1, 4'hF, resp, done);
      axi_read(CTRL_ADDR, read_data, read_resp, read_done);
    join
    check(read_done && read_data == 32'h1, "CTRL read returns the new value again");
    end_test();

    // TRAFFIC
    begin_test("atom traffic and ATOMS");
    receive_mode = 1;
    write_expect(CTRL_ADDR, 32'h0, OKAY);
    for (int i = 0; i < 24; i++) begin
      send_queue.push_back(random_atom());
    end
    wait_drained(reached);
    check(reached, "all atoms returned");
    check(energy_beats == 24, $sformatf("%0d energy beats received", energy_beats));
    read_expect(ATOMS_ADDR, 32'd24, OKAY);
    check(dut.u_lane0.words_taken > 0 && dut.u_lane1.words_taken > 0
          && dut.u_lane2.words_taken > 0 && dut.u_lane3.words_taken > 0, "every lane took work");
    end_test();

    begin_test("PARAM and WEIGHT writes refused while not idle");
    read_expect(STATUS_ADDR, 32'h0000_1000, OKAY);
    write_expect(20'h00100, 32'h0BAD_0BAD, SLVERR);
    read_expect(20'h00100, 32'h0000_1234, OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      writes_before[lane] = lane_writes(lane);
    end
    for (int q = 0; q < 4; q++) begin
      write_expect(weight_addr(40, 0, q), 32'h7777_0000 + 32'(q), SLVERR);
    end
    step(6);
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_writes(lane) == writes_before[lane], "no lane write while not idle");
    end
    receive_mode = 2;
    for (int i = 0; i < 2; i++) begin
      atom_t atom;
      atom = random_atom();
      atom.records = 3 + i;
      send_queue.push_back(atom);
    end
    step(300);
    check(send_queue.size() == 0 && sender_between_atoms, "both atoms taken");
    write_expect(CTRL_ADDR, 32'h1, OKAY);
    step(100);
    read_expect(STATUS_ADDR, 32'h0000_1002, OKAY);
    write_expect(20'h00100, 32'h0BAD_0BAD, SLVERR);
    receive_mode = 1;
    wait_idle(reached);
    check(reached, "IDLE after the receiver drains");
    write_expect(20'h00100, 32'h0000_4321, OKAY);
    read_expect(20'h00100, 32'h0000_4321, OKAY);
    end_test();

    begin_test("HOLD drains the tile");
    for (int round = 0; round < 6; round++) begin
      receive_mode = (round % 2 == 0) ? 1 : 0;
      write_expect(CTRL_ADDR, 32'h0, OKAY);
      for (int i = 0; i < 12; i++) begin
        send_queue.push_back(random_atom());
      end
      step(40 + 37 * round);
      sender_pause = 1'b1;
      while (!sender_between_atoms) begin
        @(negedge clk);
      end
      write_expect(CTRL_ADDR, 32'h1, OKAY);
      check(!atom_ready, "atom_ready low under HOLD");
      wait_idle(reached);
      check(reached, $sformatf("round %0d reaches IDLE", round));
      check(expect_queue.size() == 0 && receive_index < 0, "every taken atom came out before IDLE");
      write_expect(CTRL_ADDR, 32'h0, OKAY);
      sender_pause = 1'b0;
      wait_drained(reached);
      check(reached, "traffic resumes after HOLD");
    end
    end_test();

    begin_test("HOLD in mid-atom takes the rest of the atom");
    receive_mode = 1;
    for (int i = 0; i < 6; i++) begin
      atom_t atom;
      atom = random_atom();
      atom.records = 40 + i;
      send_queue.push_back(atom);
    end
    for (int round = 0; round < 3; round++) begin
      while (sender_between_atoms || atom_first) begin
        @(negedge clk);
      end
      write_expect(CTRL_ADDR, 32'h1, OKAY);
      wait_idle(reached);
      check(reached, "IDLE after the cut atom completes");
      check(sender_between_atoms || (atom_valid && atom_first), "the atom was taken to its last record");
      check(!atom_ready, "atom_ready low under HOLD at the boundary");
      write_expect(CTRL_ADDR, 32'h0, OKAY);
      step(30);
    end
    wait_drained(reached);
    check(reached, "atoms continue after HOLD is cleared");
    end_test();

    // CORE RESET
    begin_test("core reset during an AXI write");
    outcome_before = 0;
    outcome_error = 0;
    outcome_after = 0;
    // A negative delay offers the write after the reset has begun.
    for (int delay = -4; delay < 16; delay++) begin
      longint release_cycle;
      write_expect(CTRL_ADDR, 32'h0, OKAY);
      fork
        begin
          step(delay < 0 ? -delay : 0);
          axi_write(CTRL_ADDR, 32'h1, 4'hF, resp, done);
        end
        begin
          step(delay > 0 ? delay : 0);
          core_reset(8);
          release_cycle = cycle;
        end
      join
      check(done, $sformatf("delay %0d: write answered", delay));
      check(resp == OKAY || resp == SLVERR, $sformatf("delay %0d: resp %0d", delay, resp));
      step(4);
      read_reg(CTRL_ADDR, data);
      if (write_taken_cycle >= release_cycle) begin
        check(resp == OKAY && data == 32'h1, $sformatf("delay %0d: write after reset takes effect", delay));
        outcome_after++;
      end else begin
        check(data == 32'h0, $sformatf("delay %0d: CTRL cleared by reset", delay));
        if (resp == SLVERR) begin
          outcome_error++;
        end else begin
          outcome_before++;
        end
      end
    end
    $display("  writes answered before the reset %0d, SLVERR %0d, held until after it %0d",
             outcome_before, outcome_error, outcome_after);
    check(outcome_before > 0 && outcome_error > 0 && outcome_after > 0, "all three outcomes seen");
    end_test();

    begin_test("core reset in mid traffic");
    write_expect(CTRL_ADDR, 32'h0, OKAY);
    receive_mode = 1;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 10; i++) begin
        send_queue.push_back(random_atom());
      end
      step(150 + 90 * round);
      core_reset(5 + round);
      wait_drained(reached);
      check(reached, $sformatf("round %0d: traffic recovers after reset", round));
    end
    atoms_before = 32'(energy_beats);
    read_expect(ATOMS_ADDR, atoms_before, OKAY);
    check(atoms_before > 0, "atoms counted after the last reset");
    end_test();

    begin_test("access right after a core reset");
    for (int offset = -3; offset < 6; offset++) begin
      logic [31:0] value;
      value = 32'(offset & 1);
      write_expect(CTRL_ADDR, ~value & 32'h1, OKAY);
      rst_n = 1'b0;
      reset_window = 1'b1;
      step(10 + offset);
      fork
        begin
          axi_write(CTRL_ADDR, value, 4'hF, resp, done);
        end
        begin
          if (offset < 0) begin
            step(-offset);
          end
          rst_n = 1'b1;
          reset_window = 1'b0;
        end
      join
      check(done && resp == OKAY, $sformatf("offset %0d: write waits and answers OKAY", offset));
      read_expect(CTRL_ADDR, value, OKAY);
      rst_n = 1'b0;
      step(10 + offset);
      fork
        axi_read(ID_ADDR, read_data, read_resp, read_done);
        begin
          if (offset < 0) begin
            step(-offset);
          end
          rst_n = 1'b1;
        end
      join
      check(read_done && read_resp == OKAY && read_data == 32'h4E4E5001,
            $sformatf("offset %0d: read waits and answers OKAY", offset));
    end
    energy_beats = 0;
    end_test();

    // AXI RESET
    begin_test("AXI reset during a weight group");
    hold_and_idle();
    param_value = $urandom;
    write_expect(20'h0010C, param_value, OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      writes_before[lane] = lane_writes(lane);
    end
    write_expect(weight_addr(77, 1, 0), 32'hAAAA_0000, OKAY);
    write_expect(weight_addr(77, 1, 1), 32'hAAAA_0001, OKAY);
    write_expect(weight_addr(77, 1, 2), 32'hAAAA_0002, OKAY);
    axi_reset(6);
    quarter[3] = $urandom;
    write_expect(weight_addr(77, 1, 3), quarter[3], OKAY);
    step(6);
    check_lanes(weight_index(77, 1), {quarter[3], 96'h0});
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_writes(lane) == writes_before[lane] + 1, "one commit after the AXI reset");
    end
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    read_expect(20'h0010C, param_value, OKAY);
    end_test();

    begin_test("AXI reset in mid access");
    outcome_before = 0;
    outcome_after = 0;
    for (int delay = 0; delay < 14; delay++) begin
      int handshakes_before;
      read_reg(CTRL_ADDR, ctrl_before);
      handshakes_before = write_handshakes;
      fork
        axi_write(CTRL_ADDR, ~ctrl_before & 32'h1, 4'hF, resp, done);
        begin
          step(delay);
          axi_reset(4);
        end
      join
      step(6);
      read_reg(CTRL_ADDR, data);
      if (write_handshakes != handshakes_before) begin
        check(data == (~ctrl_before & 32'h1), $sformatf("delay %0d: taken write took effect", delay));
        outcome_before++;
      end else begin
        check(data == ctrl_before, $sformatf("delay %0d: write not taken has no effect", delay));
        outcome_after++;
      end
      fork
        axi_read(20'h0010C, read_data, read_resp, read_done);
        begin
          step(delay);
          axi_reset(4);
        end
      join
      step(6);
      check(!s_axi_rvalid && !s_axi_bvalid, $sformatf("delay %0d: abandoned read gives no response", delay));
      read_expect(20'h0010C, param_value, OKAY);
    end
    $display("  writes taken before the AXI reset %0d, not taken %0d", outcome_before, outcome_after);
    check(outcome_before > 0 && outcome_after > 0, "both outcomes seen");
    end_test();

    begin_test("AXI reset with axi_clk_en held low");
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    fork
      axi_read(20'h0010C, read_data, read_resp, read_done);
      begin
        while (!(s_axi_arvalid && s_axi_arready && axi_clk_en)) begin
          @(negedge clk);
        end
        axi_en_stop = 1'b1;
      end
    join_any
    step(4);
    axi_reset(12);
    step(30);
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "AXI outputs low with axi_clk_en low after the reset");
    axi_en_stop = 1'b0;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      check(!s_axi_bvalid && !s_axi_rvalid, "no response from the abandoned access");
    end
    read_expect(ID_ADDR, 32'h4E4E5001, OKAY);
    read_expect(CTRL_ADDR, 32'h1, OKAY);
    end_test();

    begin_test("access right after an AXI reset");
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] value;
      value = $urandom;
      axi_reset(8);
      step(offset);
      fork
        axi_write(20'h00110, value, 4'hF, resp, done);
        axi_read(20'h00110, read_data, read_resp, read_done);
      join
      check(done && resp == OKAY, $sformatf("offset %0d: write waits and answers OKAY", offset));
      check(read_done && read_resp == OKAY && read_data == value,
            $sformatf("offset %0d: read after write returns the value", offset));
    end
    end_test();

    begin_test("AXI reset leaves atom traffic running");
    write_expect(CTRL_ADDR, 32'h0, OKAY);
    atoms_before = 32'(energy_beats);
    for (int i = 0; i < 16; i++) begin
      send_queue.push_back(random_atom());
    end
    step(200);
    axi_reset(7);
    step(150);
    axi_en_stop = 1'b1;
    axi_reset(9);
    step(50);
    axi_en_stop = 1'b0;
    wait_drained(reached);
    check(reached, "traffic completes through AXI resets");
    check(energy_beats == int'(atoms_before) + 16, "no atom lost");
    read_expect(ATOMS_ADDR, 32'(energy_beats), OKAY);
    end_test();

    // MULTICAST AND SCAN
    begin_test("multicast latency of two cycles");
    check(mcast_checks > 10000, $sformatf("%0d multicast checks", mcast_checks));
    check(mcast_checks_in_reset > 50, $sformatf("%0d checks during core reset", mcast_checks_in_reset));
    end_test();

    begin_test("scan chains threaded through the partitions");
    scan_errors = 0;
    scan_en = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      if (i >= 5) begin
        if (scan_out != scan_sent[scan_sent.size() - 5]) begin
          scan_errors++;
        end
      end
      scan_in = 8'($urandom);
      scan_sent.push_back(scan_in);
    end
    scan_en = 1'b0;
    check(scan_errors == 0, $sformatf("%0d scan mismatches", scan_errors));
    end_test();

    begin_test("monitors");
    check(monitor_errors == 0, $sformatf("%0d monitor errors", monitor_errors));
    end_test();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "tile unit testbench failed");
    end
    $finish;
  end

endmodule
