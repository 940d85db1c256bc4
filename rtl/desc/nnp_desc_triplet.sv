// Triplet stage: walks the angular pairs of an atom, one triplet a cycle, and keeps the moment rows and sums.
module nnp_desc_triplet (
  input  logic           clk,
  input  logic           rst_n,

  // ATOM HAND-OVER
  input  logic           atom_valid,       // head per-pair buffer holds a complete atom
  input  logic [4:0]     atom_count,
  input  logic           atom_buffer,
  input  logic [2:0]     atom_slot,
  output logic           atom_take,        // first triplet of the head atom issued
  output logic           buffer_release,   // last per-pair read issued
  output logic           release_buffer,

  // PER-PAIR STORE READ
  output logic           store_read,
  output logic [5:0]     store_address,
  input  logic [255:0]   store_rdata,

  // DERIVATIVE BUFFER, ONE PORT SET PER GROUP OF THREE MACROS
  output logic [3:0]     group_enable,
  output logic [3:0]     group_write,
  output logic [23:0]    group_address,    // group g at [6g+5:6g]
  output logic [3:0]     group_from_k,     // write data of group g is row_k_data
  output logic [3:0]     group_from_j,
  output logic [767:0]   row_k_data,
  output logic [767:0]   row_j_data,
  input  logic [3071:0]  ram_rdata,        // macro m at [256m+255:256m], three cycles after the read

  // ANGULAR SUMS
  output logic           tri_valid,
  output logic [431:0]   tri_sums,
  output logic [2:0]     tri_slot,
  input  logic           tri_ready
);

  localparam int VALUES = 34;            // moment values of a row, the member's own factors follow

  // Stages after the issue, which is stage 0. Row k is read three stages before it is registered, for
  // the input and read registers at the macros, then summed and written in the two stages after. Row j
  // is written one stage after row k.
  localparam int MOMENT_STAGE = 8;       // descriptor moments summed
  localparam int READ_STAGE = 5;
  localparam int OLD_STAGE = 8;
  localparam int SUM_STAGE = 9;
  localparam int WRITE_STAGE = 10;
  localparam int ROW_STAGE = 11;
  localparam int LAST_STAGE = ROW_STAGE;

  localparam int GROUP_RUN = 4;          // cycles in a row on one group after which a read waits

  typedef struct packed {
    logic       valid;
    logic       pair;           // a triplet, with row-k and row-j terms
    logic       row_write;      // row j is written at ROW_STAGE
    logic       atom_first;
    logic       atom_last;
    logic       loop_first;
    logic       row_first;      // j = 0, rows hold nothing of this atom yet
    logic       capture;        // row k ends here and is the next loop's row j
    logic       read;           // row k comes from the macros
    logic       forward_add;    // row k comes from the previous triplet's sum
    logic       forward_old;    // row k comes from the write stage
    logic       forward_queued; // row k comes from the write stage a cycle ago
    logic       forward_landed; // row k comes from the write stage two cycles ago
    logic       bank;           // row-j accumulator of this loop
    logic       atom;
    logic [4:0] j;
    logic [4:0] k;
    logic [2:0] slot;
  } op_t;

  function automatic logic [5:0] row_address(input logic [2:0] slot, input logic [2:0] row_quarter);
    return {slot, 3'b000} + 6'd3 + {3'b000, row_quarter};
  endfunction

  function automatic logic [15:0] clamp16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // ir, R[1], R[0], Rp[1], Rp[0] as values 38 down to 34
  function automatic logic [79:0] own_factors(input logic [127:48] term);
    return {term[63:48], term[95:64], term[127:96]};
  endfunction

  op_t stage [1:LAST_STAGE];
  op_t candidate;

  // ISSUE STATE
  logic       active;
  logic [4:0] current_j;
  logic [4:0] current_k;
  logic [4:0] current_count;
  logic       current_buffer;
  logic [2:0] current_slot;
  logic       atom_toggle;
  logic       last_bank;
  logic       held_valid;
  logic [3:0] held_word;
  logic [1:0] results_pending;

  logic [4:0] candidate_count;
  logic       candidate_buffer;
  logic       candidate_valid;
  logic       candidate_k_end;
  logic       head_busy;
  logic       read_clash;
  logic       run_clash;
  logic       write_clash;
  logic [3:0] group_held [1:GROUP_RUN];  // groups the stage uses t cycles from now
  logic       sums_busy;
  logic       issue;
  logic       need_word;

  // CANDIDATE TRIPLET
  always_comb begin
    head_busy = 1'b0;
    for (int s = 1; s < SUM_STAGE - 1; s++) begin
      head_busy |= stage[s].valid && stage[s].atom_first;
    end

    candidate_count = active ? current_count : atom_count;
    candidate_buffer = active ? current_buffer : atom_buffer;
    candidate_valid = active || (atom_valid && !head_busy);

    candidate.valid = candidate_valid;
    candidate.j = active ? current_j : 5'd0;
    candidate.k = active ? current_k : 5'd1;
    candidate.slot = active ? current_slot : atom_slot;
    candidate.atom = active ? atom_toggle : !atom_toggle;
    candidate_k_end = (candidate.k == candidate_count - 5'd1);
    candidate.pair = (candidate_count >= 5'd2);
    candidate.row_write = (candidate_count == 5'd1) || (candidate.pair && candidate_k_end);
    candidate.atom_first = !active;
    candidate.atom_last = !candidate.pair || (candidate_k_end && candidate.j == candidate_count - 5'd2);
    candidate.loop_first = !candidate.pair || (candidate.k == candidate.j + 5'd1);
    candidate.row_first = (candidate.j == 5'd0);
    candidate.capture = candidate.pair && candidate.loop_first && !candidate_k_end;
    candidate.bank = candidate.loop_first ? !last_bank : last_bank;

    candidate.forward_add = candidate.pair && !candidate.row_first && stage[1].valid && stage[1].pair
                          && (stage[1].atom == candidate.atom) && (stage[1].k == candidate.k);
    candidate.forward_old = candidate.pair && !candidate.row_first && !candidate.forward_add
                          && stage[2].valid && stage[2].pair
                          && (stage[2].atom == candidate.atom) && (stage[2].k == candidate.k);
    candidate.forward_queued = candidate.pair && !candidate.row_first && !candidate.forward_add
                             && !candidate.forward_old && stage[3].valid && stage[3].pair
                             && (stage[3].atom == candidate.atom) && (stage[3].k == candidate.k);
    candidate.forward_landed = candidate.pair && !candidate.row_first && !candidate.forward_add
                             && !candidate.forward_old && !candidate.forward_queued
                             && stage[4].valid && stage[4].pair
                             && (stage[4].atom == candidate.atom) && (stage[4].k == candidate.k);
    candidate.read = candidate.pair && !candidate.row_first && !candidate.forward_add && !candidate.forward_old
                   && !candidate.forward_queued && !candidate.forward_landed;
  end

  // HAZARDS
  // A row-k read must not meet a row-k write or a row-j write on its group, and a row-k write must not
  // meet a row-j write. A read of the row being written at that moment waits as well, which also
  // covers the one distance that has no forwarding path. A read issued six or more cycles after the
  // last triplet of its row reaches the macros behind that triplet's write, because both pass the same
  // input registers in order.
  assign read_clash = candidate.read
                    && ((stage[WRITE_STAGE-READ_STAGE].valid && stage[WRITE_STAGE-READ_STAGE].pair
                         && stage[WRITE_STAGE-READ_STAGE].k[1:0] == candidate.k[1:0])
                     || (stage[ROW_STAGE-READ_STAGE].valid && stage[ROW_STAGE-READ_STAGE].row_write
                         && stage[ROW_STAGE-READ_STAGE].j[1:0] == candidate.k[1:0])
                     || run_clash);

  // A read also waits when the stage holds its group in each of the four cycles before it. Without
  // that, a row-k write and a row-j write on one group followed by three more uses hold the group for
  // five cycles, and a radial word that waits five cycles stalls the pair stage, which makes one every
  // five cycles.
  always_comb begin
    for (int t = 1; t <= GROUP_RUN; t++) begin
      group_held[t] = '0;
      if (stage[READ_STAGE-t].valid && stage[READ_STAGE-t].read) begin
        group_held[t][stage[READ_STAGE-t].k[1:0]] = 1'b1;
      end
      if (stage[WRITE_STAGE-t].valid && stage[WRITE_STAGE-t].pair) begin
        group_held[t][stage[WRITE_STAGE-t].k[1:0]] = 1'b1;
      end
      if (stage[ROW_STAGE-t].valid && stage[ROW_STAGE-t].row_write) begin
        group_held[t][stage[ROW_STAGE-t].j[1:0]] = 1'b1;
      end
    end
    run_clash = 1'b1;
    for (int t = 1; t <= GROUP_RUN; t++) begin
      run_clash &= group_held[t][candidate.k[1:0]];
    end
  end

  assign write_clash = candidate.pair && stage[ROW_STAGE-WRITE_STAGE].valid
                     && stage[ROW_STAGE-WRITE_STAGE].row_write
                     && (stage[ROW_STAGE-WRITE_STAGE].j[1:0] == candidate.k[1:0]);
  assign sums_busy = candidate.atom_last && (results_pending != 2'd0);
  assign issue = candidate_valid && !read_clash && !write_clash && !sums_busy;

  assign need_word = candidate.pair
                   ? (candidate.atom_first || !(held_valid && held_word == candidate.k[4:1] && candidate.k[0]))
                   : (candidate_count == 5'd1);
  assign store_read = issue && need_word;
  assign store_address = {candidate_buffer, 1'b0, candidate.k[4:1]};
  assign atom_take = issue && candidate.atom_first;
  assign buffer_release = issue && candidate.atom_last;
  assign release_buffer = candidate_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      current_j <= '0;
      current_k <= '0;
      current_count <= '0;
      current_buffer <= 1'b0;
      current_slot <= '0;
      atom_toggle <= 1'b0;
      last_bank <= 1'b0;
      held_valid <= 1'b0;
      held_word <= '0;
    end else if (issue) begin
      active <= !candidate.atom_last;
      current_count <= candidate_count;
      current_buffer <= candidate_buffer;
      current_slot <= candidate.slot;
      atom_toggle <= candidate.atom;
      last_bank <= candidate.bank;
      if (candidate_k_end) begin
        current_j <= candidate.j + 5'd1;
        current_k <= candidate.j + 5'd2;
      end else begin
        current_j <= candidate.j;
        current_k <= candidate.k + 5'd1;
      end
      if (need_word) begin
        held_valid <= 1'b1;
        held_word <= candidate.k[4:1];
      end
    end
  end

  // OP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[1] <= issue ? candidate : '0;
      for (int s = 2; s <= LAST_STAGE; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  // FETCH, STAGE 1
  // Member j+1 is the first k of loop j, so it is kept for loop j+1 instead of being read again.
  logic          fetch_read;
  logic [127:0]  held_high;
  logic [79:0]   pair_current;
  logic [79:0]   pair_next;
  logic [127:0]  fetch_k;
  logic [79:0]   fetch_j;
  logic [79:0]   head_factors;
  logic [79:0]   own_k [2:OLD_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_read <= 1'b0;
    end else begin
      fetch_read <= store_read;
    end
  end

  assign fetch_k = !stage[1].k[0] ? store_rdata[127:0]
                 : fetch_read ? store_rdata[255:128]
                 : held_high;
  assign fetch_j = stage[1].atom_first ? {store_rdata[95:64], store_rdata[47:0]}
                 : stage[1].loop_first ? pair_next
                 : pair_current;

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      held_high <= store_rdata[255:128];
    end
    if (stage[1].valid && stage[1].pair && stage[1].loop_first) begin
      pair_current <= fetch_j;
      pair_next <= {fetch_k[95:64], fetch_k[47:0]};
    end
    if (stage[1].valid && stage[1].atom_first) begin
      head_factors <= own_factors(store_rdata[127:48]);
    end
    own_k[2] <= own_factors(fetch_k[127:48]);
    for (int s = 3; s <= OLD_STAGE; s++) begin
      own_k[s] <= own_k[s-1];
    end
  end

  // ARITHMETIC, STAGES 1 TO 8
  logic [169:0] moment_term;
  logic [407:0] row_term_j;
  logic [407:0] row_term_k;

  nnp_desc_triplet_math u_math (
    .clk         (clk),
    .unit_j      (fetch_j[47:0]),
    .radial_j    (fetch_j[79:48]),
    .unit_k      (fetch_k[47:0]),
    .radial_k    (fetch_k[95:64]),
    .moment_term (moment_term),
    .row_term_j  (row_term_j),
    .row_term_k  (row_term_k)
  );

  // ROW-K READ, MODIFY, WRITE
  // A triplet issued within four cycles of the last one on its row would read the macros ahead of that
  // write, so it takes the row from the sum, the write stage or one of two copies of the write stage.
  logic          k_read;
  logic          k_write;
  logic [623:0]  k_group_data;
  logic [623:0]  k_old;
  logic [623:0]  k_base;
  logic [623:0]  k_new;
  logic [623:0]  k_queued;               // k_new a cycle later
  logic [623:0]  k_landed;               // k_new two cycles later

  assign k_read = stage[READ_STAGE].valid && stage[READ_STAGE].read;
  assign k_write = stage[WRITE_STAGE].valid && stage[WRITE_STAGE].pair;

  always_comb begin
    k_group_data = ram_rdata[623:0];
    for (int g = 1; g < 4; g++) begin
      if (stage[OLD_STAGE].k[1:0] == 2'(g)) begin
        k_group_data = ram_rdata[768*g +: 624];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[OLD_STAGE].row_first) begin
      k_old <= {own_k[OLD_STAGE], 544'd0};
    end else if (stage[OLD_STAGE].forward_old) begin
      k_old <= k_new;
    end else if (stage[OLD_STAGE].forward_queued) begin
      k_old <= k_queued;
    end else if (stage[OLD_STAGE].forward_landed) begin
      k_old <= k_landed;
    end else begin
      k_old <= k_group_data;
    end
  end

  always_ff @(posedge clk) begin
    k_queued <= k_new;
    k_landed <= k_queued;
  end

  assign k_base = stage[SUM_STAGE].forward_add ? k_new : k_old;

  always_ff @(posedge clk) begin
    if (stage[SUM_STAGE].valid && stage[SUM_STAGE].pair) begin
      k_new[623:544] <= k_base[623:544];
      for (int v = 0; v < VALUES; v++) begin
        k_new[16*v +: 16] <= clamp16(18'($signed(k_base[16*v +: 16])) + 18'($signed(row_term_k[12*v +: 12])));
      end
    end
  end

  // ROW-J ACCUMULATORS
  // Loops alternate between two banks. A loop starts from its row as the row-k chain left it, which the
  // previous loop's first triplet hands over at its write stage, so row j is never read back. The row-j
  // write data is clamped and registered a stage ahead, so it leaves for the macros from a register. The
  // bank is final by then, and the next capture overwrites it at the end of the write's cycle at the
  // earliest.
  logic [18*VALUES-1:0] loop_sum [2];
  logic [79:0]          loop_own [2];
  logic [18*VALUES-1:0] loop_start;
  logic [18*VALUES-1:0] loop_next;
  logic                 sum_bank;

  assign sum_bank = stage[SUM_STAGE].bank;

  always_comb begin
    for (int v = 0; v < VALUES; v++) begin
      loop_start[18*v +: 18] = (stage[SUM_STAGE].loop_first && stage[SUM_STAGE].row_first) ? 18'd0 : loop_sum[sum_bank][18*v +: 18];
      loop_next[18*v +: 18] = loop_start[18*v +: 18]
                            + (stage[SUM_STAGE].pair ? 18'($signed(row_term_j[12*v +: 12])) : 18'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[SUM_STAGE].valid && (stage[SUM_STAGE].pair || stage[SUM_STAGE].row_write)) begin
      loop_sum[sum_bank] <= loop_next;
      if (stage[SUM_STAGE].loop_first && stage[SUM_STAGE].row_first) begin
        loop_own[sum_bank] <= head_factors;
      end
    end
    if (stage[WRITE_STAGE].valid && stage[WRITE_STAGE].capture) begin
      for (int v = 0; v < VALUES; v++) begin
        loop_sum[!stage[WRITE_STAGE].bank][18*v +: 18] <= 18'($signed(k_new[16*v +: 16]));
      end
      loop_own[!stage[WRITE_STAGE].bank] <= k_new[623:544];
    end
  end

  logic          j_write;
  logic [623:0]  j_row;

  assign j_write = stage[ROW_STAGE].valid && stage[ROW_STAGE].row_write;

  always_ff @(posedge clk) begin
    j_row[623:544] <= loop_own[stage[ROW_STAGE-1].bank];
    for (int v = 0; v < VALUES; v++) begin
      j_row[16*v +: 16] <= clamp16(loop_sum[stage[ROW_STAGE-1].bank][18*v +: 18]);
    end
  end

  // GROUP PORTS
  // The ports are set a cycle ahead from the ops one stage short of the read, write and row stages, so
  // the arbitration and the macros' input registers see flops.
  logic next_read;
  logic next_k_write;
  logic next_j_write;

  assign row_k_data = {144'd0, k_new};
  assign row_j_data = {144'd0, j_row};

  assign next_read = stage[READ_STAGE-1].valid && stage[READ_STAGE-1].read;
  assign next_k_write = stage[WRITE_STAGE-1].valid && stage[WRITE_STAGE-1].pair;
  assign next_j_write = stage[ROW_STAGE-1].valid && stage[ROW_STAGE-1].row_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_enable <= '0;
      group_write <= '0;
      group_from_k <= '0;
      group_from_j <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_enable[g] <= 1'b0;
        group_write[g] <= 1'b0;
        group_from_k[g] <= 1'b0;
        group_from_j[g] <= 1'b0;
        if (next_read && stage[READ_STAGE-1].k[1:0] == 2'(g)) begin
          group_enable[g] <= 1'b1;
        end
        if (next_k_write && stage[WRITE_STAGE-1].k[1:0] == 2'(g)) begin
          group_enable[g] <= 1'b1;
          group_write[g] <= 1'b1;
          group_from_k[g] <= 1'b1;
        end
        if (next_j_write && stage[ROW_STAGE-1].j[1:0] == 2'(g)) begin
          group_enable[g] <= 1'b1;
          group_write[g] <= 1'b1;
          group_from_j[g] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (next_j_write && stage[ROW_STAGE-1].j[1:0] == 2'(g)) begin
        group_address[6*g +: 6] <= row_address(stage[ROW_STAGE-1].slot, stage[ROW_STAGE-1].j[4:2]);
      end else if (next_k_write && stage[WRITE_STAGE-1].k[1:0] == 2'(g)) begin
        group_address[6*g +: 6] <= row_address(stage[WRITE_STAGE-1].slot, stage[WRITE_STAGE-1].k[4:2]);
      end else begin
        group_address[6*g +: 6] <= row_address(stage[READ_STAGE-1].slot, stage[READ_STAGE-1].k[4:2]);
      end
    end
  end

  // DESCRIPTOR MOMENTS
  logic signed [24:0] moment [2][5];

  always_ff @(posedge clk) begin
    if (stage[MOMENT_STAGE].valid) begin
      for (int a = 0; a < 2; a++) begin
        for (int n = 0; n < 5; n++) begin
          moment[a][n] <= (stage[MOMENT_STAGE].atom_first ? 25'sd0 : moment[a][n])
                        + (stage[MOMENT_STAGE].pair ? 25'($signed(moment_term[17*(5*a+n) +: 17])) : 25'sd0);
        end
      end
    end
  end

  // ANGULAR SUMS
  // GA = (sum of lambda^n C(zeta, n) Z[n]) >> z, by shifts and adds. The even and odd powers are summed
  // apart, so lambda = -1 only changes the sign of the odd part.
  logic [431:0] sums_next;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic signed [29:0] z0;
      logic signed [29:0] z1;
      logic signed [29:0] z2;
      logic signed [29:0] z3;
      logic signed [29:0] z4;
      logic signed [29:0] even [4];
      logic signed [29:0] odd [4];
      z0 = 30'(moment[a][0]);
      z1 = 30'(moment[a][1]);
      z2 = 30'(moment[a][2]);
      z3 = 30'(moment[a][3]);
      z4 = 30'(moment[a][4]);
      even[0] = z0;
      odd[0] = z1;
      even[1] = z0 + z2;
      odd[1] = z1 <<< 1;
      even[2] = z0 + (z2 <<< 1) + z2;
      odd[2] = (z1 <<< 1) + z1 + z3;
      even[3] = z0 + (z2 <<< 2) + (z2 <<< 1) + z4;
      odd[3] = (z1 + z3) <<< 2;
      for (int z = 0; z < 4; z++) begin
        sums_next[27*(8*a+z) +: 27] = 27'((even[z] + odd[z]) >>> z);
        sums_next[27*(8*a+4+z) +: 27] = 27'((even[z] - odd[z]) >>> z);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[SUM_STAGE].valid && stage[SUM_STAGE].atom_last) begin
      tri_sums <= sums_next;
      tri_slot <= stage[SUM_STAGE].slot;
    end
  end

  // Sums are shown once the atom's last row write has been granted, which is ahead of any read of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_valid <= 1'b0;
      results_pending <= '0;
    end else begin
      if (stage[ROW_STAGE].valid && stage[ROW_STAGE].atom_last) begin
        tri_valid <= 1'b1;
      end else if (tri_ready) begin
        tri_valid <= 1'b0;
      end
      results_pending <= results_pending + 2'(issue && candidate.atom_last) - 2'(tri_valid && tri_ready);
    end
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
      assert (!(k_read && k_write && stage[READ_STAGE].k[1:0] == stage[WRITE_STAGE].k[1:0]));
      assert (!(k_read && j_write && stage[READ_STAGE].k[1:0] == stage[ROW_STAGE].j[1:0]));
      assert (!(k_write && j_write && stage[WRITE_STAGE].k[1:0] == stage[ROW_STAGE].j[1:0]));
      assert (!(stage[ROW_STAGE].valid && stage[ROW_STAGE].atom_last && tri_valid));
    end
  end

  // No row is read while an older triplet of the same row is yet to reach its write stage.
  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && k_read) begin
      for (int s = READ_STAGE + 1; s <= WRITE_STAGE; s++) begin
        assert (!(stage[s].valid && stage[s].pair && stage[s].atom == stage[READ_STAGE].atom
                  && stage[s].k == stage[READ_STAGE].k));
      end
    end
  end

endmodule
