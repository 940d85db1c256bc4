// Triplet stage: walks the angular pairs of an atom, one triplet a cycle, and updates the derivative rows.
module nnp_desc_triplet (
  input  logic           clk,
  input  logic           rst_n,

  // ATOM HAND-OVER
  input  logic           atom_valid,       // head per-pair buffer holds a complete atom
  input  logic [4:0]     atom_count,
  input  logic           atom_buffer,
  input  logic [2:0]     atom_slot,
  output logic           atom_take,        // first triplet of the head atom issued
  output logic           buffer_release,   // last triplet issued, its per-pair buffer is free
  output logic           release_buffer,

  // PER-PAIR STORE READ
  output logic           store_read,
  output logic [5:0]     store_address,
  input  logic [255:0]   store_rdata,

  // DERIVATIVE BUFFER, ONE PORT SET PER GROUP OF FOUR MACROS
  output logic [2:0]     group_enable,
  output logic [2:0]     group_write,
  output logic [17:0]    group_address,    // group g at [6g+5:6g]
  output logic [2:0]     group_from_k,     // group written with the row-k result
  output logic [2:0]     group_from_j,     // group written with the row-j result
  output logic [1023:0]  row_k_data,
  output logic [1023:0]  row_j_data,
  input  logic [3071:0]  group_rdata,

  // ANGULAR SUMS
  output logic           tri_valid,
  output logic [399:0]   tri_sums,
  output logic [2:0]     tri_slot,
  input  logic           tri_ready
);

  localparam int QUEUE_DEPTH = 6;

  typedef struct packed {
    logic       valid;
    logic       triplet;       // a real triplet, with a row-k update
    logic       loop_end;      // row-j sum goes to the queue
    logic       empty;         // atom without angular members
    logic       atom_first;
    logic       loop_first;
    logic       atom_last;
    logic       row_first;     // j = 0, rows untouched before
    logic [4:0] j;
    logic [4:0] k;
    logic [1:0] k_group;
    logic [2:0] k_address;
    logic [1:0] j_group;
    logic [2:0] j_address;
    logic [2:0] slot;
  } op_t;

  typedef struct packed {
    logic [1215:0] sum;
    logic [1:0]    group;
    logic [2:0]    row_address;
    logic [2:0]    slot;
    logic          row_first;
    logic          atom_last;
    logic          empty;
  } loop_end_t;

  function automatic logic [1:0] group_of(input logic [4:0] row);
    return 2'(row % 5'd3);
  endfunction

  function automatic logic [2:0] address_of(input logic [4:0] row);
    return 3'(row / 5'd3);
  endfunction

  function automatic logic [5:0] row_address(input logic [2:0] slot, input logic [2:0] offset);
    return {slot, 3'b000} + {2'b00, slot, 1'b0} + 6'd3 + {3'b000, offset};
  endfunction

  function automatic logic [1023:0] group_row(input logic [1:0] group);
    case (group)
      2'd1: return group_rdata[2047:1024];
      2'd2: return group_rdata[3071:2048];
      default: return group_rdata[1023:0];
    endcase
  endfunction

  function automatic logic [15:0] clamp16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  op_t        stage [13];                // stage[i] holds the op between stages i and i+1
  op_t        fetch;
  op_t        candidate;

  // ISSUE STATE
  logic       active;
  logic [4:0] current_j;
  logic [4:0] current_k;
  logic [4:0] current_count;
  logic       current_buffer;
  logic [2:0] current_slot;
  logic [1:0] outstanding;
  logic [2:0] loop_end_count;
  logic       held_valid;
  logic [3:0] held_word;

  logic [4:0] candidate_count;
  logic       candidate_buffer;
  logic       candidate_valid;
  logic       candidate_k_end;
  logic       read_hazard;
  logic       capacity_hazard;
  logic       issue;
  logic       need_word;

  // CANDIDATE OP
  always_comb begin
    candidate_count = active ? current_count : atom_count;
    candidate_buffer = active ? current_buffer : atom_buffer;
    candidate_valid = active || (atom_valid && outstanding != 2'd2);
    candidate.valid = candidate_valid;
    candidate.j = active ? current_j : 5'd0;
    candidate.k = active ? current_k : 5'd1;
    candidate.slot = active ? current_slot : atom_slot;
    candidate_k_end = (candidate.k == candidate_count - 5'd1);
    candidate.triplet = (candidate_count >= 5'd2);
    candidate.loop_end = !candidate.triplet || candidate_k_end;
    candidate.empty = (candidate_count == 5'd0);
    candidate.atom_first = !active;
    candidate.loop_first = !candidate.triplet || (candidate.k == candidate.j + 5'd1);
    candidate.atom_last = !candidate.triplet || (candidate_k_end && candidate.j == candidate_count - 5'd2);
    candidate.row_first = (candidate.j == 5'd0);
    candidate.k_group = group_of(candidate.k);
    candidate.k_address = address_of(candidate.k);
    candidate.j_group = group_of(candidate.j);
    candidate.j_address = address_of(candidate.j);
  end

  // A row-k read four cycles after an older row-k write would meet it on the same macros.
  assign read_hazard = candidate.triplet && !candidate.row_first && stage[2].valid && stage[2].triplet
                     && (stage[2].k_group == candidate.k_group);
  assign capacity_hazard = candidate.loop_end && (loop_end_count == 3'(QUEUE_DEPTH));
  assign issue = candidate_valid && !read_hazard && !capacity_hazard;

  assign need_word = candidate.triplet
                   && (candidate.atom_first || !(held_valid && held_word == candidate.k[4:1] && candidate.k[0]));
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
      held_valid <= 1'b0;
      held_word <= '0;
    end else if (issue) begin
      active <= !candidate.atom_last;
      current_count <= candidate_count;
      current_buffer <= candidate_buffer;
      current_slot <= candidate.slot;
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

  // FETCH STAGE
  logic          fetch_read;
  logic [127:0]  held_high;
  logic [127:0]  pair_current;
  logic [127:0]  pair_next;
  logic [127:0]  fetch_j;
  logic [127:0]  fetch_k;
  logic [127:0]  pair_j;
  logic [127:0]  pair_k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch <= '0;
      fetch_read <= 1'b0;
    end else begin
      fetch <= issue ? candidate : '0;
      fetch_read <= store_read;
    end
  end

  assign fetch_k = !fetch.k[0] ? store_rdata[127:0]
                 : fetch_read ? store_rdata[255:128]
                 : held_high;
  assign fetch_j = fetch.atom_first ? store_rdata[127:0]
                 : fetch.loop_first ? pair_next
                 : pair_current;

  // Neighbor j+1 is the first k of loop j, so it is kept for loop j+1 instead of being read again.
  always_ff @(posedge clk) begin
    if (fetch_read) begin
      held_high <= store_rdata[255:128];
    end
    if (fetch.valid && fetch.triplet && fetch.loop_first) begin
      pair_current <= fetch_j;
      pair_next <= fetch_k;
    end
    pair_j <= fetch_j;
    pair_k <= fetch_k;
  end

  // OP PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 13; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= fetch;
      for (int i = 1; i < 13; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // ARITHMETIC
  logic [271:0] term;
  logic [959:0] row_term_j;
  logic [959:0] row_term_k;

  nnp_desc_triplet_math u_math (
    .clk        (clk),
    .pair_j     (pair_j),
    .pair_k     (pair_k),
    .term       (term),
    .row_term_j (row_term_j),
    .row_term_k (row_term_k)
  );

  // ROW-K READ, MODIFY, WRITE
  // Read in stage 8, read data registered in stage 9, forwarding in stage 10, add in stage 11, write in stage 12.
  logic          k_read;
  logic          k_write;
  logic [1023:0] k_read_data;
  logic [1023:0] k_old;
  logic          k_bypass;
  logic [1023:0] k_new;
  logic [1023:0] k_written;
  logic [1023:0] k_base;
  logic          match_add;
  logic          match_write;
  logic          match_written;

  assign k_read = stage[7].valid && stage[7].triplet && !stage[7].row_first;
  assign k_write = stage[11].valid && stage[11].triplet;

  function automatic logic same_row(input op_t younger, input op_t older);
    return older.valid && older.triplet && (older.slot == younger.slot) && (older.k == younger.k);
  endfunction

  assign match_add = same_row(stage[9], stage[10]);
  assign match_write = same_row(stage[9], stage[11]);
  assign match_written = same_row(stage[9], stage[12]);

  always_ff @(posedge clk) begin
    k_read_data <= group_row(stage[8].k_group);

    k_bypass <= match_add && !stage[9].row_first;
    if (stage[9].row_first) begin
      k_old <= '0;
    end else if (match_write) begin
      k_old <= k_new;
    end else if (match_written) begin
      k_old <= k_written;
    end else begin
      k_old <= k_read_data;
    end

    for (int v = 0; v < 64; v++) begin
      k_new[16*v +: 16] <= clamp16(20'($signed(k_base[16*v +: 16])) + 20'($signed(row_term_k[15*v +: 15])));
    end

    k_written <= k_new;
  end

  assign k_base = k_bypass ? k_new : k_old;

  // ANGULAR SUMS AND ROW-J SUMS, STAGE 11
  logic [399:0]  angular_sum;
  logic [399:0]  angular_next;
  logic [1215:0] loop_sum;
  logic [1215:0] loop_next;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      angular_next[25*m +: 25] = (stage[10].atom_first ? 25'd0 : angular_sum[25*m +: 25])
                               + (stage[10].triplet ? 25'(term[17*m +: 17]) : 25'd0);
    end
    for (int v = 0; v < 64; v++) begin
      loop_next[19*v +: 19] = ((stage[10].loop_first || !stage[10].triplet) ? 19'd0 : loop_sum[19*v +: 19])
                            + (stage[10].triplet ? 19'($signed(row_term_j[15*v +: 15])) : 19'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10].valid) begin
      angular_sum <= angular_next;
      loop_sum <= loop_next;
    end
  end

  // LOOP-END QUEUE
  // Row j needs nothing from later triplets, so its sum waits here for free macros instead of holding the issue.
  // The queue shifts toward entry 0 on a pop, so the head is always entry 0.
  loop_end_t         queue [QUEUE_DEPTH];
  loop_end_t         head;
  loop_end_t         arriving;
  logic [2:0]        queue_fill;
  logic              queue_push;
  logic              queue_pop;

  // A loop's sum enters the queue from its register, a cycle after the last add.
  assign queue_push = stage[11].valid && stage[11].loop_end;
  assign head = queue[0];

  always_comb begin
    arriving.sum = loop_sum;
    arriving.group = stage[11].j_group;
    arriving.row_address = stage[11].j_address;
    arriving.slot = stage[11].slot;
    arriving.row_first = stage[11].row_first;
    arriving.atom_last = stage[11].atom_last;
    arriving.empty = stage[11].empty;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && 3'(i) == queue_fill - 3'(queue_pop)) begin
        queue[i] <= arriving;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_fill <= '0;
      loop_end_count <= '0;
    end else begin
      queue_fill <= queue_fill + 3'(queue_push) - 3'(queue_pop);
      loop_end_count <= loop_end_count + 3'(issue && candidate.loop_end) - 3'(queue_pop);
    end
  end

  // ROW-J ENGINE
  // One row at a time: read on a free group, add in the third cycle, write in the fourth.
  logic          engine_start;
  logic          engine_free;
  logic [3:0]    busy_now;
  logic [3:0]    busy_later;
  logic          e1_valid;
  logic          e2_valid;
  logic          e3_valid;
  logic          e1_read;
  logic          e2_first;
  logic [1:0]    e1_group;
  logic [1:0]    e3_group;
  logic [5:0]    e3_address;
  logic          e3_last;
  logic [1023:0] j_read_data;
  logic [1023:0] j_new;
  logic          j_read;
  logic          j_write;
  logic          atom_done;

  always_comb begin
    busy_now = '0;
    busy_later = '0;
    if (k_read) begin
      busy_now[stage[7].k_group] = 1'b1;
    end
    if (k_write) begin
      busy_now[stage[11].k_group] = 1'b1;
    end
    if (e3_valid) begin
      busy_now[e3_group] = 1'b1;
    end
    if (stage[4].valid && stage[4].triplet && !stage[4].row_first) begin
      busy_later[stage[4].k_group] = 1'b1;
    end
    if (stage[8].valid && stage[8].triplet) begin
      busy_later[stage[8].k_group] = 1'b1;
    end
  end

  assign engine_free = (queue_fill != 3'd0) && !e1_valid && !e2_valid;
  assign engine_start = engine_free
                      && (head.empty ? !e3_valid
                                     : ((head.row_first || !busy_now[head.group]) && !busy_later[head.group]));
  assign j_read = engine_start && !head.empty && !head.row_first;
  assign queue_pop = (engine_start && head.empty) || e2_valid;
  assign j_write = e3_valid;
  assign atom_done = (engine_start && head.empty) || (e3_valid && e3_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
    end else begin
      e1_valid <= engine_start && !head.empty;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_group <= head.group;
    e1_read <= j_read;
    j_read_data <= group_row(e1_group);
    e2_first <= !e1_read;
    if (e2_valid) begin
      for (int v = 0; v < 64; v++) begin
        j_new[16*v +: 16] <= clamp16((e2_first ? 20'sd0 : 20'($signed(j_read_data[16*v +: 16])))
                                     + 20'($signed(head.sum[19*v +: 19])));
      end
      e3_group <= head.group;
      e3_address <= row_address(head.slot, head.row_address);
      e3_last <= head.atom_last;
    end
  end

  // GROUP PORTS
  // The write selects are registered a cycle ahead because each one steers 1,024 write-data pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_from_k <= '0;
      group_from_j <= '0;
    end else begin
      for (int g = 0; g < 3; g++) begin
        group_from_k[g] <= stage[10].valid && stage[10].triplet && (stage[10].k_group == 2'(g));
        group_from_j[g] <= e2_valid && (head.group == 2'(g));
      end
    end
  end

  assign group_write = group_from_k | group_from_j;
  assign row_k_data = k_new;
  assign row_j_data = j_new;

  always_comb begin
    group_enable = group_write;
    group_address = '0;
    for (int g = 0; g < 3; g++) begin
      group_address[6*g +: 6] = row_address(stage[7].slot, stage[7].k_address);
      if (k_read && stage[7].k_group == 2'(g)) begin
        group_enable[g] = 1'b1;
      end
      if (group_from_k[g]) begin
        group_address[6*g +: 6] = row_address(stage[11].slot, stage[11].k_address);
      end
      if (j_read && head.group == 2'(g)) begin
        group_enable[g] = 1'b1;
        group_address[6*g +: 6] = row_address(head.slot, head.row_address);
      end
      if (group_from_j[g]) begin
        group_address[6*g +: 6] = e3_address;
      end
    end
  end

  // ANGULAR SUM OUTPUT
  logic [402:0] result [2];
  logic         result_write;
  logic         result_read;
  logic [1:0]   result_fill;
  logic [1:0]   result_done;
  logic         result_pop;

  assign result_pop = tri_valid && tri_ready;

  always_ff @(posedge clk) begin
    if (stage[10].valid && stage[10].atom_last) begin
      result[result_write] <= {stage[10].slot, angular_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_write <= 1'b0;
      result_read <= 1'b0;
      result_fill <= '0;
      result_done <= '0;
      outstanding <= '0;
    end else begin
      if (stage[10].valid && stage[10].atom_last) begin
        result_write <= !result_write;
      end
      if (result_pop) begin
        result_read <= !result_read;
      end
      result_fill <= result_fill + 2'(stage[10].valid && stage[10].atom_last) - 2'(result_pop);
      result_done <= result_done + 2'(atom_done) - 2'(result_pop);
      outstanding <= outstanding + 2'(atom_take) - 2'(result_pop);
    end
  end

  assign tri_valid = (result_done != 2'd0);
  assign tri_sums = result[result_read][399:0];
  assign tri_slot = result[result_read][402:400];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && queue_fill == 3'(QUEUE_DEPTH)));
      assert (!(stage[10].valid && stage[10].atom_last && result_fill == 2'd2));
      assert (!(k_read && k_write && stage[7].k_group == stage[11].k_group));
      assert (!(j_read && (busy_now[head.group])));
      assert (!(j_write && k_write && e3_group == stage[11].k_group));
      assert (group_from_k == (k_write ? (3'd1 << stage[11].k_group) : 3'd0));
      assert (group_from_j == (j_write ? (3'd1 << e3_group) : 3'd0));
      assert (!(j_write && k_read && e3_group == stage[7].k_group));
    end
  end

endmodule
