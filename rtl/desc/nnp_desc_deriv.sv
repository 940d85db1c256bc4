// Derivative side of the descriptor partition: derivative buffer, per-pair store, triplet stage and their arbitration.
module nnp_desc_deriv (
  input  logic         clk,
  input  logic         rst_n,

  // PAIR STAGE SIDE
  output logic         pair_slot_ready,
  input  logic         pair_begin,
  output logic [2:0]   pair_slot,
  input  logic         rad_valid,
  input  logic [4:0]   rad_record,
  input  logic [255:0] rad_data,
  output logic         rad_ready,
  input  logic         ang_valid,
  input  logic [4:0]   ang_index,
  input  logic [127:0] ang_data,
  output logic         ang_ready,
  input  logic         pair_end,
  input  logic [4:0]   pair_ang_count,

  // ANGULAR SUMS
  output logic         tri_valid,
  output logic [431:0] tri_sums,
  output logic [2:0]   tri_slot,
  input  logic         tri_ready,

  // FORCE SCATTER SIDE
  input  logic         sc_req_valid,
  input  logic [2:0]   sc_req_slot,
  input  logic         sc_req_angular,
  input  logic [4:0]   sc_req_index,
  input  logic [1:0]   sc_req_word,
  output logic         sc_req_ready,
  output logic         sc_rsp_valid,
  output logic [255:0] sc_rsp_data,
  input  logic         sc_free,
  input  logic [2:0]   sc_free_slot,
  input  logic [2:0]   sc_member_slot,
  output logic [31:0]  sc_members,

  output logic         idle
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_FILL = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;
  localparam logic [1:0] BUFFER_BUSY = 2'd3;

  localparam int READ_LATENCY = 3;       // grant to the derivative SRAM's read register

  function automatic logic [5:0] slot_base(input logic [2:0] slot);
    return {slot, 3'b000};
  endfunction

  // SLOTS
  logic [7:0] free_slots;
  logic [2:0] lowest_free;
  logic [2:0] atoms_held;

  always_comb begin
    lowest_free = '0;
    for (int s = 7; s >= 0; s--) begin
      if (free_slots[s]) begin
        lowest_free = 3'(s);
      end
    end
  end

  // PER-PAIR BUFFERS
  logic [1:0] buffer_state [2];
  logic [4:0] buffer_count [2];
  logic [2:0] buffer_slot [2];
  logic       begin_pointer;
  logic       pair_buffer;
  logic       triplet_pointer;
  logic [1:0] buffer_pending;

  logic       atom_take;
  logic       buffer_release;
  logic       release_buffer;

  assign pair_slot_ready = (free_slots != '0) && (buffer_state[begin_pointer] == BUFFER_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
      pair_slot <= '0;
      begin_pointer <= 1'b0;
      pair_buffer <= 1'b0;
      triplet_pointer <= 1'b0;
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      buffer_count[0] <= '0;
      buffer_count[1] <= '0;
      buffer_slot[0] <= '0;
      buffer_slot[1] <= '0;
      atoms_held <= '0;
    end else begin
      if (pair_begin) begin
        pair_slot <= lowest_free;
        pair_buffer <= begin_pointer;
        begin_pointer <= !begin_pointer;
        buffer_state[begin_pointer] <= BUFFER_FILL;
        buffer_slot[begin_pointer] <= lowest_free;
      end
      free_slots <= (free_slots & ~(pair_begin ? (8'd1 << lowest_free) : 8'd0))
                  | (sc_free ? (8'd1 << sc_free_slot) : 8'd0);
      if (pair_end) begin
        buffer_state[pair_buffer] <= BUFFER_FULL;
        buffer_count[pair_buffer] <= pair_ang_count;
      end
      if (atom_take) begin
        buffer_state[triplet_pointer] <= BUFFER_BUSY;
        triplet_pointer <= !triplet_pointer;
      end
      if (buffer_release) begin
        buffer_state[release_buffer] <= BUFFER_FREE;
      end
      atoms_held <= atoms_held + 3'(pair_begin) - 3'(tri_valid && tri_ready);
    end
  end

  assign idle = (atoms_held == '0);

  // PER-PAIR TERM WRITES
  // Terms come one at a time and words are written whole, so an even term waits for its partner or the atom's end.
  // A full word waits in its register while the triplet stage reads the store.
  logic         hold_valid;
  logic         hold_buffer;
  logic [3:0]   hold_word;
  logic [127:0] hold_data;
  logic         flush_pending;
  logic         write_valid;
  logic [5:0]   write_address;
  logic [255:0] write_data;
  logic         write_fire;
  logic         ang_take;
  logic         store_read;
  logic [5:0]   store_address;
  logic [255:0] store_rdata;

  assign ang_ready = !flush_pending && (!hold_valid || !write_valid);
  assign ang_take = ang_valid && ang_ready;
  assign write_fire = write_valid && !store_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      flush_pending <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (ang_take) begin
        hold_valid <= !ang_index[0];
      end else if (flush_pending && (!write_valid || write_fire)) begin
        hold_valid <= 1'b0;
      end
      if (pair_end && hold_valid) begin
        flush_pending <= 1'b1;
      end else if (!write_valid || write_fire) begin
        flush_pending <= 1'b0;
      end
      if ((ang_take && ang_index[0]) || (flush_pending && (!write_valid || write_fire))) begin
        write_valid <= 1'b1;
      end else if (write_fire) begin
        write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ang_take && !ang_index[0]) begin
      hold_data <= ang_data;
      hold_buffer <= pair_buffer;
      hold_word <= ang_index[4:1];
    end
    if (ang_take && ang_index[0]) begin
      write_data <= {ang_data, hold_data};
      write_address <= {hold_buffer, 1'b0, hold_word};
    end else if (flush_pending && (!write_valid || write_fire)) begin
      write_data <= {128'd0, hold_data};
      write_address <= {hold_buffer, 1'b0, hold_word};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_pending[b] = (hold_valid && hold_buffer == 1'(b)) || (write_valid && write_address[5] == 1'(b));
    end
  end

  nnp_sram_64x256 u_store (
    .clk   (clk),
    .ce    (store_read || write_fire),
    .we    (!store_read),
    .addr  (store_read ? store_address : write_address),
    .wdata (write_data),
    .rdata (store_rdata)
  );

  // TRIPLET STAGE
  logic [3:0]    group_enable;
  logic [3:0]    group_write;
  logic [23:0]   group_address;
  logic [3:0]    group_from_k;
  logic [3:0]    group_from_j;
  logic [767:0]  row_k_data;
  logic [767:0]  row_j_data;
  logic [3071:0] ram_rdata;

  nnp_desc_triplet u_triplet (
    .clk            (clk),
    .rst_n          (rst_n),
    .atom_valid     ((buffer_state[triplet_pointer] == BUFFER_FULL) && !buffer_pending[triplet_pointer]),
    .atom_count     (buffer_count[triplet_pointer]),
    .atom_buffer    (triplet_pointer),
    .atom_slot      (buffer_slot[triplet_pointer]),
    .atom_take      (atom_take),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .store_read     (store_read),
    .store_address  (store_address),
    .store_rdata    (store_rdata),
    .group_enable   (group_enable),
    .group_write    (group_write),
    .group_address  (group_address),
    .group_from_k   (group_from_k),
    .group_from_j   (group_from_j),
    .row_k_data     (row_k_data),
    .row_j_data     (row_j_data),
    .ram_rdata      (ram_rdata),
    .tri_valid      (tri_valid),
    .tri_sums       (tri_sums),
    .tri_slot       (tri_slot),
    .tri_ready      (tri_ready)
  );

  // SCATTER AND RADIAL ARBITRATION
  // The triplet stage owns a group of three macros in any cycle it uses it, then the radial word
  // waiting in the pair stage's output register, then the scatter. The radial word must land within
  // the five cycles before the next one, so it never waits for the scatter, which has slack.
  logic [11:0] scatter_hit;               // one-hot macro of the request
  logic [11:0] radial_hit;
  logic [11:0] macro_busy;
  logic [5:0]  scatter_address;
  logic [5:0]  radial_address;
  logic        scatter_open;
  logic        radial_open;
  logic        scatter_fire;
  logic        radial_fire;

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      macro_busy[m] = group_enable[m/3];
      if (sc_req_angular) begin
        scatter_hit[m] = (sc_req_index[1:0] == 2'(m / 3)) && (sc_req_word == 2'(m % 3));
      end else begin
        scatter_hit[m] = (sc_req_index == 5'(m)) || (sc_req_index == 5'(m + 12)) || (m < 8 && sc_req_index == 5'(m + 24));
      end
      radial_hit[m] = (rad_record == 5'(m)) || (rad_record == 5'(m + 12)) || (m < 8 && rad_record == 5'(m + 24));
    end
    if (sc_req_angular) begin
      scatter_address = slot_base(sc_req_slot) + 6'd3 + {3'b000, sc_req_index[4:2]};
    end else begin
      scatter_address = slot_base(sc_req_slot) + 6'(sc_req_index / 5'd12);
    end
    radial_address = slot_base(pair_slot) + 6'(rad_record / 5'd12);
  end

  assign radial_open = !(|(radial_hit & macro_busy));
  assign scatter_open = !(|(scatter_hit & macro_busy)) && !(rad_valid && radial_open && (|(scatter_hit & radial_hit)));
  assign sc_req_ready = scatter_open;
  assign rad_ready = radial_open;
  assign scatter_fire = sc_req_valid && sc_req_ready;
  assign radial_fire = rad_valid && rad_ready;

  // DERIVATIVE BUFFER
  logic [11:0]  ram_enable;
  logic [11:0]  ram_write;
  logic [5:0]   ram_address [12];
  logic [255:0] ram_wdata [12];

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      ram_enable[m] = 1'b0;
      ram_write[m] = 1'b0;
      ram_address[m] = radial_address;
      if (group_from_k[m/3]) begin
        ram_wdata[m] = row_k_data[256*(m%3) +: 256];
      end else if (group_from_j[m/3]) begin
        ram_wdata[m] = row_j_data[256*(m%3) +: 256];
      end else begin
        ram_wdata[m] = rad_data;
      end
      if (group_enable[m/3]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = group_write[m/3];
        ram_address[m] = group_address[6*(m/3) +: 6];
      end else if (scatter_fire && scatter_hit[m]) begin
        ram_enable[m] = 1'b1;
        ram_address[m] = scatter_address;
      end else if (radial_fire && radial_hit[m]) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
      end
    end
  end

  // Each macro has its own input and read registers, so an access reaches the macro a cycle after it is
  // granted here and its data returns three cycles after the grant. Every access to a macro passes the
  // same input register in order, so a read granted after a write to the same word reads the new word.
  generate
    for (genvar m = 0; m < 12; m++) begin : g_bank
      nnp_desc_deriv_bank u_bank (
        .clk   (clk),
        .rst_n (rst_n),
        .ce    (ram_enable[m]),
        .we    (ram_write[m]),
        .addr  (ram_address[m]),
        .wdata (ram_wdata[m]),
        .rdata (ram_rdata[256*m +: 256])
      );
    end
  endgenerate

  // ANGULAR MEMBER BITS
  // The member bit of each radial word is kept beside the buffer for the scatter, which would
  // otherwise read all radial words of an atom once more to order its reads.
  logic [31:0] members [8];

  always_ff @(posedge clk) begin
    if (radial_fire) begin
      members[pair_slot][rad_record] <= rad_data[243];
    end
  end

  assign sc_members = members[sc_member_slot];

  // SCATTER RESPONSES
  // A granted read is followed until its macro's read register holds the word.
  logic [READ_LATENCY:1] scatter_pending;
  logic [11:0]           scatter_pending_hit [1:READ_LATENCY];
  logic [255:0]          scatter_word;

  always_comb begin
    scatter_word = '0;
    for (int m = 0; m < 12; m++) begin
      scatter_word |= ram_rdata[256*m +: 256] & {256{scatter_pending_hit[READ_LATENCY][m]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_pending <= '0;
      sc_rsp_valid <= 1'b0;
    end else begin
      scatter_pending <= {scatter_pending[READ_LATENCY-1:1], scatter_fire};
      sc_rsp_valid <= scatter_pending[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    scatter_pending_hit[1] <= scatter_hit;
    for (int s = 2; s <= READ_LATENCY; s++) begin
      scatter_pending_hit[s] <= scatter_pending_hit[s-1];
    end
    sc_rsp_data <= scatter_word;
  end

  // CHECKS
  // A random start state can hold a registered reset low for up to four cycles, which
  // resets this module but not its neighbours, so the checks arm only after a reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(pair_begin && !pair_slot_ready));
      assert (!(sc_free && free_slots[sc_free_slot]));
      assert (!(ang_take && ang_index[0] && !hold_valid));
      assert (!(ang_take && ang_data[63:48] > 16'd8192));
      assert (!(sc_req_valid && sc_req_angular && sc_req_word == 2'd3));
    end
  end

endmodule
