// Testbench of the atom writer, parameter registers and pair stage, with a recording derivative side.
module tb_pair;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // DUT SIGNALS
  logic          atom_valid;
  logic          atom_first;
  logic [255:0]  atom_data;
  logic          atom_ready;

  logic          par_wr_valid;
  logic [5:0]    par_addr;
  logic [31:0]   par_wr_data;
  logic [31:0]   par_rd_data;
  logic [15:0]   inv_rc2;
  logic [19:0]   inv_rca2;
  logic [191:0]  rad_eta;
  logic [191:0]  rad_rs;
  logic [31:0]   ang_eta;

  logic          stored_valid;
  logic [1:0]    stored_buffer;
  logic [15:0]   stored_tag;
  logic [5:0]    stored_count;
  logic [1:0]    stored_element;
  logic          stored_overflow_total;
  logic          stored_ready;
  logic          store_rd_en;
  logic [6:0]    store_rd_addr;
  logic [63:0]   store_rd_data;
  logic          writer_idle;

  logic          pair_slot_ready;
  logic          pair_begin;
  logic [2:0]    pair_slot;
  logic          rad_valid;
  logic [4:0]    rad_record;
  logic [255:0]  rad_data;
  logic          rad_ready;
  logic          ang_valid;
  logic [4:0]    ang_index;
  logic [127:0]  ang_data;
  logic          ang_ready;
  logic          pair_end;
  logic [4:0]    pair_ang_count;
  logic          atom_info_valid;
  logic [1055:0] atom_info_radial;
  logic [15:0]   atom_info_tag;
  logic [5:0]    atom_info_count;
  logic [1:0]    atom_info_element;
  logic          atom_info_overflow_total;
  logic          atom_info_overflow_angular;
  logic [2:0]    atom_info_slot;
  logic          atom_info_ready;
  logic          pair_idle;

  nnp_desc_atom_writer u_writer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .atom_valid            (atom_valid),
    .atom_first            (atom_first),
    .atom_data             (atom_data),
    .atom_ready            (atom_ready),
    .stored_valid          (stored_valid),
    .stored_buffer         (stored_buffer),
    .stored_tag            (stored_tag),
    .stored_count          (stored_count),
    .stored_element        (stored_element),
    .stored_overflow_total (stored_overflow_total),
    .stored_ready          (stored_ready),
    .store_rd_en           (store_rd_en),
    .store_rd_addr         (store_rd_addr),
    .store_rd_data         (store_rd_data),
    .idle                  (writer_idle)
  );

  nnp_desc_params u_params (
    .clk         (clk),
    .rst_n       (rst_n),
    .par_wr_valid(par_wr_valid),
    .par_addr    (par_addr),
    .par_wr_data (par_wr_data),
    .par_rd_data (par_rd_data),
    .inv_rc2     (inv_rc2),
    .inv_rca2    (inv_rca2),
    .rad_eta     (rad_eta),
    .rad_rs      (rad_rs),
    .ang_eta     (ang_eta)
  );

  nnp_desc_pair u_pair (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .inv_rc2                    (inv_rc2),
    .inv_rca2                   (inv_rca2),
    .rad_eta                    (rad_eta),
    .rad_rs                     (rad_rs),
    .ang_eta                    (ang_eta),
    .stored_valid               (stored_valid),
    .stored_buffer              (stored_buffer),
    .stored_tag                 (stored_tag),
    .stored_count               (stored_count),
    .stored_element             (stored_element),
    .stored_overflow_total      (stored_overflow_total),
    .stored_ready               (stored_ready),
    .store_rd_en                (store_rd_en),
    .store_rd_addr              (store_rd_addr),
    .store_rd_data              (store_rd_data),
    .pair_slot_ready            (pair_slot_ready),
    .pair_begin                 (pair_begin),
    .pair_slot                  (pair_slot),
    .rad_valid                  (rad_valid),
    .rad_record                 (rad_record),
    .rad_data                   (rad_data),
    .rad_ready                  (rad_ready),
    .ang_valid                  (ang_valid),
    .ang_index                  (ang_index),
    .ang_data                   (ang_data),
    .ang_ready                  (ang_ready),
    .pair_end                   (pair_end),
    .pair_ang_count             (pair_ang_count),
    .atom_info_valid            (atom_info_valid),
    .atom_info_radial           (atom_info_radial),
    .atom_info_tag              (atom_info_tag),
    .atom_info_count            (atom_info_count),
    .atom_info_element          (atom_info_element),
    .atom_info_overflow_total   (atom_info_overflow_total),
    .atom_info_overflow_angular (atom_info_overflow_angular),
    .atom_info_slot             (atom_info_slot),
    .atom_info_ready            (atom_info_ready),
    .idle                       (pair_idle)
  );

  // LOG
  int     log_file;
  int     cycle = 0;
  int     stress = 0;         // back-pressure on every ready: 0 none, 1 light, 2 heavy
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DERIVATIVE SIDE STAND-IN
  logic         in_atom = 1'b0;
  int           begin_cycle = 0;
  logic         rad_held = 1'b0;
  logic [260:0] rad_last;
  logic         ang_held = 1'b0;
  logic [132:0] ang_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_slot <= 3'd0;
      pair_slot_ready <= 1'b0;
      rad_ready <= 1'b0;
      ang_ready <= 1'b0;
      atom_info_ready <= 1'b0;
    end else begin
      pair_slot_ready <= (stress == 0) || ($urandom_range(0, 3) != 0);
      rad_ready <= (stress == 0) || ($urandom_range(0, 4) >= 2 * stress - 1);
      ang_ready <= (stress == 0) || ($urandom_range(0, 4) >= 2 * stress - 1);
      atom_info_ready <= (stress == 0) || ($urandom_range(0, (stress == 2) ? 63 : 7) == 0);

      if (pair_begin) begin
        if (!pair_slot_ready || in_atom) begin
          $display("ERROR: pair_begin without pair_slot_ready or inside an atom at cycle %0d", cycle);
          errors++;
        end
        pair_slot <= (pair_slot == 3'd5) ? 3'd0 : pair_slot + 3'd1;
        in_atom <= 1'b1;
        begin_cycle <= cycle;
        $fdisplay(log_file, "BEGIN %0d", (pair_slot == 3'd5) ? 3'd0 : pair_slot + 3'd1);
      end
      if ((rad_valid || ang_valid) && !in_atom) begin
        $display("ERROR: word outside an atom at cycle %0d", cycle);
        errors++;
      end
      if (rad_held && (!rad_valid || {rad_record, rad_data} != rad_last)) begin
        $display("ERROR: radial word changed before it was taken at cycle %0d", cycle);
        errors++;
      end
      if (ang_held && (!ang_valid || {ang_index, ang_data} != ang_last)) begin
        $display("ERROR: per-pair term changed before it was taken at cycle %0d", cycle);
        errors++;
      end
      rad_held <= rad_valid && !rad_ready;
      rad_last <= {rad_record, rad_data};
      ang_held <= ang_valid && !ang_ready;
      ang_last <= {ang_index, ang_data};
      if (rad_valid && rad_ready) begin
        $fdisplay(log_file, "RAD %0d %064h", rad_record, rad_data);
      end
      if (ang_valid && ang_ready) begin
        $fdisplay(log_file, "ANG %0d %032h", ang_index, ang_data);
      end
      if (pair_end) begin
        if (!in_atom || rad_valid || ang_valid) begin
          $display("ERROR: pair_end out of place at cycle %0d", cycle);
          errors++;
        end
        in_atom <= 1'b0;
        $fdisplay(log_file, "END %0d %0d", pair_ang_count, cycle - begin_cycle);
      end
      if (atom_info_valid && atom_info_ready) begin
        $fdisplay(log_file, "INFO %0d %0d %0d %0d %0d %0d %0264h", atom_info_slot, atom_info_tag,
                  atom_info_count, atom_info_element, atom_info_overflow_total,
                  atom_info_overflow_angular, atom_info_radial);
      end
    end
  end

  // COVERAGE
  int header_waits = 0;        // a header waits for a free record buffer
  int writes_deferred = 0;     // a record write waits for a pair-stage read
  int pair_stalls = 0;         // the pair pipeline holds for a full output queue
  int info_waits = 0;          // a record waits at the lane output for atom_info to be taken

  always @(posedge clk) begin
    if (rst_n) begin
      header_waits <= header_waits + int'(u_writer.header_seen && !u_writer.take_header);
      writes_deferred <= writes_deferred + int'(u_writer.record_beat && u_writer.keep_record && store_rd_en);
      pair_stalls <= pair_stalls + int'(!u_pair.advance);
      info_waits <= info_waits + int'(u_pair.sums_held);
    end
  end

  // ATOM SENDER
  // The sender holds two credits and gets one back for each atom_ready pulse.
  logic         beat_first [$];
  logic [255:0] beat_data [$];
  int           beat_gap [$];
  int           credits;
  int           waited;

  always @(posedge clk) begin
    int available;
    if (!rst_n) begin
      credits <= 2;
      waited <= 0;
      atom_valid <= 1'b0;
    end else begin
      available = credits + int'(atom_ready);
      if (available > 2) begin
        $display("ERROR: more than two credits at cycle %0d", cycle);
        errors++;
      end
      atom_valid <= 1'b0;
      atom_first <= 1'b0;
      atom_data <= 'x;
      if (beat_first.size() != 0) begin
        if (waited < beat_gap[0]) begin
          waited <= waited + 1;
        end else if (available > 0) begin
          atom_valid <= 1'b1;
          atom_first <= beat_first.pop_front();
          atom_data <= beat_data.pop_front();
          void'(beat_gap.pop_front());
          available--;
          waited <= 0;
        end
      end
      credits <= available;
    end
  end

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(posedge clk);
      if (writer_idle && pair_idle && !stored_valid && !atom_valid && beat_first.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // Parameter ports change at the falling edge, away from the sampling edge.
  task automatic write_param(input int addr, input logic [31:0] data);
    @(negedge clk);
    par_wr_valid = 1'b1;
    par_addr = addr[5:0];
    par_wr_data = data;
    @(negedge clk);
    par_wr_valid = 1'b0;
  endtask

  task automatic read_param(input int addr);
    @(negedge clk);
    par_addr = addr[5:0];
    @(negedge clk);
    par_addr = 6'd63;
    @(negedge clk);
    $fdisplay(log_file, "PARAM %0d %08h", addr, par_rd_data);
  endtask

  // SCRIPT
  initial begin
    int            script;
    string         command;
    int            first;
    int            gap;
    int            addr;
    logic [255:0]  data;
    string         script_name;
    string         log_name;

    par_wr_valid = 1'b0;
    par_addr = '0;
    par_wr_data = '0;

    if (!$value$plusargs("script=%s", script_name)) begin
      $fatal(1, "no +script given");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log given");
    end
    script = $fopen(script_name, "r");
    if (script == 0) begin
      $fatal(1, "cannot open %s", script_name);
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot open %s", log_name);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(script, "%s", command) == 1) begin
      case (command)
        "B": begin
          void'($fscanf(script, "%d %h %d", first, data, gap));
          beat_first.push_back(first[0]);
          beat_data.push_back(data);
          beat_gap.push_back(gap);
        end
        "P": begin
          void'($fscanf(script, "%d %h", addr, data));
          write_param(addr, data[31:0]);
        end
        "R": begin
          void'($fscanf(script, "%d", addr));
          read_param(addr);
        end
        "S": begin
          void'($fscanf(script, "%d", stress));
        end
        "W": begin
          wait_idle();
          $fdisplay(log_file, "IDLE");
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end

    wait_idle();
    $fdisplay(log_file, "STAT header_waits %0d", header_waits);
    $fdisplay(log_file, "STAT writes_deferred %0d", writes_deferred);
    $fdisplay(log_file, "STAT pair_stalls %0d", pair_stalls);
    $fdisplay(log_file, "STAT info_waits %0d", info_waits);
    $fdisplay(log_file, "DONE %0d", errors);
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "%0d protocol errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "timeout");
  end

endmodule
