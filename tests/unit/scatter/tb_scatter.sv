// Testbench of the descriptor output, gradient intake and force scatter.
module tb_scatter;

  localparam int MAX_ATOMS = 512;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // EXPECTED DATA
  logic [31:0]   header       [MAX_ATOMS];
  bit            info_taken;
  bit            sums_taken;
  int            info_delay;
  int            sums_delay;
  bit            info_fire;            // transfers seen at the last rising edge
  bit            sums_fire;

  always @(posedge clk) begin
    info_fire <= atom_info_valid && atom_info_ready;
    sums_fire <= tri_valid && tri_ready;
  end
  logic [1055:0] radial_sums  [MAX_ATOMS];
  logic [431:0]  tri_data     [MAX_ATOMS];
  logic [1023:0] descriptor   [MAX_ATOMS];
  logic [255:0]  radial_words [MAX_ATOMS*32];
  logic [255:0]  rows         [MAX_ATOMS*60];
  logic [255:0]  grad_beats   [MAX_ATOMS*5];
  logic [127:0]  beats        [MAX_ATOMS*33];

  int atoms;
  int random_atoms;
  int slow_atoms = 0;
  int errors = 0;
  int checks = 0;
  string vec;

  // DUT SIGNALS
  logic          atom_info_valid;
  logic [1055:0] atom_info_radial;
  logic [15:0]   atom_info_tag;
  logic [5:0]    atom_info_count;
  logic [1:0]    atom_info_element;
  logic          atom_info_overflow_total;
  logic          atom_info_overflow_angular;
  logic [2:0]    atom_info_slot;
  logic          atom_info_ready;
  logic          tri_valid;
  logic [431:0]  tri_sums;
  logic [2:0]    tri_slot;
  logic          tri_ready;

  logic [3:0]    desc_send;
  logic [1023:0] desc_data [4];
  logic [1:0]    desc_element;
  logic [3:0]    desc_credit;

  logic          book_valid;
  logic [15:0]   book_tag;
  logic [5:0]    book_count;
  logic [1:0]    book_element;
  logic          book_overflow_total;
  logic          book_overflow_angular;
  logic [2:0]    book_slot;
  logic [31:0]   book_members;
  logic          book_ready;

  logic [3:0]        grad_valid;
  logic [3:0][255:0] grad_data;
  logic [3:0]        grad_last;
  logic [3:0]        grad_credit;
  logic              beat_valid;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              beat_ready;

  logic          sc_req_valid;
  logic [2:0]    sc_req_slot;
  logic          sc_req_angular;
  logic [4:0]    sc_req_index;
  logic [1:0]    sc_req_word;
  logic          sc_req_ready;
  logic          sc_rsp_valid;
  logic [255:0]  sc_rsp_data;
  logic          sc_free;
  logic [2:0]    sc_free_slot;

  logic          force_valid;
  logic          force_first;
  logic [127:0]  force_data;
  logic          force_credit;

  logic          output_idle;
  logic          grad_idle;
  logic          scatter_idle;

  // DEVICES
  nnp_desc_output u_output (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .atom_info_valid            (atom_info_valid),
    .atom_info_radial           (atom_info_radial),
    .atom_info_tag              (atom_info_tag),
    .atom_info_count            (atom_info_count),
    .atom_info_element          (atom_info_element),
    .atom_info_overflow_total   (atom_info_overflow_total),
    .atom_info_overflow_angular (atom_info_overflow_angular),
    .atom_info_slot             (atom_info_slot),
    .atom_info_ready            (atom_info_ready),
    .tri_valid                  (tri_valid),
    .tri_sums                   (tri_sums),
    .tri_slot                   (tri_slot),
    .tri_ready                  (tri_ready),
    .desc_send                  (desc_send),
    .desc_data                  (desc_data),
    .desc_element               (desc_element),
    .desc_credit                (desc_credit),
    .atom_valid                 (book_valid),
    .atom_tag                   (book_tag),
    .atom_count                 (book_count),
    .atom_element               (book_element),
    .atom_overflow_total        (book_overflow_total),
    .atom_overflow_angular      (book_overflow_angular),
    .atom_slot                  (book_slot),
    .atom_ready                 (book_ready),
    .idle                       (output_idle)
  );

  nnp_desc_grad_in u_grad_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .grad_valid  (grad_valid),
    .grad_data   (grad_data),
    .grad_last   (grad_last),
    .grad_credit (grad_credit),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_ready  (beat_ready),
    .idle        (grad_idle)
  );

  nnp_desc_scatter u_scatter (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .atom_valid            (book_valid),
    .atom_tag              (book_tag),
    .atom_count            (book_count),
    .atom_element          (book_element),
    .atom_overflow_total   (book_overflow_total),
    .atom_overflow_angular (book_overflow_angular),
    .atom_slot             (book_slot),
    .atom_members          (book_members),
    .atom_ready            (book_ready),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_last             (beat_last),
    .beat_ready            (beat_ready),
    .sc_req_valid          (sc_req_valid),
    .sc_req_slot           (sc_req_slot),
    .sc_req_angular        (sc_req_angular),
    .sc_req_index          (sc_req_index),
    .sc_req_word           (sc_req_word),
    .sc_req_ready          (sc_req_ready),
    .sc_rsp_valid          (sc_rsp_valid),
    .sc_rsp_data           (sc_rsp_data),
    .sc_free               (sc_free),
    .sc_free_slot          (sc_free_slot),
    .force_valid           (force_valid),
    .force_first           (force_first),
    .force_data            (force_data),
    .force_credit          (force_credit),
    .idle                  (scatter_idle)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Atoms after the random ones are full and meet no random delays. The first slow_atoms of
  // them have lanes slow enough that the scatter waits for their gradients.
  function automatic bit fast_phase(input int atom);
    return atom >= random_atoms;
  endfunction

  function automatic bit slow_phase(input int atom);
    return atom >= random_atoms && atom < random_atoms + slow_atoms;
  endfunction

  // PAIR AND TRIPLET STAGE STAND-IN
  // Six derivative slots, taken at random and given back by sc_free in atom order.
  bit slot_busy [6];
  int slot_atom [6];
  int next_free_atom = 0;
  int info_sent = 0;

  initial begin
    atom_info_valid = 1'b0;
    tri_valid = 1'b0;
    wait (rst_n);
    for (int a = 0; a < atoms; a++) begin
      int slot;
      int free_count;
      do begin
        @(negedge clk);
        free_count = 0;
        for (int s = 0; s < 6; s++) begin
          free_count += slot_busy[s] ? 0 : 1;
        end
      end while (free_count == 0);
      do begin
        slot = $urandom_range(0, 5);
      end while (slot_busy[slot]);
      slot_busy[slot] = 1'b1;
      slot_atom[slot] = a;
      if (!fast_phase(a)) begin
        repeat ($urandom_range(0, 30)) @(negedge clk);
      end
      atom_info_radial = radial_sums[a];
      atom_info_tag = header[a][15:0];
      atom_info_count = header[a][21:16];
      atom_info_element = header[a][23:22];
      atom_info_overflow_total = header[a][24];
      atom_info_overflow_angular = header[a][25];
      atom_info_slot = 3'(slot);
      tri_sums = tri_data[a];
      tri_slot = 3'(slot);
      // the radial sums are taken ahead of the angular sums, each by its own handshake
      info_taken = 1'b0;
      sums_taken = 1'b0;
      info_delay = 0;
      sums_delay = 0;
      if ($urandom_range(0, 1) == 1 || fast_phase(a)) begin
        info_delay = 0;
      end else if ($urandom_range(0, 1) == 1) begin
        sums_delay = $urandom_range(1, 8);
      end else begin
        info_delay = $urandom_range(1, 8);
      end
      atom_info_valid = (info_delay == 0);
      tri_valid = (sums_delay == 0);
      do begin
        @(negedge clk);
        if (info_fire) begin
          atom_info_valid = 1'b0;
          info_taken = 1'b1;
        end
        if (sums_fire) begin
          tri_valid = 1'b0;
          sums_taken = 1'b1;
          if (!info_taken) begin
            fail("angular sums taken before the radial sums");
          end
        end
        if (info_delay > 0) begin
          info_delay--;
          atom_info_valid = (info_delay == 0);
        end
        if (sums_delay > 0) begin
          sums_delay--;
          tri_valid = (sums_delay == 0);
        end
      end while (!(info_taken && sums_taken));
      info_sent++;
    end
  end

  // member bits of the atom at the head of the book, as the derivative buffer keeps them
  always_comb begin
    book_members = '0;
    if (book_slot < 3'd6) begin
      for (int r = 0; r < 32; r++) begin
        book_members[r] = radial_words[slot_atom[book_slot]*32 + r][243];
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && sc_free) begin
      if (!slot_busy[sc_free_slot]) begin
        fail($sformatf("sc_free of idle slot %0d", sc_free_slot));
      end else if (slot_atom[sc_free_slot] != next_free_atom) begin
        fail($sformatf("sc_free for atom %0d, expected %0d", slot_atom[sc_free_slot], next_free_atom));
      end
      slot_busy[sc_free_slot] = 1'b0;
      next_free_atom++;
    end
  end

  // DERIVATIVE BUFFER STAND-IN
  // Requests are taken at random; responses come in order after one to max_latency cycles.
  logic [255:0] response_data [$];
  int           response_due  [$];
  int           last_due = 0;
  int           req_ready_percent = 80;
  int           max_latency = 4;
  int           port_stall_until = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sc_req_ready <= 1'b0;
      sc_rsp_valid <= 1'b0;
    end else begin
      if (sc_req_valid && sc_req_ready) begin
        int atom;
        int due;
        logic [255:0] data;
        atom = slot_atom[sc_req_slot];
        if (!slot_busy[sc_req_slot]) begin
          fail($sformatf("request to idle slot %0d", sc_req_slot));
        end
        if (!sc_req_angular) begin
          if (32'(sc_req_index) >= 32'(header[atom][21:16])) begin
            fail($sformatf("radial request %0d beyond count of atom %0d", sc_req_index, atom));
          end
          data = radial_words[atom*32 + 32'(sc_req_index)];
        end else begin
          if (32'(sc_req_index) >= 32'(header[atom][31:26])) begin
            fail($sformatf("angular request %0d beyond rows of atom %0d", sc_req_index, atom));
          end
          if (sc_req_word == 2'd3) begin
            fail($sformatf("angular request for word 3 of atom %0d", atom));
          end
          data = rows[atom*60 + 3*32'(sc_req_index) + 32'(sc_req_word)];
        end
        due = cycle + $urandom_range(1, max_latency);
        if (due <= last_due) begin
          due = last_due + 1;
        end
        last_due = due;
        response_data.push_back(data);
        response_due.push_back(due);
      end
      sc_rsp_valid <= 1'b0;
      if (response_due.size() != 0 && response_due[0] == cycle + 1) begin
        sc_rsp_valid <= 1'b1;
        sc_rsp_data <= response_data.pop_front();
        void'(response_due.pop_front());
      end
      if (!fast_phase(next_free_atom) && $urandom_range(0, 299) == 0) begin
        port_stall_until = cycle + $urandom_range(5, 60);
      end
      sc_req_ready <= fast_phase(next_free_atom)
                      || (cycle >= port_stall_until && $urandom_range(0, 99) < req_ready_percent);
    end
  end

  // LANE STAND-INS
  // Each lane buffers one word, works for a random time and returns five beats on two credits.
  // Credits cross two registers each way, as between the partitions.
  int          lane_words    [4][$];
  int          lane_received [4];
  logic [1:0]  lane_take_line [4];
  logic [1:0]  grad_credit_line [4];
  int          lane_credits_back [4];
  logic [3:0]  lane_take;
  int          latest_finished = -1;
  int          finished_out_of_order = 0;

  // A lane reads its word register in the cycle after the send, so the word is checked there.
  logic [3:0] desc_sent;

  always @(posedge clk) begin
    desc_sent <= rst_n ? desc_send : 4'b0000;
  end

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (rst_n && desc_sent[n]) begin
        int atom;
        atom = 4*lane_received[n] + n;
        lane_received[n]++;
        if (lane_words[n].size() != 0) begin
          fail($sformatf("lane %0d got a word with its buffer full", n));
        end
        if (atom >= atoms) begin
          fail($sformatf("lane %0d got an extra word", n));
        end else begin
          checks++;
          if (desc_data[n] !== descriptor[atom]) begin
            fail($sformatf("descriptor word of atom %0d differs\n  got %h\n  exp %h", atom, desc_data[n], descriptor[atom]));
          end
          if (desc_element !== header[atom][23:22]) begin
            fail($sformatf("element of atom %0d differs", atom));
          end
        end
        lane_words[n].push_back(atom);
      end
      lane_take_line[n] <= {lane_take_line[n][0], lane_take[n]};
      grad_credit_line[n] <= {grad_credit_line[n][0], grad_credit[n]};
      if (grad_credit_line[n][1]) begin
        lane_credits_back[n]++;
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      desc_credit[n] = lane_take_line[n][1];
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      int spent;
      spent = 0;
      lane_take[n] = 1'b0;
      grad_valid[n] = 1'b0;
      grad_last[n] = 1'b0;
      wait (rst_n);
      forever begin
        int atom;
        @(negedge clk);
        lane_take[n] = 1'b0;
        grad_valid[n] = 1'b0;
        if (lane_words[n].size() != 0) begin
          atom = lane_words[n].pop_front();
          lane_take[n] = 1'b1;
          @(negedge clk);
          lane_take[n] = 1'b0;
          if (slow_phase(atom)) begin
            repeat (1000) @(negedge clk);
          end else if (!fast_phase(atom)) begin
            repeat ($urandom_range(0, 3) == 0 ? $urandom_range(100, 600) : $urandom_range(0, 60)) @(negedge clk);
          end
          if (atom < latest_finished) begin
            finished_out_of_order++;
          end else begin
            latest_finished = atom;
          end
          for (int b = 0; b < 5; b++) begin
            while (2 + lane_credits_back[n] - spent == 0) begin
              @(negedge clk);
            end
            grad_valid[n] = 1'b1;
            grad_data[n] = grad_beats[5*atom + b];
            grad_last[n] = (b == 4);
            spent++;
            @(negedge clk);
            grad_valid[n] = 1'b0;
            if (!fast_phase(atom)) begin
              repeat ($urandom_range(0, 2)) @(negedge clk);
            end
          end
        end
      end
    end
  end

  // FORCE STREAM RECEIVER
  // The top buffers two beats. Beats and credits each cross two registers, the partition's
  // port register and the top's.
  logic [128:0] top_buffer [$];
  logic [1:0]   force_valid_q;
  logic [1:0]   force_first_q;
  logic [127:0] force_data_q [2];
  logic [1:0]   force_credit_line;
  logic         top_pop;
  int           beat_atom = 0;
  int           beat_index = 0;
  int           stall_until = 0;
  int           energy_cycle [MAX_ATOMS];
  int           gradient_cycle [MAX_ATOMS];
  int           last_beat_cycle [MAX_ATOMS];
  int           gradient_atom = 0;
  int           sent_atom = 0;
  int           sent_index = 0;

  always @(posedge clk) begin
    if (rst_n && beat_valid && beat_ready && beat_last) begin
      gradient_cycle[gradient_atom] = cycle;
      gradient_atom++;
    end
    if (rst_n && force_valid) begin
      if (sent_index == int'(header[sent_atom][21:16])) begin
        last_beat_cycle[sent_atom] = cycle;
        sent_atom++;
        sent_index = 0;
      end else begin
        sent_index++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      force_valid_q <= 1'b0;
      force_credit_line <= '0;
    end else begin
      force_valid_q <= {force_valid_q[0], force_valid};
      force_first_q <= {force_first_q[0], force_first};
      force_data_q[0] <= force_data;
      force_data_q[1] <= force_data_q[0];
      if (force_valid && force_first) begin
        energy_cycle[sent_atom] = cycle;
      end
      if (force_valid_q[1]) begin
        top_buffer.push_back({force_first_q[1], force_data_q[1]});
        if (top_buffer.size() > 2) begin
          fail("top force buffer overrun");
        end
      end
      top_pop = 1'b0;
      if (top_buffer.size() != 0) begin
        if (beat_atom < random_atoms) begin
          if (cycle >= stall_until) begin
            top_pop = ($urandom_range(0, 99) < 60);
            if ($urandom_range(0, 199) == 0) begin
              stall_until = cycle + $urandom_range(20, 200);
            end
          end
        end else begin
          top_pop = 1'b1;
        end
      end
      if (top_pop) begin
        logic [128:0] beat;
        int count;
        beat = top_buffer.pop_front();
        count = int'(header[beat_atom][21:16]);
        checks++;
        if (beat[128] !== (beat_index == 0)) begin
          fail($sformatf("force_first of atom %0d beat %0d is %0b", beat_atom, beat_index, beat[128]));
        end
        if (beat[127:0] !== beats[33*beat_atom + beat_index]) begin
          fail($sformatf("atom %0d beat %0d differs\n  got %h\n  exp %h", beat_atom, beat_index,
                         beat[127:0], beats[33*beat_atom + beat_index]));
        end
        if (beat_index == count) begin
          beat_atom++;
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      force_credit_line <= {force_credit_line[0], top_pop};
    end
  end

  assign force_credit = force_credit_line[1];

  // IDLE
  logic all_idle;
  assign all_idle = output_idle && grad_idle && scatter_idle;

  always @(posedge clk) begin
    if (rst_n && all_idle && (info_sent > beat_atom) && (info_sent > next_free_atom)) begin
      if (!atom_info_valid) begin
        fail("idle while atoms are outstanding");
      end
    end
  end

  // RUN
  initial begin
    int timeout;
    int sum;
    int samples;
    if (!$value$plusargs("vec=%s", vec)) begin
      $fatal(1, "no +vec= given");
    end
    void'($value$plusargs("latency=%d", max_latency));
    void'($value$plusargs("slow=%d", slow_atoms));
    if (!$value$plusargs("atoms=%d", atoms) || !$value$plusargs("random=%d", random_atoms)) begin
      $fatal(1, "no +atoms= or +random= given");
    end
    if (atoms > MAX_ATOMS) begin
      $fatal(1, "too many atoms");
    end
    $readmemh({vec, "/header.hex"}, header);
    $readmemh({vec, "/radial_sums.hex"}, radial_sums);
    $readmemh({vec, "/tri_sums.hex"}, tri_data);
    $readmemh({vec, "/descriptor.hex"}, descriptor);
    $readmemh({vec, "/radial_words.hex"}, radial_words);
    $readmemh({vec, "/rows.hex"}, rows);
    $readmemh({vec, "/grad_beats.hex"}, grad_beats);
    $readmemh({vec, "/beats.hex"}, beats);

    // The design's checks arm after a reset of eight cycles or more.
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    timeout = 0;
    while (beat_atom < atoms && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (beat_atom < atoms) begin
      fail($sformatf("timeout with %0d of %0d atoms out", beat_atom, atoms));
    end
    if (!all_idle) begin
      fail("not idle at the end");
    end
    if (next_free_atom != atoms) begin
      fail($sformatf("%0d slots freed for %0d atoms", next_free_atom, atoms));
    end

    // Full atoms with slow lanes: last gradient beat to last force beat.
    sum = 0;
    samples = 0;
    for (int a = random_atoms + 1; a < random_atoms + slow_atoms; a++) begin
      sum += last_beat_cycle[a] - gradient_cycle[a];
      samples++;
    end
    if (samples > 0) begin
      $display("FIGURE scatter_latency_full_atom %0d", sum / samples);
    end

    // Full atoms back to back with the gradients waiting: spacing of the energy beats.
    sum = 0;
    samples = 0;
    for (int a = random_atoms + slow_atoms + 4; a < atoms; a++) begin
      sum += energy_cycle[a] - energy_cycle[a-1];
      samples++;
    end
    if (samples > 0) begin
      $display("FIGURE scatter_cycles_per_full_atom %0d", sum / samples);
    end
    $display("lanes finished out of order %0d times", finished_out_of_order);
    if (finished_out_of_order == 0) begin
      fail("lanes never finished out of order");
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
