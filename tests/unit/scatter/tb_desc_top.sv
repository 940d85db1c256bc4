// Testbench of the partition top: ports, credits, lane rotation, parameters and idle.
module tb_desc_top;

  localparam int ATOMS = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic          atom_valid;
  logic          atom_first;
  logic [255:0]  atom_data;
  logic          atom_ready;
  logic          force_valid;
  logic          force_first;
  logic [127:0]  force_data;
  logic          force_ready;
  logic          par_wr_valid;
  logic [5:0]    par_addr;
  logic [31:0]   par_wr_data;
  logic [31:0]   par_rd_data;
  logic          idle;
  logic [7:0]    scan_out;
  logic [3:0]        desc_valid;
  logic [3:0][1023:0] desc_data;
  logic [3:0][1:0]   desc_element;
  logic [3:0]        desc_ready;
  logic [3:0]        grad_valid;
  logic [3:0][255:0] grad_data;
  logic [3:0]        grad_last;
  logic [3:0]        grad_ready;

  nnp_desc u_desc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .atom_valid    (atom_valid),
    .atom_first    (atom_first),
    .atom_data     (atom_data),
    .atom_ready    (atom_ready),
    .force_valid   (force_valid),
    .force_first   (force_first),
    .force_data    (force_data),
    .force_ready   (force_ready),
    .par_wr_valid  (par_wr_valid),
    .par_addr      (par_addr),
    .par_wr_data   (par_wr_data),
    .par_rd_data   (par_rd_data),
    .idle          (idle),
    .desc0_valid   (desc_valid[0]),
    .desc0_data    (desc_data[0]),
    .desc0_element (desc_element[0]),
    .desc0_ready   (desc_ready[0]),
    .grad0_valid   (grad_valid[0]),
    .grad0_data    (grad_data[0]),
    .grad0_last    (grad_last[0]),
    .grad0_ready   (grad_ready[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_data    (desc_data[1]),
    .desc1_element (desc_element[1]),
    .desc1_ready   (desc_ready[1]),
    .grad1_valid   (grad_valid[1]),
    .grad1_data    (grad_data[1]),
    .grad1_last    (grad_last[1]),
    .grad1_ready   (grad_ready[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_data    (desc_data[2]),
    .desc2_element (desc_element[2]),
    .desc2_ready   (desc_ready[2]),
    .grad2_valid   (grad_valid[2]),
    .grad2_data    (grad_data[2]),
    .grad2_last    (grad_last[2]),
    .grad2_ready   (grad_ready[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_data    (desc_data[3]),
    .desc3_element (desc_element[3]),
    .desc3_ready   (desc_ready[3]),
    .grad3_valid   (grad_valid[3]),
    .grad3_data    (grad_data[3]),
    .grad3_last    (grad_last[3]),
    .grad3_ready   (grad_ready[3])
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ATOMS
  int          count   [ATOMS];
  logic [1:0]  element [ATOMS];
  logic [31:0] energy  [ATOMS];
  int          atoms_sent = 0;
  int          last_send = 0;

  // A dense run sends atoms of 32 records within 8,000 LSB a component, so most atoms have
  // 19 or 20 angular members and the triplet stage holds the macros for its longest runs.
  bit dense = 1'b0;
  int spread = 26000;
  initial begin
    if ($test$plusargs("dense")) begin
      dense = 1'b1;
      spread = 8000;
    end
  end

  function automatic logic [63:0] random_record();
    logic [63:0] record;
    for (int c = 0; c < 3; c++) begin
      record[18*c +: 18] = 18'($signed($urandom_range(0, 2 * spread)) - spread);
    end
    record[55:54] = 2'($urandom_range(0, 3));
    record[63:56] = 8'($urandom);
    return record;
  endfunction

  // PARAMETER WRITES AND READ-BACK
  logic [31:0] param_value [64];
  bit          param_check [64];

  task automatic write_param(input int address, input logic [31:0] value);
    @(negedge clk);
    par_wr_valid = 1'b1;
    par_addr = 6'(address);
    par_wr_data = value;
    @(negedge clk);
    par_wr_valid = 1'b0;
  endtask

  task automatic check_reads();
    int addresses [$];
    addresses = '{0, 16, 21, 27, 0, 5, 16, 40};
    @(negedge clk);
    foreach (addresses[i]) begin
      par_addr = 6'(addresses[i]);
      fork
        begin
          int address;
          address = addresses[i];
          @(negedge clk);
          @(negedge clk);
          if (param_check[address] && par_rd_data !== param_value[address]) begin
            fail($sformatf("parameter %0d reads %h, expected %h", address, par_rd_data, param_value[address]));
          end
        end
      join_none
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  // ATOM SENDER
  // The sender starts without credits. The partition returns one for each beat that it
  // buffers once it is out of reset.
  int atom_credits_back = 0;

  always @(posedge clk) begin
    if (rst_n && atom_ready) begin
      atom_credits_back++;
    end
  end

  initial begin
    int spent;
    spent = 0;
    atom_valid = 1'b0;
    par_wr_valid = 1'b0;
    par_addr = '0;
    par_wr_data = '0;
    for (int a = 0; a < 64; a++) begin
      param_check[a] = 1'b0;
      param_value[a] = '0;
    end
    // The design's checks arm after a reset of eight cycles or more.
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    write_param(0, 32'd29127);
    param_value[0] = 32'd29127;
    param_check[0] = 1'b1;
    write_param(1, 32'd1327104);
    for (int k = 0; k < 12; k++) begin
      logic [31:0] value;
      value = {16'(2048 + 2048 * k), 16'(2048 + 1024 * (k % 6))};
      write_param(16 + k, value);
      param_value[16 + k] = value;
      param_check[16 + k] = 1'b1;
    end
    write_param(32, 32'd41);
    write_param(33, 32'd410);
    param_check[40] = 1'b1;
    check_reads();

    for (int a = 0; a < ATOMS; a++) begin
      logic [255:0] beat;
      int n;
      n = dense ? 32 : ((a % 7 == 3) ? 0 : ((a % 5 == 1) ? $urandom_range(33, 63) : $urandom_range(1, 32)));
      count[a] = n;
      element[a] = 2'($urandom_range(0, 3));
      energy[a] = $urandom;
      beat = '0;
      beat[15:0] = 16'(a);
      beat[21:16] = 6'(n);
      beat[23:22] = element[a];
      for (int b = 0; b <= (n + 3) / 4; b++) begin
        while (atom_credits_back - spent == 0) begin
          @(negedge clk);
        end
        atom_valid = 1'b1;
        atom_first = (b == 0);
        if (b != 0) begin
          for (int slot = 0; slot < 4; slot++) begin
            beat[64*slot +: 64] = random_record();
          end
        end
        atom_data = beat;
        spent++;
        @(negedge clk);
        atom_valid = 1'b0;
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 20)) @(negedge clk);
        end
      end
      atoms_sent++;
      last_send = cycle;
    end
  end

  // LANE STAND-INS
  // Each lane buffers one word; ready pulses cross the lane's port register, as in the tile.
  int          lane_words [4][$];
  int          lane_received [4];
  int          lane_credits_back [4];
  logic [3:0]  lane_take;

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      if (!rst_n) begin
        desc_ready[n] <= 1'b0;
      end else begin
        desc_ready[n] <= lane_take[n];
        if (grad_ready[n]) begin
          lane_credits_back[n]++;
        end
        if (desc_valid[n]) begin
          int atom;
          atom = 4 * lane_received[n] + n;
          lane_received[n]++;
          if (lane_words[n].size() != 0) begin
            fail($sformatf("lane %0d got a word with its buffer full", n));
          end
          if (atom >= ATOMS) begin
            fail($sformatf("lane %0d got an extra word", n));
          end else if (desc_element[n] !== element[atom]) begin
            fail($sformatf("lane %0d atom %0d element %0d, expected %0d", n, atom, desc_element[n], element[atom]));
          end
          for (int i = 0; i < 48; i++) begin
            if (desc_data[n][16*i + 15]) begin
              fail($sformatf("radial descriptor %0d of atom %0d is negative", i, atom));
            end
          end
          lane_words[n].push_back(atom);
        end
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane
    initial begin
      int spent;
      spent = 0;
      lane_take[n] = 1'b0;
      grad_valid[n] = 1'b0;
      grad_last[n] = 1'b0;
      lane_credits_back[n] = 0;
      lane_received[n] = 0;
      wait (rst_n);
      forever begin
        int atom;
        @(negedge clk);
        lane_take[n] = 1'b0;
        if (lane_words[n].size() != 0) begin
          atom = lane_words[n].pop_front();
          lane_take[n] = 1'b1;
          @(negedge clk);
          lane_take[n] = 1'b0;
          repeat ($urandom_range(20, 400)) @(negedge clk);
          for (int b = 0; b < 5; b++) begin
            while (2 + lane_credits_back[n] - spent == 0) begin
              @(negedge clk);
            end
            grad_valid[n] = 1'b1;
            grad_last[n] = (b == 4);
            for (int i = 0; i < 16; i++) begin
              grad_data[n][16*i +: 16] = {1'($urandom_range(0, 1)), 8'($urandom_range(100, 124)), 7'($urandom)};
            end
            if (b == 4) begin
              grad_data[n] = {224'h0, energy[atom]};
            end
            spent++;
            @(negedge clk);
            grad_valid[n] = 1'b0;
          end
        end
      end
    end
  end

  // FORCE RECEIVER
  // The receiver buffers two beats and returns a credit for each one it passes on.
  logic [128:0] buffer [$];
  int           atom_out = 0;
  int           index_out = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      force_ready <= 1'b0;
    end else begin
      force_ready <= 1'b0;
      if (force_valid) begin
        buffer.push_back({force_first, force_data});
        if (buffer.size() > 2) begin
          fail("force buffer overrun");
        end
      end
      if (buffer.size() != 0 && $urandom_range(0, 2) != 0) begin
        logic [128:0] beat;
        int stored;
        beat = buffer.pop_front();
        force_ready <= 1'b1;
        stored = (count[atom_out] > 32) ? 32 : count[atom_out];
        if (index_out == 0) begin
          if (!beat[128] || beat[31:0] !== energy[atom_out] || beat[47:32] !== 16'(atom_out)
              || beat[53:48] !== 6'(stored) || beat[54] !== (count[atom_out] > 32)
              || beat[57:56] !== element[atom_out] || beat[127:58] !== '0) begin
            fail($sformatf("energy beat of atom %0d: %h", atom_out, beat));
          end
        end else if (beat[128] || beat[101:96] !== 6'(index_out - 1) || beat[127:102] !== '0) begin
          fail($sformatf("force beat %0d of atom %0d: %h", index_out - 1, atom_out, beat));
        end
        if (index_out == stored) begin
          atom_out++;
          index_out = 0;
        end else begin
          index_out++;
        end
      end
    end
  end

  // IDLE
  always @(posedge clk) begin
    if (rst_n && idle && atom_out < atoms_sent && cycle > last_send + 4) begin
      fail($sformatf("idle with %0d of %0d atoms out", atom_out, atoms_sent));
    end
  end

  initial begin
    int timeout;
    timeout = 0;
    wait (rst_n);
    while (atom_out < ATOMS && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);
    if (atom_out != ATOMS) begin
      fail($sformatf("timeout with %0d of %0d atoms out", atom_out, ATOMS));
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (scan_out !== 8'h00) begin
      fail("scan_out not zero");
    end
    $display("%0d atoms, %0d errors", atom_out, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
