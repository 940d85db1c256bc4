module nnp_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int AtomLines = 16384;
  localparam int ForceLines = 65536;
  localparam int AxiLines = 16384;
  localparam int AxiTimeout = 4000;        // cycles for one access
  localparam int DrainTimeout = 400000;
  localparam longint Never = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [31:0] IdValue = 32'h4E4E_5001;
  localparam logic [1:0] Okay = 2'd0;
  localparam logic [1:0] SlvErr = 2'd2;
  localparam logic [1:0] DecErr = 2'd3;
  localparam logic [19:0] CtrlAddr = 20'h00004;
  localparam logic [19:0] StatusAddr = 20'h00008;
  localparam logic [19:0] AtomsAddr = 20'h0000C;
  localparam logic [19:0] ParamBase = 20'h00100;
  localparam logic [19:0] WeightBase = 20'h10000;

  // RUN SETTINGS
  real period_ns = 0.678;
  real drive_ns = 0.085;
  string test_name = "workload";
  int unsigned seed = 1;
  int max_cycles = 400000;
  bit scramble = 1'b0;         // randomize ignored bits and idle data
  int lane_columns = 0;        // from STATUS
  int gap_percent = 0;         // chance of idle cycles before a beat

  longint cycle = 0;
  int errors = 0;
  int print_limit = 20;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic axi_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  bit en_hold_low = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The chip's clock controller raises the enable in every second cycle, a little
  // after the edge. It can be held low to model a stopped AXI clock.
  always @(posedge clk) begin
    #(drive_ns / 2.0);
    axi_clk_en = en_hold_low ? 1'b0 : ~axi_clk_en;
  end

  // DUT
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic atom_valid = 1'b0;
  logic atom_ready;
  logic atom_first = 1'b0;
  logic [255:0] atom_data = '0;

  logic force_valid;
  logic force_ready = 1'b0;
  logic force_first;
  logic [127:0] force_data;

  logic mcast_in_valid;
  logic [511:0] mcast_in_data;
  logic mcast_out_valid;
  logic [511:0] mcast_out_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  nnp_tile dut (
    .clk            (clk),
    .axi_clk_en     (axi_clk_en),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .atom_valid     (atom_valid),
    .atom_ready     (atom_ready),
    .atom_first     (atom_first),
    .atom_data      (atom_data),
    .force_valid    (force_valid),
    .force_ready    (force_ready),
    .force_first    (force_first),
    .force_data     (force_data),
    .mcast_in_valid (mcast_in_valid),
    .mcast_in_data  (mcast_in_data),
    .mcast_out_valid(mcast_out_valid),
    .mcast_out_data (mcast_out_data),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp)
  );

  int mcast_errors;

  nnp_tb_mcast multicast (
    .clk            (clk),
    .mcast_in_valid (mcast_in_valid),
    .mcast_in_data  (mcast_in_data),
    .mcast_out_valid(mcast_out_valid),
    .mcast_out_data (mcast_out_data),
    .errors         (mcast_errors)
  );

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= print_limit) begin
      $display("ERROR at %0t ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  bit verbose = 1'b0;

  function automatic void note(string message);
    if (verbose) $display("%0t ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && mcast_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d multicast errors", errors, mcast_errors);
      $error("nnp_tile bench failed in test %s", test_name);
    end
    $finish;
  endtask

  // VECTORS
  // Cases share one set of networks and parameters, so the atoms of several cases can
  // run after one load. Each case is appended to the tables below.
  logic [259:0] atom_file [AtomLines];
  logic [131:0] force_file [ForceLines];
  logic [51:0] axi_file [AxiLines];
  logic [259:0] atom_mem [AtomLines];
  logic [131:0] force_mem [ForceLines];
  logic [51:0] axi_mem [AxiLines];
  int atom_fill = 0;
  int force_fill = 0;
  int axi_count = 0;

  int atom_head[$];        // line of each atom's header
  int atom_count_n[$];     // record count from the header
  int atom_lines[$];       // record lines that follow the header in the file
  int atom_output[$];      // first line of the atom's expected beats
  int traffic[$];          // atoms that send_all offers
  logic [31:0] loaded_image [int];   // address to data of every loaded write

  function automatic int beats_for(int n);
    return (n + 3) / 4;
  endfunction

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic need_file(string path);
    if (!file_exists(path)) begin
      fail($sformatf("vector file %s is missing", path));
      finish_run();
    end
  endtask

  // Append the atoms of a case with the expected beats of one of its force files and
  // return the index of the first.
  task automatic add_atoms(input string name, input string forces, output int first_atom);
    string folder;
    int line;
    int output_line;
    folder = {"tests/cases/", name, "/"};
    need_file({folder, "atoms.hex"});
    need_file({folder, forces});
    for (int i = 0; i < AtomLines; i++) atom_file[i] = {1'b1, 259'b0};
    for (int i = 0; i < ForceLines; i++) force_file[i] = {1'b1, 131'b0};
    $readmemh({folder, "atoms.hex"}, atom_file);
    $readmemh({folder, forces}, force_file);
    first_atom = atom_head.size();
    line = 0;
    while (line < AtomLines && !atom_file[line][259]) begin
      atom_mem[atom_fill + line] = atom_file[line];
      line++;
    end
    output_line = 0;
    while (output_line < ForceLines && !force_file[output_line][131]) begin
      force_mem[force_fill + output_line] = force_file[output_line];
      output_line++;
    end

    line = 0;
    output_line = 0;
    while (line < AtomLines && !atom_file[line][259]) begin
      if (!atom_file[line][256]) begin
        fail($sformatf("vector error: %s atoms.hex line %0d is a record beat outside an atom", name, line));
        line++;
        continue;
      end
      atom_head.push_back(atom_fill + line);
      atom_count_n.push_back(int'(atom_file[line][21:16]));
      atom_output.push_back(force_fill + output_line);
      atom_lines.push_back(0);
      line++;
      while (line < AtomLines && !atom_file[line][259] && !atom_file[line][256]) begin
        atom_lines[$]++;
        line++;
      end
      if (atom_lines[$] != beats_for(atom_count_n[$])) begin
        fail($sformatf("vector error: %s atom %0d has %0d record beats for %0d records", name,
                       atom_head.size() - 1, atom_lines[$], atom_count_n[$]));
      end
      check_output_group(atom_head.size() - 1);
      output_line += 1 + (atom_count_n[$] > 32 ? 32 : atom_count_n[$]);
    end
    if (output_line >= ForceLines || !force_file[output_line][131]) begin
      fail($sformatf("vector error: %s %s holds more beats than its %0d atoms give", name, forces,
                     atom_head.size() - first_atom));
    end
    atom_fill += line;
    force_fill += output_line;
    $display("case %s: %0d atoms, %0d expected beats from %s", name, atom_head.size() - first_atom,
             output_line, forces);
  endtask

  // The vectors are checked against the framing rules before they are used, so that
  // a fault in them is not reported as a fault of the tile.
  task automatic check_output_group(int atom);
    logic [259:0] header;
    logic [131:0] beat;
    int stored;
    header = atom_mem[atom_head[atom]];
    stored = atom_count_n[atom] > 32 ? 32 : atom_count_n[atom];
    beat = force_mem[atom_output[atom]];
    if (beat[131] || !beat[128] || beat[47:32] != header[15:0] || beat[53:48] != 6'(stored)
        || beat[54] != (atom_count_n[atom] > 32) || beat[57:56] != header[23:22]
        || beat[127:58] != '0) begin
      fail($sformatf("vector error: energy beat %h does not fit atom %0d header %h", beat,
                     atom, header[23:0]));
    end
    for (int j = 0; j < stored; j++) begin
      beat = force_mem[atom_output[atom] + 1 + j];
      if (beat[131] || beat[128] || beat[101:96] != 6'(j) || beat[127:102] != '0) begin
        fail($sformatf("vector error: force beat %0d of atom %0d reads %h", j, atom, beat));
      end
    end
  endtask

  function automatic string axi_name(string file);
    if (file != "axi.hex" || lane_columns == 16) return file;
    return $sformatf("axi_c%0d.hex", lane_columns);
  endfunction

  // Append the register writes of a case, packed for the tile's column count, leaving
  // out those already loaded. A write that disagrees with one loaded before means the
  // cases do not share a network. Without append the writes are only compared.
  task automatic add_writes(string name, string file = "axi.hex", bit append = 1'b1);
    string path;
    int line;
    int added;
    path = {"tests/cases/", name, "/", axi_name(file)};
    need_file(path);
    for (int i = 0; i < AxiLines; i++) axi_file[i] = {20'hFFFFF, 32'b0};
    $readmemh(path, axi_file);
    line = 0;
    added = 0;
    while (line < AxiLines && axi_file[line][51:32] != 20'hFFFFF) begin
      logic [19:0] addr;
      bit known;
      addr = axi_file[line][51:32];
      known = loaded_image.exists(int'(addr));
      if (!is_weight(addr) && !is_param(addr)) begin
        fail($sformatf("vector error: %s writes %h outside PARAM and WEIGHT", path, addr));
      end else if (known && loaded_image[int'(addr)] != axi_file[line][31:0]) begin
        fail($sformatf("vector error: %s writes %h to %h, another case wrote %h", path,
                       axi_file[line][31:0], addr, loaded_image[int'(addr)]));
      end
      if (append && !known) begin
        loaded_image[int'(addr)] = axi_file[line][31:0];
        axi_mem[axi_count] = axi_file[line];
        axi_count++;
        added++;
      end
      line++;
    end
    $display("case %s: %0d register writes in %s, %0d new", name, line, axi_name(file), added);
  endtask

  // Parameter writes of a second set, kept apart from the loaded image.
  logic [51:0] second_params [$];

  task automatic add_second_params(string name, string file);
    string path;
    path = {"tests/cases/", name, "/", file};
    need_file(path);
    for (int i = 0; i < AxiLines; i++) axi_file[i] = {20'hFFFFF, 32'b0};
    $readmemh(path, axi_file);
    for (int i = 0; i < AxiLines && axi_file[i][51:32] != 20'hFFFFF; i++) begin
      if (!is_param(axi_file[i][51:32])) fail($sformatf("vector error: %s writes outside PARAM", path));
      second_params.push_back(axi_file[i]);
    end
  endtask

  function automatic bit is_param(logic [19:0] addr);
    return addr >= ParamBase && addr <= 20'h001FF;
  endfunction

  function automatic bit is_weight(logic [19:0] addr);
    return addr >= WeightBase && addr <= 20'h1BFFF;
  endfunction

  function automatic logic [31:0] param_mask(int index);
    if (index == 0 || index == 32 || index == 33) return 32'h0000_FFFF;
    if (index == 1) return 32'h000F_FFFF;
    if (index >= 16 && index <= 27) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  // Output layer bias b3 sits in bits 15:0 of word 346 e + 345 for every column count.
  function automatic logic [19:0] bias_quarter(int element);
    return WeightBase + 20'(32 * (346 * element + 345));
  endfunction

  function automatic logic [31:0] image_word(logic [19:0] addr);
    if (loaded_image.exists(int'(addr))) return loaded_image[int'(addr)];
    return 32'h0;
  endfunction

  // ATOM SENDER
  typedef struct {
    bit first;
    logic [255:0] data;
    int atom;           // vector atom whose output this header asks for, or -1
    bit overflow;       // expected energy beat gets overflow_total
    int records;        // record beats that complete the atom, for headers
    int gap;            // idle cycles before the beat is offered
    bit urgent;         // offered even while headers are paused
  } beat_t;

  beat_t send_queue[$];
  bit send_pause = 1'b0;
  bit atom_taken = 1'b0;      // set by the monitor for the coming edge
  int gap_left = 0;
  bit gap_loaded = 1'b0;

  always @(posedge clk) begin
    #(drive_ns / 2.0);
    if (atom_taken) begin
      void'(send_queue.pop_front());
      atom_valid = 1'b0;
      gap_loaded = 1'b0;
    end
    if (!atom_valid && send_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = send_queue[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (!(send_queue[0].first && send_pause && !send_queue[0].urgent)) begin
        atom_valid = 1'b1;
        atom_first = send_queue[0].first;
        atom_data = send_queue[0].data;
      end
    end
    if (!atom_valid && scramble) begin
      atom_first = 1'($urandom_range(0, 1));
      for (int i = 0; i < 8; i++) atom_data[32 * i +: 32] = $urandom();
    end
  end

  function automatic int random_gap();
    if (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent) return 0;
    return $urandom_range(1, 6);
  endfunction

  function automatic logic [63:0] random_record();
    return {$urandom(), $urandom()};
  endfunction

  // Queue one atom of the case. With extend_to above 32, the header asks for that many
  // records and the records beyond the 32nd are random, which the tile must drop.
  task automatic send_atom(int atom, int extend_to = 0, bit urgent = 1'b0);
    beat_t beat;
    logic [255:0] data;
    int n;
    int beats;
    n = extend_to > 0 ? extend_to : atom_count_n[atom];
    beats = beats_for(n);
    data = atom_mem[atom_head[atom]][255:0];
    data[21:16] = 6'(n);
    if (scramble) begin
      for (int i = 1; i < 8; i++) data[32 * i +: 32] = $urandom();
      data[31:24] = 8'($urandom());
    end
    beat.first = 1'b1;
    beat.data = data;
    beat.atom = atom;
    beat.overflow = n > 32;
    beat.records = beats;
    beat.gap = urgent ? 0 : random_gap();
    beat.urgent = urgent;
    send_queue.push_back(beat);
    for (int b = 0; b < beats; b++) begin
      for (int s = 0; s < 4; s++) begin
        if (4 * b + s >= n || 4 * b + s >= 4 * atom_lines[atom]) begin
          data[64 * s +: 64] = scramble ? random_record() : 64'h0;
        end else begin
          data[64 * s +: 64] = atom_mem[atom_head[atom] + 1 + b][64 * s +: 64];
          if (scramble) data[64 * s + 56 +: 8] = 8'($urandom());
        end
        if (4 * b + s >= 32 && 4 * b + s < n) data[64 * s +: 64] = random_record();
      end
      beat.first = 1'b0;
      beat.data = data;
      beat.atom = -1;
      beat.overflow = 1'b0;
      beat.records = 0;
      beat.gap = random_gap();
      beat.urgent = 1'b0;
      send_queue.push_back(beat);
    end
  endtask

  // A header followed by fewer record beats than it asks for. The next header ends it
  // and it gives no output.
  task automatic send_cut_atom(int atom);
    beat_t beat;
    int beats;
    int sent;
    beats = beats_for(atom_count_n[atom]);
    if (beats == 0) return;
    sent = beats > 1 ? $urandom_range(0, beats - 1) : 0;
    beat.first = 1'b1;
    beat.data = atom_mem[atom_head[atom]][255:0];
    beat.atom = -1;
    beat.overflow = 1'b0;
    beat.records = beats;
    beat.gap = random_gap();
    beat.urgent = 1'b0;
    send_queue.push_back(beat);
    for (int b = 0; b < sent; b++) begin
      beat.first = 1'b0;
      beat.data = atom_mem[atom_head[atom] + 1 + b][255:0];
      beat.records = 0;
      beat.gap = random_gap();
      send_queue.push_back(beat);
    end
  endtask

  // A record beat where a header is expected, which the tile drops.
  task automatic send_stray_beat();
    beat_t beat;
    beat.first = 1'b0;
    for (int i = 0; i < 8; i++) beat.data[32 * i +: 32] = $urandom();
    beat.atom = -1;
    beat.overflow = 1'b0;
    beat.records = 0;
    beat.gap = random_gap();
    beat.urgent = 1'b0;
    send_queue.push_back(beat);
  endtask

  // FORCE RECEIVER
  int ready_mode = 0;          // 0 always, 1 random, 2 long stalls
  int ready_percent = 70;
  bit ready_block = 1'b0;
  int stall_left = 0;
  int open_left = 0;

  always @(posedge clk) begin
    #(drive_ns / 2.0);
    if (ready_block) begin
      force_ready = 1'b0;
    end else if (ready_mode == 0) begin
      force_ready = 1'b1;
    end else if (ready_mode == 1) begin
      force_ready = $urandom_range(0, 99) < ready_percent;
    end else begin
      if (stall_left > 0) begin
        stall_left--;
        force_ready = 1'b0;
      end else if (open_left > 0) begin
        open_left--;
        force_ready = $urandom_range(0, 99) < ready_percent;
      end else begin
        stall_left = $urandom_range(0, 3) == 0 ? $urandom_range(500, 3000) : $urandom_range(1, 60);
        open_left = $urandom_range(5, 400);
        force_ready = 1'b0;
      end
    end
  end

  // SCOREBOARD STATE
  typedef struct {
    int atom;
    bit overflow;
  } expect_t;

  expect_t expect_queue[$];
  int head_beat = 0;           // beats of the head atom already taken
  bit in_atom = 1'b0;          // an atom's records are still expected
  int records_left = 0;
  bit occupied = 1'b0;
  longint occupied_edge = 0;   // last edge at which the tile's contents changed
  int energy_taken = 0;        // energy beats since the last core reset
  int energy_history [8192];   // energy_taken by edge, modulo the size
  longint energy_edges[$];

  bit hold_shadow = 1'b0;
  longint hold_edge = 0;
  bit ctrl_pending = 1'b0;
  logic [31:0] param_shadow [64];

  longint core_assert = 0;     // edge after which rst_n fell
  longint core_release = Never;
  longint axi_assert = 0;
  longint axi_release = Never;
  int axi_release_edges = 0;
  bit axi_window = 1'b1;
  bit axi_ready_window = 1'b1;  // readies also low on the slave's first edge out of reset
  longint ready_fall_reset = -1;  // core_assert of the reset that ready_fall_edge belongs to
  longint ready_fall_edge = Never;
  longint settle_reset = -1;      // axi_assert of the reset that settle_edges counts for
  int settle_edges = 0;
  logic [40:0] axi_outputs_before;
  bit axi_change_allowed = 1'b1;  // the edge after the last sample may change the outputs

  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_held = 1'b0;
  logic [1:0] b_held_resp;
  bit r_held = 1'b0;
  logic [33:0] r_held_beat;
  bit force_held = 1'b0;
  logic [128:0] force_held_beat;

  initial begin
    for (int i = 0; i < 64; i++) param_shadow[i] = '0;
    for (int i = 0; i < 8192; i++) energy_history[i] = 0;
  end

  function automatic logic [128:0] expected_beat(expect_t entry, int beat);
    logic [131:0] line;
    line = force_mem[atom_output[entry.atom] + beat];
    if (beat == 0 && entry.overflow) line[54] = 1'b1;
    return {line[128], line[127:0]};
  endfunction

  function automatic int expected_length(expect_t entry);
    return 1 + (atom_count_n[entry.atom] > 32 ? 32 : atom_count_n[entry.atom]);
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // MONITOR
  // Every output is sampled at the falling edge, half a cycle before the rising edge
  // that transfers it. Sample k belongs to rising edge k.
  always @(negedge clk) begin
    longint k;
    bit slave_edge;
    bit core_window;
    bit core_axi_window;
    bit axi_quiet;
    bit port_closed;
    logic [40:0] axi_outputs;
    bit now_occupied;
    k = cycle + 1;
    slave_edge = axi_clk_en;
    atom_taken = 1'b0;
    if (k >= 4) begin
      core_window = k >= core_assert + 4 && k <= core_release + 2;

      // The AXI readies fall after the first slave edge at which the core reset has
      // reached the top. With the slower synchronizer that is the first one from edge
      // core_assert + 4 on, which can be a cycle after atom_ready falls.
      if (ready_fall_reset != core_assert && slave_edge && k >= core_assert + 4) begin
        ready_fall_reset = core_assert;
        ready_fall_edge = k;
      end
      core_axi_window = ready_fall_reset == core_assert && k > ready_fall_edge
                        && k <= core_release + 2;

      // atom input
      // HOLD acts at an atom boundary, so the records of an atom already begun are
      // still taken.
      if (hold_shadow && !ctrl_pending && k >= hold_edge + 4 && atom_ready && !in_atom) begin
        fail("atom_ready high between atoms while CTRL.HOLD is set");
      end
      if (atom_valid && atom_ready) begin
        atom_taken = 1'b1;
        if (send_queue[0].first) begin
          if (send_queue[0].atom >= 0) begin
            expect_queue.push_back('{send_queue[0].atom, send_queue[0].overflow});
          end
          records_left = send_queue[0].records;
          in_atom = records_left > 0;
        end else if (in_atom) begin
          records_left--;
          in_atom = records_left > 0;
        end
        occupied_edge = k;
      end

      // force output
      if (force_valid && expect_queue.size() == 0) begin
        fail($sformatf("force_valid high with no atom in the tile, beat %h first %b",
                       force_data, force_first));
      end else if (force_valid && force_ready) begin
        logic [128:0] wanted;
        wanted = expected_beat(expect_queue[0], head_beat);
        if ({force_first, force_data} !== wanted) begin
          fail($sformatf("atom %0d (tag %h) beat %0d: expected first %b data %h, got first %b data %h",
                         expect_queue[0].atom, atom_mem[atom_head[expect_queue[0].atom]][15:0],
                         head_beat, wanted[128], wanted[127:0], force_first, force_data));
        end
        if (head_beat == 0) begin
          energy_taken++;
          energy_edges.push_back(k);
        end
        head_beat++;
        if (head_beat == expected_length(expect_queue[0])) begin
          void'(expect_queue.pop_front());
          head_beat = 0;
          occupied_edge = k;
        end
      end
      if (force_held && !(k > core_assert && k <= core_release + 3)
          && (!force_valid || {force_first, force_data} !== force_held_beat)) begin
        fail($sformatf("force beat changed before it was taken: was %h, now valid %b %h",
                       force_held_beat, force_valid, {force_first, force_data}));
      end
      force_held = force_valid && !force_ready;
      force_held_beat = {force_first, force_data};
      energy_history[k % 8192] = energy_taken;

      // core reset
      if (k == core_assert + 3) begin
        expect_queue.delete();
        head_beat = 0;
        in_atom = 1'b0;
        records_left = 0;
        energy_taken = 0;
        hold_shadow = 1'b0;
        hold_edge = k;
        for (int i = 0; i < 64; i++) param_shadow[i] = '0;
        occupied_edge = k;
        force_held = 1'b0;
      end
      if (core_window && atom_ready) fail("atom_ready high during the core reset");
      if (core_window && force_valid) fail("force_valid high during the core reset");
      if (core_axi_window && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
        fail($sformatf("AXI ready high during the core reset after enabled edge %0d: aw %b w %b ar %b",
                       ready_fall_edge, s_axi_awready, s_axi_wready, s_axi_arready));
      end
      now_occupied = expect_queue.size() > 0 || in_atom;
      if (now_occupied != occupied) begin
        occupied = now_occupied;
        occupied_edge = k;
      end

      // AXI responses
      axi_quiet = axi_window && k > axi_assert && k >= axi_assert + 4;
      if (!axi_quiet) begin
        if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
          fail("write response changed before it was taken");
        end
        if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held_beat)) begin
          fail("read response changed before it was taken");
        end
        if (slave_edge) begin
          if (s_axi_bvalid && b_count >= min_int(aw_count, w_count)) begin
            fail("write response without a write");
          end
          if (s_axi_bvalid && s_axi_bresp == 2'd1) fail("write response EXOKAY");
          if (s_axi_rvalid && r_count >= ar_count) fail("read response without a read");
          if (s_axi_rvalid && s_axi_rresp == 2'd1) fail("read response EXOKAY");

          // one access at a time
          if (s_axi_arvalid && s_axi_arready && (ar_count > r_count || aw_count > b_count || w_count > b_count)) begin
            fail("read address taken while another access is unanswered");
          end
          if (s_axi_awvalid && s_axi_awready && (ar_count > r_count || aw_count > b_count)) begin
            fail("write address taken while another access is unanswered");
          end
          if (s_axi_wvalid && s_axi_wready && (ar_count > r_count || w_count > b_count)) begin
            fail("write data taken while another access is unanswered");
          end

          if (s_axi_awvalid && s_axi_awready) aw_count++;
          if (s_axi_wvalid && s_axi_wready) w_count++;
          if (s_axi_bvalid && s_axi_bready) b_count++;
          if (s_axi_arvalid && s_axi_arready) ar_count++;
          if (s_axi_rvalid && s_axi_rready) r_count++;
          b_held = s_axi_bvalid && !s_axi_bready;
          b_held_resp = s_axi_bresp;
          r_held = s_axi_rvalid && !s_axi_rready;
          r_held_beat = {s_axi_rresp, s_axi_rdata};
        end
      end

      // AXI output timing
      // The master samples the outputs over a whole axi_clk cycle, so they may change
      // only on a slave edge, or in an AXI reset until the edge that opens the port.
      // That edge is counted as if the synchronizer took three cycles, its longest.
      if (settle_reset != axi_assert) begin
        settle_reset = axi_assert;
        settle_edges = 0;
      end
      port_closed = k > axi_assert && settle_edges < 2;
      if (slave_edge && k >= axi_release + 4 && settle_edges < 2) settle_edges++;
      axi_outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     s_axi_bresp, s_axi_rresp, s_axi_rdata};
      if (k >= 5 && !axi_change_allowed && axi_outputs !== axi_outputs_before) begin
        fail($sformatf("AXI outputs changed on edge %0d, which is not an enabled edge: aw w ar b r %b to %b, bresp rresp %b to %b, rdata %h to %h",
                       k - 1, axi_outputs_before[40:36], axi_outputs[40:36], axi_outputs_before[35:32],
                       axi_outputs[35:32], axi_outputs_before[31:0], axi_outputs[31:0]));
      end
      axi_outputs_before = axi_outputs;
      axi_change_allowed = slave_edge || port_closed;

      // AXI reset
      // The outputs stay low from the reset until two slave edges after its release.
      // The synchronizer may release at edge axi_release + 2, so the edges counted are
      // the later ones.
      if (axi_window && k > axi_assert) begin
        if (k == axi_assert + 3) begin
          aw_count = 0;
          w_count = 0;
          b_count = 0;
          ar_count = 0;
          r_count = 0;
        end
        if (k >= axi_assert + 4) begin
          if (slave_edge && k >= axi_release + 3) axi_release_edges++;
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
            fail($sformatf("AXI outputs not low around the AXI reset: aw %b w %b ar %b b %b r %b",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
          end
          if (axi_release_edges >= 2) axi_window = 1'b0;
        end
        b_held = 1'b0;
        r_held = 1'b0;
      end else if (axi_ready_window && k > axi_assert) begin
        // The slave is held in reset on the two counted edges and raises a ready only on
        // an edge of its own, so a ready is first seen after the third counted edge.
        if (slave_edge) axi_release_edges++;
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail($sformatf("AXI ready high before the slave's first edge out of the AXI reset: aw %b w %b ar %b",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        end
        if (axi_release_edges >= 3) axi_ready_window = 1'b0;
      end
    end
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
    finish_run();
  end

  // CLOCK STEPS
  task automatic step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  // AXI MASTER
  // Signals change a little after a clk edge and handshakes are judged at the falling
  // edge before a clk edge that the enable lets through to the slave. An access ends
  // early when axi_rst_n is low, as a master in the same reset domain would abandon it.
  bit axi_random = 1'b0;

  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data,
                           input logic [3:0] strb, output logic [1:0] resp,
                           output longint done_edge, output bit answered);
    int aw_wait;
    int w_wait;
    int waited;
    bit aw_done;
    bit w_done;
    bit slave_edge;
    aw_wait = axi_random ? $urandom_range(0, 3) : 0;
    w_wait = axi_random ? $urandom_range(0, 3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    answered = 1'b0;
    resp = 2'b01;
    waited = 0;
    done_edge = 0;
    if ((addr & 20'hFFFFC) == CtrlAddr) ctrl_pending = 1'b1;
    while (axi_rst_n) begin
      s_axi_awvalid = !aw_done && aw_wait == 0;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && w_wait == 0;
      s_axi_wdata = data;
      s_axi_wstrb = strb;
      s_axi_bready = axi_random ? $urandom_range(0, 3) != 0 : 1'b1;
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge) begin
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
        if (s_axi_bvalid && s_axi_bready) begin
          resp = s_axi_bresp;
          answered = 1'b1;
          done_edge = cycle + 1;
        end
      end
      step();
      if (slave_edge && aw_wait > 0) aw_wait--;
      if (slave_edge && w_wait > 0) w_wait--;
      if (answered) break;
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI write to %h got no response", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    if (answered) note_write(addr, data, strb, resp, done_edge);
    ctrl_pending = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data,
                          output logic [1:0] resp, output longint address_edge,
                          output longint done_edge, output bit answered);
    int waited;
    bit ar_done;
    bit slave_edge;
    ar_done = 1'b0;
    answered = 1'b0;
    data = '0;
    resp = 2'b01;
    waited = 0;
    address_edge = 0;
    done_edge = 0;
    while (axi_rst_n) begin
      s_axi_arvalid = !ar_done;
      s_axi_araddr = addr;
      s_axi_rready = axi_random ? $urandom_range(0, 3) != 0 : 1'b1;
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge) begin
        if (s_axi_arvalid && s_axi_arready) begin
          ar_done = 1'b1;
          address_edge = cycle + 1;
        end
        if (s_axi_rvalid && s_axi_rready) begin
          data = s_axi_rdata;
          resp = s_axi_rresp;
          answered = 1'b1;
          done_edge = cycle + 1;
        end
      end
      step();
      if (answered) break;
      if (++waited > AxiTimeout) begin
        fail($sformatf("AXI read of %h got no response", addr));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  // A write and a read of one address offered in the same cycle. The write is served
  // first, so the read returns the new value.
  task automatic axi_write_and_read(input logic [19:0] addr, input logic [31:0] data,
                                    input logic [31:0] expected);
    int waited;
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit slave_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    longint b_edge;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    waited = 0;
    if ((addr & 20'hFFFFC) == CtrlAddr) ctrl_pending = 1'b1;
    while (!(b_done && r_done)) begin
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_arvalid = !ar_done;
      s_axi_araddr = addr;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge) begin
        if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
        if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
        if (s_axi_bvalid) begin
          b_done = 1'b1;
          bresp = s_axi_bresp;
          b_edge = cycle + 1;
        end
        if (s_axi_rvalid) begin
          if (!b_done) fail($sformatf("read of %h answered before the write offered with it", addr));
          r_done = 1'b1;
          rresp = s_axi_rresp;
          rdata = s_axi_rdata;
        end
      end
      step();
      if (++waited > AxiTimeout) begin
        fail($sformatf("write and read of %h got no response", addr));
        break;
      end
    end
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
    if (b_done) note_write(addr, data, 4'hF, bresp, b_edge);
    ctrl_pending = 1'b0;
    if (bresp != Okay || rresp != Okay || rdata != expected) begin
      fail($sformatf("write and read of %h: write %0d, read %0d data %h, expected OKAY and %h",
                     addr, bresp, rresp, rdata, expected));
    end
  endtask

  // Register writes from the vectors, offered back to back.
  task automatic axi_write_list(int first, int count);
    int aw_index;
    int w_index;
    int b_index;
    int waited;
    bit slave_edge;
    aw_index = 0;
    w_index = 0;
    b_index = 0;
    waited = 0;
    while (b_index < count) begin
      s_axi_awvalid = aw_index < count;
      s_axi_awaddr = axi_mem[first + min_int(aw_index, count - 1)][51:32];
      s_axi_wvalid = w_index < count;
      s_axi_wdata = axi_mem[first + min_int(w_index, count - 1)][31:0];
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge) begin
        if (s_axi_awvalid && s_axi_awready) aw_index++;
        if (s_axi_wvalid && s_axi_wready) w_index++;
        if (s_axi_bvalid) begin
          if (s_axi_bresp != Okay) begin
            fail($sformatf("write of %h to %h from axi.hex answered %0d",
                           axi_mem[first + b_index][31:0], axi_mem[first + b_index][51:32],
                           s_axi_bresp));
          end
          note_write(axi_mem[first + b_index][51:32], axi_mem[first + b_index][31:0], 4'hF,
                     s_axi_bresp, cycle + 1);
          b_index++;
          waited = 0;
        end
      end
      step();
      if (++waited > AxiTimeout) begin
        fail("register writes from axi.hex stopped");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  function automatic void note_write(logic [19:0] addr, logic [31:0] data, logic [3:0] strb,
                                     logic [1:0] resp, longint done_edge);
    logic [19:0] word;
    word = addr & 20'hFFFFC;
    if (resp != Okay || strb != 4'hF) return;
    if (word == CtrlAddr) begin
      hold_shadow = data[0];
      hold_edge = done_edge;
    end else if (is_param(word)) begin
      param_shadow[(word - ParamBase) >> 2] = data;
    end
  endfunction

  // REGISTER CHECKS
  task automatic write_expect(logic [19:0] addr, logic [31:0] data, logic [3:0] strb,
                              logic [1:0] expected);
    logic [1:0] resp;
    longint done_edge;
    bit answered;
    axi_write(addr, data, strb, resp, done_edge, answered);
    if (answered && resp != expected) begin
      fail($sformatf("write of %h to %h with strobe %h answered %0d, expected %0d", data, addr,
                     strb, resp, expected));
    end
  endtask

  task automatic set_hold(bit hold);
    write_expect(CtrlAddr, {31'b0, hold}, 4'hF, Okay);
  endtask

  task automatic check_read(logic [19:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    longint address_edge;
    longint done_edge;
    bit answered;
    axi_read(addr, data, resp, address_edge, done_edge, answered);
    if (answered) judge_read(addr, data, resp, address_edge, done_edge);
  endtask

  task automatic read_and_check(logic [19:0] addr);
    logic [31:0] data;
    check_read(addr, data);
  endtask

  function automatic bit hold_known(longint address_edge);
    return !ctrl_pending && hold_edge + 4 <= address_edge;
  endfunction

  function automatic void judge_read(logic [19:0] addr, logic [31:0] data, logic [1:0] resp,
                                     longint address_edge, longint done_edge);
    logic [19:0] word;
    logic [1:0] want_resp;
    word = addr & 20'hFFFFC;
    want_resp = Okay;
    if (word == 20'h0) begin
      if (data != IdValue) fail($sformatf("ID read %h at %h", data, addr));
    end else if (word == CtrlAddr) begin
      if (hold_known(address_edge) && data[0] != hold_shadow) begin
        fail($sformatf("CTRL reads %h, HOLD should be %b", data, hold_shadow));
      end
    end else if (word == StatusAddr) begin
      judge_status(data, address_edge, done_edge);
    end else if (word == AtomsAddr) begin
      judge_atoms(data, address_edge, done_edge);
    end else if (is_param(word)) begin
      int index;
      index = int'((word - ParamBase) >> 2);
      if (data != (param_shadow[index] & param_mask(index))) begin
        fail($sformatf("PARAM at %h reads %h, expected %h", word, data,
                       param_shadow[index] & param_mask(index)));
      end
    end else if (is_weight(word)) begin
      want_resp = SlvErr;
      if (data != 0) fail($sformatf("WEIGHT read at %h returned %h", addr, data));
    end else begin
      want_resp = DecErr;
      if (data != 0) fail($sformatf("unmapped read at %h returned %h", addr, data));
    end
    if (resp != want_resp) begin
      fail($sformatf("read of %h answered %0d, expected %0d", addr, resp, want_resp));
    end
  endfunction

  // IDLE is judged only where the tile's contents and HOLD were steady around the read,
  // because the flag passes through registers on its way to the port.
  function automatic void judge_status(logic [31:0] data, longint address_edge,
                                       longint done_edge);
    int columns;
    columns = int'(data[15:8]);
    if (lane_columns == 0) lane_columns = columns;
    if (columns != lane_columns || !(columns inside {6, 8, 12, 16})) begin
      fail($sformatf("STATUS reads %h, lane columns %0d", data, columns));
    end
    if (!hold_known(address_edge)) return;
    if (data[1] != hold_shadow) fail($sformatf("STATUS reads %h, HOLD should be %b", data, hold_shadow));
    if (!hold_shadow && data[0]) fail($sformatf("STATUS reads %h, IDLE set without HOLD", data));
    if (hold_shadow && occupied_edge + 16 <= address_edge && data[0] != !occupied) begin
      fail($sformatf("STATUS reads %h, IDLE should be %b", data, !occupied));
    end
  endfunction

  function automatic void judge_atoms(logic [31:0] data, longint address_edge, longint done_edge);
    int low;
    int high;
    low = address_edge - 8 <= core_assert + 3 ? 0 : energy_history[(address_edge - 8) % 8192];
    high = energy_taken + 2;
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("ATOMS reads %0d, expected %0d to %0d", data, low, high));
    end
  endfunction

  task automatic check_atoms_exact();
    logic [31:0] data;
    steps(20);
    check_read(AtomsAddr, data);
    if (data != energy_taken) fail($sformatf("ATOMS reads %0d after %0d energy beats", data, energy_taken));
  endtask

  task automatic check_params();
    for (int i = 0; i < 64; i++) read_and_check(ParamBase + 20'(4 * i));
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    for (int tries = 0; tries < 3000; tries++) begin
      check_read(StatusAddr, data);
      if (data[0]) return;
      steps(8);
    end
    fail("STATUS.IDLE never came");
  endtask

  // Load PARAM and WEIGHT from the vectors with the tile held and idle.
  task automatic load_network();
    set_hold(1'b1);
    wait_idle();
    axi_write_list(0, axi_count);
    check_params();
    set_hold(1'b0);
  endtask

  task automatic write_params_only();
    for (int i = 0; i < axi_count; i++) begin
      if (is_param(axi_mem[i][51:32])) write_expect(axi_mem[i][51:32], axi_mem[i][31:0], 4'hF, Okay);
    end
  endtask

  task automatic restore_params();
    set_hold(1'b1);
    wait_idle();
    write_params_only();
    check_params();
    set_hold(1'b0);
  endtask

  function automatic bit drained();
    return send_queue.size() == 0 && !atom_valid && expect_queue.size() == 0;
  endfunction

  task automatic wait_drain(int limit = DrainTimeout);
    int waited;
    waited = 0;
    while (!drained()) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d beats to send, %0d atoms expected",
                       limit, send_queue.size(), expect_queue.size()));
        finish_run();
      end
    end
  endtask

  // Queue the case again and wait until an atom's records are being taken.
  task automatic wait_in_atom(int beats_left = 1);
    int waited;
    waited = 0;
    send_all();
    while (!(in_atom && records_left >= beats_left)) begin
      step();
      if (++waited > 100000) begin
        fail("no atom was in progress");
        finish_run();
      end
    end
  endtask

  // Random register reads that are allowed while atoms flow.
  task automatic traffic_reads(int limit);
    logic [19:0] addr;
    int picked;
    int count;
    count = 0;
    while (!drained() && count < limit) begin
      picked = $urandom_range(0, 9);
      if (picked < 3) addr = StatusAddr;
      else if (picked < 6) addr = ParamBase + 20'(4 * $urandom_range(0, 63));
      else if (picked < 7) addr = AtomsAddr;
      else if (picked < 8) addr = CtrlAddr;
      else if (picked < 9) addr = 20'h00000;
      else addr = WeightBase + 20'(4 * $urandom_range(0, 12287));
      read_and_check(addr);
      steps($urandom_range(0, 40));
      count++;
    end
  endtask

  // ATOM LISTS
  task automatic send_all(int stray_percent = 0, int cut_percent = 0);
    foreach (traffic[i]) begin
      if ($urandom_range(0, 99) < stray_percent) send_stray_beat();
      if ($urandom_range(0, 99) < cut_percent) send_cut_atom(traffic[$urandom_range(0, traffic.size() - 1)]);
      send_atom(traffic[i]);
    end
  endtask

  task automatic use_atoms(int first, int last);
    for (int i = first; i <= last; i++) traffic.push_back(i);
  endtask

  // An atom without records has all descriptors zero, so its output depends on the
  // weights alone and not on the parameters that a core reset clears.
  function automatic int find_empty_atom();
    foreach (atom_head[i]) begin
      if (atom_count_n[i] == 0 && loaded_image.exists(int'(bias_quarter(int'(atom_mem[atom_head[i]][23:22]))))) begin
        return i;
      end
    end
    return -1;
  endfunction

  // FIGURES
  task automatic report_columns();
    logic [31:0] data;
    check_read(StatusAddr, data);
    $display("FIGURE lane_columns %0d", data[15:8]);
  endtask

  // The first eight atoms fill the tile. Once the input stops, the atoms still inside
  // leave faster than the tile runs at full load (about 150 cycles apart instead of
  // over 200), so the last eight are left out as well. The figure is held to the rate
  // by the sign-off goal on cycles per atom, which needs the run itself to pass.
  task automatic report_cycles_per_atom();
    int count;
    int first;
    int last;
    int cycles;
    longint span;
    count = energy_edges.size();
    first = count >= 16 ? 8 : count / 2;
    last = count >= 24 ? count - 9 : count - 1;
    if (last - first < 2) begin
      fail("too few atoms to measure cycles per atom");
      return;
    end
    span = energy_edges[last] - energy_edges[first];
    cycles = (span + (last - first) / 2) / (last - first);
    $display("FIGURE cycles_per_atom %0d", cycles);
  endtask

  // TESTS
  task automatic use_case(input string name, input string forces = "forces.hex");
    int first;
    add_atoms(name, forces, first);
    use_atoms(first, atom_head.size() - 1);
  endtask

  task automatic test_workload();
    add_writes("workload");
    use_case("workload");
    report_columns();
    load_network();
    energy_edges.delete();
    ready_mode = 0;
    send_all();
    send_all();
    send_all();
    wait_drain();
    report_cycles_per_atom();
    check_atoms_exact();
  endtask

  task automatic test_mixed();
    add_writes("mixed");
    add_writes("edge");
    use_case("mixed");
    use_case("edge");
    load_network();
    ready_mode = 1;
    ready_percent = 80;
    gap_percent = 20;
    for (int pass = 0; pass < 2; pass++) begin
      send_all(10, 10);
      traffic_reads(1000000);
      wait_drain();
      check_atoms_exact();
    end
    empty_bursts();
  endtask

  // Empty atoms back to back into an idle tile, then an atom of three records or more.
  // The lanes take the first four, the descriptor output holds the next ones, and the
  // pair stage then holds the longer atom's first record for the sums of the atom
  // before it, with its later records still in flight.
  task automatic empty_bursts();
    int empty;
    int longer;
    empty = find_empty_atom();
    longer = -1;
    foreach (traffic[i]) begin
      if (longer < 0 && atom_count_n[traffic[i]] >= 3 && atom_count_n[traffic[i]] <= 32) longer = traffic[i];
    end
    if (empty < 0 || longer < 0) begin
      fail("the bursts need an empty atom and one of 3 to 32 records");
      return;
    end
    ready_mode = 0;
    gap_percent = 0;
    for (int count = 5; count <= 11; count++) begin
      steps(20);
      repeat (count) send_atom(empty);
      send_atom(longer);
      wait_drain(20000);
    end
    check_atoms_exact();
  endtask

  // Atoms of 32 records and more are offered again with up to 63 records. The records
  // beyond the 32nd are random, and the output is the atom's own with overflow_total.
  task automatic test_overflow();
    int first;
    add_writes("overflow");
    add_writes("workload");
    use_case("overflow");
    add_atoms("workload", "forces.hex", first);
    load_network();
    ready_mode = 1;
    ready_percent = 85;
    gap_percent = 15;
    foreach (traffic[i]) begin
      send_atom(traffic[i]);
      if (atom_count_n[traffic[i]] >= 32) begin
        send_atom(traffic[i], $urandom_range(atom_count_n[traffic[i]] > 33 ? atom_count_n[traffic[i]] : 33, 63));
      end
    end
    for (int i = first; i < atom_head.size(); i++) begin
      send_atom(i, i % 2 == 0 ? 63 : $urandom_range(33, 62));
    end
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();
  endtask

  task automatic test_stalls();
    add_writes("reset");
    add_writes("overflow");
    use_case("reset");
    use_case("overflow");
    load_network();
    gap_percent = 10;
    ready_block = 1'b1;
    send_all(5, 5);
    steps(6000);
    ready_block = 1'b0;
    ready_mode = 2;
    ready_percent = 60;
    send_all(5, 5);
    send_all();
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();
  endtask

  // Unmapped addresses, including the mapped ones with one high address bit set.
  logic [19:0] unmapped [34] = '{20'h00010, 20'h00014, 20'h00018, 20'h0001C, 20'h00020, 20'h00040,
                               20'h00080, 20'h000FC, 20'h00200, 20'h00204, 20'h00300, 20'h00400,
                               20'h00800, 20'h01000, 20'h02000, 20'h04000, 20'h08000, 20'h0FFFC,
                               20'h1C000, 20'h1FFFC, 20'h20000, 20'h20004, 20'h20100, 20'h2BFFC,
                               20'h40004, 20'h40140, 20'h80000, 20'h80004, 20'h90000, 20'hFFFFC,
                               20'h08104, 20'h04184, 20'h00504, 20'h00908};

  task automatic corrupt_biases(logic [1:0] expected);
    for (int e = 0; e < 4; e++) begin
      logic [19:0] base;
      base = bias_quarter(e);
      for (int q = 0; q < 4; q++) begin
        write_expect(base + 20'(4 * q), image_word(base + 20'(4 * q)) ^ 32'h0000_4000 ^ 32'(q << 20),
                     4'hF, expected);
      end
    end
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] saved;
    add_writes("reset");
    use_case("reset");
    axi_random = 1'b1;

    // registers out of reset
    read_and_check(20'h00000);
    read_and_check(20'h00001);
    read_and_check(20'h00002);
    read_and_check(20'h00003);
    check_read(CtrlAddr, data);
    if (data[0]) fail("CTRL.HOLD set out of reset");
    read_and_check(StatusAddr);
    check_read(AtomsAddr, data);
    if (data != 0) fail($sformatf("ATOMS reads %0d out of reset", data));
    check_params();

    // decode
    foreach (unmapped[i]) read_and_check(unmapped[i]);
    read_and_check(WeightBase);
    read_and_check(20'h10004);
    read_and_check(20'h1BFFC);
    read_and_check(20'h1BFFF);
    read_and_check(20'h15550);
    foreach (unmapped[i]) write_expect(unmapped[i], $urandom() | 32'h1, 4'hF, DecErr);
    write_expect(20'h00000, 32'h1234_5678, 4'hF, SlvErr);
    read_and_check(20'h00000);

    // refused while not idle
    write_expect(ParamBase + 20'h40, 32'h1357_9BDF, 4'hF, SlvErr);
    write_expect(ParamBase, 32'hFFFF, 4'hF, SlvErr);
    corrupt_biases(SlvErr);
    check_params();

    // strobes
    write_expect(CtrlAddr, 32'h1, 4'h1, SlvErr);
    write_expect(CtrlAddr, 32'h1, 4'h7, SlvErr);
    write_expect(CtrlAddr, 32'h1, 4'hB, SlvErr);
    write_expect(CtrlAddr, 32'h1, 4'h0, SlvErr);
    read_and_check(CtrlAddr);
    steps(10);
    if (!atom_ready) fail("atom_ready low after a refused CTRL write");

    // write and read together
    axi_write_and_read(CtrlAddr, 32'h1, 32'h1);
    axi_write_and_read(CtrlAddr, 32'h0, 32'h0);
    read_and_check(StatusAddr);

    // load with HOLD and check the idle-only writes
    load_network();
    set_hold(1'b1);
    wait_idle();
    saved = param_shadow[16];
    write_expect(ParamBase + 20'h40, 32'hA5A5_5A5A, 4'hE, SlvErr);
    write_expect(ParamBase + 20'h40, 32'hA5A5_5A5A, 4'h8, SlvErr);
    read_and_check(ParamBase + 20'h40);
    axi_write_and_read(ParamBase + 20'h40, 32'hA5A5_5A5A, 32'hA5A5_5A5A);
    axi_write_and_read(ParamBase + 20'h43, saved, saved);
    write_expect(ParamBase + 20'hFC, 32'hFFFF_FFFF, 4'hF, Okay);
    write_expect(ParamBase + 20'h08, 32'hFFFF_FFFF, 4'hF, Okay);
    write_expect(ParamBase + 20'h3C, 32'hFFFF_FFFF, 4'hF, Okay);
    write_expect(ParamBase + 20'h70, 32'hFFFF_FFFF, 4'hF, Okay);
    write_expect(ParamBase + 20'h88, 32'hFFFF_FFFF, 4'hF, Okay);
    for (int i = 0; i < axi_count; i++) begin
      if ((axi_mem[i][51:32] & 20'hFFFFC) == ParamBase) begin
        write_expect(ParamBase, axi_mem[i][31:0] | 32'hFFFF_0000, 4'hF, Okay);
      end
      if ((axi_mem[i][51:32] & 20'hFFFFC) == ParamBase + 20'h80) begin
        write_expect(ParamBase + 20'h82, axi_mem[i][31:0] | 32'h5A5A_0000, 4'hF, Okay);
      end
    end
    check_params();
    write_expect(20'h0000C, 32'hFFFF_FFFF, 4'hF, SlvErr);
    write_expect(20'h00008, 32'h0, 4'hF, SlvErr);
    check_read(AtomsAddr, data);
    if (data != 0) fail($sformatf("ATOMS reads %0d after a write to it", data));
    read_and_check(StatusAddr);

    // A refused strobe must neither stage nor commit, so each bias group ends up as
    // loaded only if the refused writes changed nothing.
    for (int e = 0; e < 4; e++) begin
      logic [19:0] base;
      base = bias_quarter(e);
      write_expect(base, image_word(base), 4'hF, Okay);
      write_expect(base, image_word(base) ^ 32'h0000_4000, 4'h3, SlvErr);
      write_expect(base, image_word(base) ^ 32'h0000_4000, 4'hB, SlvErr);
      write_expect(base + 20'h4, image_word(base + 20'h4), 4'hF, Okay);
      write_expect(base + 20'h8, image_word(base + 20'h8), 4'hF, Okay);
      write_expect(base + 20'hC, image_word(base + 20'hC) ^ 32'h0400_0000, 4'h7, SlvErr);
      write_expect(base + 20'hC, image_word(base + 20'hC), 4'hF, Okay);
    end
    read_and_check(WeightBase);
    set_hold(1'b0);

    // traffic with reads, refused writes and a hold in mid-atom
    ready_mode = 1;
    ready_percent = 75;
    gap_percent = 10;
    send_all(5, 5);
    traffic_reads(20);
    write_expect(ParamBase + 20'h40, 32'h0BAD_0BAD, 4'hF, SlvErr);
    write_expect(20'h00104, 32'h0BAD_0BAD, 4'hF, SlvErr);
    corrupt_biases(SlvErr);
    traffic_reads(1000000);
    wait_drain();

    // HOLD set in mid-atom stops the input at the end of that atom
    wait_in_atom(3);
    set_hold(1'b1);
    steps(300);
    read_and_check(StatusAddr);
    read_and_check(CtrlAddr);
    set_hold(1'b0);
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();
    check_params();

    // STATUS.IDLE drain: an atom stays in the tile while the output is blocked
    ready_block = 1'b1;
    send_atom(traffic[0]);
    wait_send_empty();
    set_hold(1'b1);
    for (int i = 0; i < 4; i++) begin
      check_read(StatusAddr, data);
      if (data[0]) fail("STATUS.IDLE set with atoms in the tile");
    end
    write_expect(ParamBase + 20'h40, 32'h0BAD_0BAD, 4'hF, SlvErr);
    corrupt_biases(SlvErr);
    ready_block = 1'b0;
    ready_mode = 1;
    wait_idle();
    check_atoms_exact();
    check_params();
    set_hold(1'b0);
    send_all();
    wait_drain();
    check_atoms_exact();
  endtask


  task automatic wait_send_empty();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || atom_valid) begin
      step();
      if (++waited > 100000) begin
        fail("atoms were not taken");
        finish_run();
      end
    end
  endtask

  // An access caught by a core reset is answered OKAY or SLVERR, or waits.
  task automatic caught_read();
    logic [31:0] data;
    logic [1:0] resp;
    longint address_edge;
    longint done_edge;
    bit answered;
    axi_read(20'h00000, data, resp, address_edge, done_edge, answered);
    if (answered && !(resp == Okay && data == IdValue) && resp != SlvErr) begin
      fail($sformatf("ID read caught by the core reset answered %0d data %h", resp, data));
    end
  endtask

  task automatic caught_write(logic [19:0] addr, logic [31:0] data);
    logic [1:0] resp;
    longint done_edge;
    bit answered;
    axi_write(addr, data, 4'hF, resp, done_edge, answered);
    if (answered && resp != Okay && resp != SlvErr) begin
      fail($sformatf("write to %h caught by the core reset answered %0d", addr, resp));
    end
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    core_assert = cycle;
    core_release = Never;
    steps(length);
    rst_n = 1'b1;
    core_release = cycle;
  endtask

  // The header replaces whatever the sender offers as rst_n falls and stays on the bus
  // through the release. The tile may still take it in the two or three cycles before
  // its reset acts, and that atom is lost, so the header is then offered again.
  task automatic reset_under_header(int atom, int length);
    int waited;
    rst_n = 1'b0;
    core_assert = cycle;
    core_release = Never;
    atom_valid = 1'b0;
    send_queue.delete();
    gap_loaded = 1'b0;
    send_atom(atom, 0, 1'b1);
    repeat (length) begin
      step();
      if (send_queue.size() == 0) begin
        note("header taken before the reset acted, offered again");
        send_atom(atom, 0, 1'b1);
      end
    end
    rst_n = 1'b1;
    core_release = cycle;
    waited = 0;
    while (send_queue.size() > 0 || atom_valid) begin
      step();
      if (++waited > 1000) begin
        fail("header held through the core reset not taken 1,000 cycles after the release");
        finish_run();
      end
    end
    note($sformatf("header held through the core reset taken %0d cycles after the release", waited));
  endtask

  task automatic test_core_reset();
    int empty_atom;
    int first;
    logic [31:0] data;
    add_writes("reset");
    add_writes("workload");
    add_writes("mixed", "axi.hex", 1'b0);
    use_case("reset");
    add_atoms("mixed", "forces.hex", first);
    empty_atom = find_empty_atom();
    if (empty_atom < 0) begin
      fail("no atom without records to offer right after a core reset");
      return;
    end
    load_network();
    ready_mode = 1;
    ready_percent = 80;
    gap_percent = 10;
    scramble = 1'b1;

    // reset in mid-atom while the sender holds a record beat
    wait_in_atom(5);
    note("core reset in mid-atom");
    send_pause = 1'b1;
    fork
      caught_read();
      begin
        step();
        core_reset($urandom_range(3, 20));
        set_hold(1'b1);
      end
    join
    check_read(CtrlAddr, data);
    check_read(AtomsAddr, data);
    if (data != 0) fail($sformatf("ATOMS reads %0d after the core reset", data));
    check_params();
    wait_idle();
    write_params_only();
    check_params();
    set_hold(1'b0);
    send_pause = 1'b0;
    traffic_reads(30);

    // reset in mid-output with the receiver stalled, then an atom and an access offered
    // in the first cycle after it
    freeze_mid_output();
    note("core reset in mid-output");
    steps(5);
    core_reset($urandom_range(3, 12));
    send_atom(empty_atom, 0, 1'b1);
    ready_block = 1'b0;
    set_hold(1'b1);
    wait_idle();
    write_params_only();
    check_params();
    set_hold(1'b0);
    send_pause = 1'b0;

    // a long reset with a register write waiting
    wait_in_atom(5);
    note("long core reset");
    send_pause = 1'b1;
    fork
      caught_write(CtrlAddr, 32'h1);
      begin
        step();
        core_reset(200);
      end
    join
    read_and_check(StatusAddr);
    read_and_check(CtrlAddr);
    restore_params();
    send_pause = 1'b0;
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();

    // reset while idle with a parameter write caught by it
    set_hold(1'b1);
    wait_idle();
    note("core reset while idle");
    fork
      caught_write(ParamBase + 20'h40, 32'h7777_7777);
      begin
        core_reset($urandom_range(3, 12));
      end
    join
    check_params();
    read_and_check(StatusAddr);
    restore_params();
    send_all();
    wait_drain();
    check_atoms_exact();

    // header held through the reset and its release, idle and in mid-traffic
    for (int pass = 0; pass < 3; pass++) begin
      if (pass > 0) begin
        send_all();
        steps($urandom_range(300, 900));
      end
      note(pass == 0 ? "core reset under a header, idle" : "core reset under a header, in mid-traffic");
      ready_block = pass == 2;
      send_pause = 1'b1;
      reset_under_header(empty_atom, $urandom_range(6, 20));
      ready_block = 1'b0;
      restore_params();
      send_pause = 1'b0;
      send_all();
      wait_drain(40000);
      if (energy_taken != 1 + traffic.size()) begin
        fail($sformatf("%0d energy beats after the reset under a header, %0d atoms offered", energy_taken,
                       1 + traffic.size()));
      end
      check_atoms_exact();
    end
  endtask

  // Leave the longest atom of the case in mid-output with the receiver stalled and
  // nothing else in the tile or on the input.
  task automatic freeze_mid_output();
    int longest;
    int waited;
    longest = traffic[0];
    foreach (traffic[i]) begin
      if (atom_count_n[traffic[i]] > atom_count_n[longest]) longest = traffic[i];
    end
    send_pause = 1'b1;
    while (atom_valid || in_atom) step();
    send_queue.delete();
    while (expect_queue.size() > 0) step();
    ready_block = 1'b1;
    send_atom(longest, 0, 1'b1);
    waited = 0;
    while (atom_valid || in_atom || send_queue.size() > 0 || !force_valid) begin
      step();
      if (++waited > 100000) begin
        fail("the atom for the reset in mid-output gave no output");
        finish_run();
      end
    end
    ready_block = 1'b0;
    while (head_beat < 2) step();
    ready_block = 1'b1;
  endtask

  task automatic axi_reset(int length, bit clock_low);
    axi_rst_n = 1'b0;
    axi_assert = cycle;
    axi_release = Never;
    axi_release_edges = 0;
    axi_window = 1'b1;
    axi_ready_window = 1'b1;
    if (clock_low) en_hold_low = 1'b1;
    steps(length);
    axi_rst_n = 1'b1;
    axi_release = cycle;
  endtask

  task automatic start_axi_clock(int delay);
    steps(delay);
    en_hold_low = 1'b0;
  endtask

  // Find a weight group written as quarters 0 to 3 in a row, at or after a line.
  function automatic int find_group(int from);
    for (int i = from; i + 3 < axi_count; i++) begin
      logic [19:0] addr;
      addr = axi_mem[i][51:32];
      if (is_weight(addr) && addr[3:0] == 4'h0 && axi_mem[i + 1][51:32] == addr + 20'h4
          && axi_mem[i + 2][51:32] == addr + 20'h8 && axi_mem[i + 3][51:32] == addr + 20'hC) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Write part of a group, then reset the AXI port with a write of the next quarter on
  // the bus. The group is written again from quarter 0.
  task automatic cut_group(int group, int quarters, bit clock_low);
    logic [31:0] data;
    axi_write_list(group, quarters);
    fork
      begin
        logic [1:0] resp;
        longint done_edge;
        bit answered;
        axi_write(axi_mem[group + quarters][51:32], axi_mem[group + quarters][31:0] ^ 32'hFFFF,
                  4'hF, resp, done_edge, answered);
      end
      begin
        step();
        axi_reset($urandom_range(2, 10), clock_low);
      end
    join
    if (clock_low) begin
      fork
        start_axi_clock(8);
        check_read(CtrlAddr, data);
      join
    end else begin
      check_read(CtrlAddr, data);
    end
    if (data[0] != 1'b1) fail("CTRL.HOLD lost in the AXI reset");
    axi_write_list(group, 4);
  endtask

  task automatic test_axi_reset();
    int group;
    int next;
    logic [31:0] data;
    logic [31:0] saved;
    add_writes("reset");
    use_case("reset");
    axi_random = 1'b1;

    // interrupted load
    set_hold(1'b1);
    wait_idle();
    group = find_group(axi_count / 3);
    if (group < 0) begin
      fail("axi.hex has no weight group written in order");
      return;
    end
    axi_write_list(0, group);
    cut_group(group, 2, 1'b0);
    next = find_group(group + 4 + (axi_count - group) / 2);
    if (next < 0) next = group + 4;
    axi_write_list(group + 4, next - group - 4);
    cut_group(next, 3, 1'b1);
    axi_write_list(next + 4, axi_count - next - 4);
    check_params();

    // A write whose data was taken before the reset has taken effect.
    saved = param_shadow[17];
    write_then_reset(ParamBase + 20'h44, 32'h0F1E_2D3C, 1'b1);
    read_and_check(ParamBase + 20'h44);
    write_expect(ParamBase + 20'h44, saved, 4'hF, Okay);
    write_then_reset(ParamBase + 20'h44, 32'h0F1E_2D3C, 1'b0);
    read_and_check(ParamBase + 20'h44);
    check_params();
    set_hold(1'b0);

    // traffic through AXI resets
    ready_mode = 1;
    ready_percent = 80;
    gap_percent = 10;
    scramble = 1'b1;
    send_all(5, 5);
    traffic_reads(15);
    fork
      read_and_check(StatusAddr);
      begin
        axi_reset($urandom_range(2, 30), 1'b0);
      end
    join
    read_and_check(ParamBase + 20'h40);
    traffic_reads(15);
    fork
      read_and_check(ParamBase);
      begin
        step();
        axi_reset($urandom_range(2, 30), 1'b1);
      end
    join
    fork
      start_axi_clock($urandom_range(1, 20));
      read_and_check(ParamBase + 20'h48);
    join
    traffic_reads(1000000);
    wait_drain();

    // short resets with a read offered from the release on, at both phases of the
    // enable and with the enable held low past the release
    for (int i = 0; i < 6; i++) begin
      axi_reset(2 + i % 3, i >= 3);
      if (i >= 3) begin
        fork
          start_axi_clock(2 + 2 * i);
          read_and_check(CtrlAddr);
        join
      end else begin
        read_and_check(CtrlAddr);
      end
    end

    // hold across an AXI reset
    wait_in_atom(3);
    set_hold(1'b1);
    steps(50);
    axi_reset(5, 1'b0);
    read_and_check(StatusAddr);
    read_and_check(CtrlAddr);
    steps(100);
    set_hold(1'b0);
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();
    check_params();
  endtask

  // Offer a write and reset the AXI port once its data is taken, or, without data,
  // once the address has been offered for a while.
  task automatic write_then_reset(logic [19:0] addr, logic [31:0] data, bit with_data);
    bit aw_done;
    bit w_done;
    bit slave_edge;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(with_data ? w_done && aw_done : waited >= 6)) begin
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = addr;
      s_axi_wvalid = with_data && !w_done;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b0;
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge && s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (slave_edge && s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      step();
      if (++waited > AxiTimeout) begin
        fail("write before the AXI reset was not taken");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_reset($urandom_range(2, 8), 1'b0);
    s_axi_bready = 1'b1;
    if (with_data) param_shadow[(addr - ParamBase) >> 2] = data;
  endtask

  // A read of CTRL and a write of 1 to it offered in a core reset and held through the
  // release, the write at a given offset after the read. The reset clears CTRL, so the
  // read returns 1 only if the write was served first. Offsets count cycles from the
  // edge after which rst_n falls.
  task automatic write_first_in_reset(int read_at, int write_at, int release_at);
    longint start;
    longint ar_edge;
    longint aw_edge;
    longint w_edge;
    longint b_edge;
    bit b_done;
    bit r_done;
    bit slave_edge;
    logic [1:0] bresp;
    logic [1:0] rresp;
    logic [31:0] rdata;
    int waited;
    start = cycle;
    {ar_edge, aw_edge, w_edge, b_edge} = '0;
    {b_done, r_done} = '0;
    waited = 0;
    rst_n = 1'b0;
    core_assert = cycle;
    core_release = Never;
    ctrl_pending = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    while (!(b_done && r_done && rst_n)) begin
      if (cycle - start == read_at) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = CtrlAddr;
      end
      if (cycle - start == write_at) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = CtrlAddr;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'h1;
        s_axi_wstrb = 4'hF;
      end
      if (cycle - start == release_at) begin
        rst_n = 1'b1;
        core_release = cycle;
      end
      @(negedge clk);
      slave_edge = axi_clk_en;
      if (slave_edge) begin
        if (s_axi_arvalid && s_axi_arready) ar_edge = cycle + 1;
        if (s_axi_awvalid && s_axi_awready) aw_edge = cycle + 1;
        if (s_axi_wvalid && s_axi_wready) w_edge = cycle + 1;
        if (s_axi_bvalid) begin
          b_done = 1'b1;
          bresp = s_axi_bresp;
          b_edge = cycle + 1;
        end
        if (s_axi_rvalid) begin
          r_done = 1'b1;
          rresp = s_axi_rresp;
          rdata = s_axi_rdata;
        end
      end
      step();
      if (ar_edge != 0) s_axi_arvalid = 1'b0;
      if (aw_edge != 0) s_axi_awvalid = 1'b0;
      if (w_edge != 0) s_axi_wvalid = 1'b0;
      if (++waited > AxiTimeout) begin
        fail($sformatf("read and write of CTRL offered in the core reset after edge %0d got no response", start));
        break;
      end
    end
    {s_axi_awvalid, s_axi_wvalid, s_axi_arvalid} = '0;
    if (!rst_n) begin
      rst_n = 1'b1;
      core_release = cycle;
    end
    ctrl_pending = 1'b0;
    if (b_done) note_write(CtrlAddr, 32'h1, 4'hF, bresp, b_edge);
    note($sformatf("core reset after edge %0d, read after edge %0d, write after edge %0d, release after edge %0d: write taken at edge %0d, read at edge %0d",
                   start, start + read_at, start + write_at, start + release_at, w_edge, ar_edge));
    if (aw_edge != w_edge) begin
      fail($sformatf("write to CTRL: address taken at edge %0d and data at edge %0d", aw_edge, w_edge));
    end
    if (ar_edge != 0 && !(w_edge != 0 && w_edge < ar_edge)) begin
      fail($sformatf("core reset after edge %0d: read of CTRL taken at edge %0d, before the write offered after edge %0d (taken at edge %0d)",
                     start, ar_edge, start + write_at, w_edge));
    end
    if (b_done && bresp != Okay) begin
      fail($sformatf("write to CTRL offered in the core reset after edge %0d answered %0d", start, bresp));
    end
    if (r_done && (rresp != Okay || rdata != 32'h1)) begin
      fail($sformatf("core reset after edge %0d: read of CTRL returned %h with response %0d, expected 1 and OKAY",
                     start, rdata, rresp));
    end
  endtask

  // Start a core reset after an edge whose next edge is a slave edge, or is not.
  task automatic align_reset(bit next_on_slave_edge);
    steps(6);
    while (axi_clk_en != next_on_slave_edge) step();
  endtask

  task automatic test_write_first();
    int fall;
    int read_at;
    add_writes("reset");
    use_case("reset");

    // The first case is placed at fixed edges, with the reset reaching the top's
    // registers between slave edges.
    while (cycle < 140) step();
    write_first_in_reset(5, 11, 16);

    // Both phases of the enable, with the write one to four slave edges after the read.
    // The read is offered a cycle after the latest slave edge at which the readies may
    // fall, and the release comes five cycles after the write.
    for (int phase = 0; phase < 2; phase++) begin
      for (int later = 1; later <= 4; later++) begin
        align_reset(phase == 1);
        fall = phase == 1 ? 5 : 4;
        read_at = fall + 1;
        write_first_in_reset(read_at, read_at + 2 * later, read_at + 2 * later + 5);
      end
    end

    // Reads offered from five cycles before to six cycles after a core reset starts,
    // on both phases, so that the reset reaches the top while a ready is high and a
    // ready that falls late is seen.
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -5; offset <= 6; offset++) begin
        align_reset(phase == 1);
        fork
          begin
            steps(offset > 0 ? offset : 0);
            caught_read();
          end
          begin
            steps(offset < 0 ? -offset : 0);
            core_reset(12);
          end
        join
      end
    end

    load_network();
    send_all();
    wait_drain();
    check_atoms_exact();
  endtask

  // The same atoms under the standard parameters, under a second set, and again under
  // the standard set.
  task automatic test_param_change();
    int first;
    int second;
    add_writes("param_change");
    add_second_params("param_change", "axi_b.hex");
    add_atoms("param_change", "forces.hex", first);
    add_atoms("param_change", "forces_b.hex", second);
    use_atoms(first, second - 1);
    load_network();
    ready_mode = 1;
    ready_percent = 85;
    gap_percent = 10;
    send_all(5, 5);
    traffic_reads(1000000);
    wait_drain();

    set_hold(1'b1);
    wait_idle();
    foreach (second_params[i]) write_expect(second_params[i][51:32], second_params[i][31:0], 4'hF, Okay);
    check_params();
    set_hold(1'b0);
    traffic.delete();
    use_atoms(second, atom_head.size() - 1);
    send_all(5, 5);
    traffic_reads(1000000);
    wait_drain();

    restore_params();
    traffic.delete();
    use_atoms(first, second - 1);
    send_all();
    wait_drain();
    check_atoms_exact();
  endtask

  // The lane_edge case brings a network of its own, so it is loaded alone. Its atoms
  // are copies of one, and the first pass gives each lane one of them.
  task automatic test_lane_edge();
    add_writes("lane_edge");
    use_case("lane_edge");
    load_network();
    ready_mode = 1;
    ready_percent = 85;
    gap_percent = 10;
    send_all();
    send_all(5, 5);
    traffic_reads(1000000);
    wait_drain();
    check_atoms_exact();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("print_limit=%d", print_limit));
    void'($urandom(seed));
    scramble = test_name != "workload";
    $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

    steps(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_release = cycle;
    axi_release = cycle;
    steps(8);
    read_and_check(StatusAddr);

    case (test_name)
      "workload": test_workload();
      "mixed": test_mixed();
      "overflow": test_overflow();
      "stalls": test_stalls();
      "axi": test_axi();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "param_change": test_param_change();
      "lane_edge": test_lane_edge();
      "write_first": test_write_first();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps(20);
    $display("test %s done at cycle %0d, %0d energy beats checked", test_name, cycle, energy_taken);
    finish_run();
  end
endmodule
