// Stand-in for the derivative buffer and triplet stage in the partition testbench.
module nnp_desc_deriv (
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         tri_valid,
  output logic [431:0] tri_sums,
  output logic [2:0]   tri_slot,
  input  logic         tri_ready,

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

  logic [5:0]   busy;
  logic [255:0] radial [6][32];
  int           angular_count [6];
  int           tri_queue [$];
  int           tri_due [$];
  int           free_queue [$];
  logic         in_pair;
  int           cycle = 0;

  logic [255:0] response_data [$];
  int           response_due  [$];
  int           last_due = 0;

  assign rad_ready = 1'b1;
  assign ang_ready = 1'b1;
  assign pair_slot_ready = (busy != 6'b111111);
  assign idle = !in_pair && (tri_queue.size() == 0);

  always_comb begin
    sc_members = '0;
    for (int r = 0; r < 32; r++) begin
      if (sc_member_slot < 3'd6) begin
        sc_members[r] = radial[sc_member_slot][r][243];
      end
    end
  end

  function automatic int free_slot();
    for (int s = 0; s < 6; s++) begin
      if (!busy[s]) begin
        return s;
      end
    end
    return 0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      busy <= '0;
      in_pair <= 1'b0;
      tri_valid <= 1'b0;
      sc_rsp_valid <= 1'b0;
      sc_req_ready <= 1'b0;
      tri_queue.delete();
      tri_due.delete();
      free_queue.delete();
      response_data.delete();
      response_due.delete();
    end else begin
      // PAIR STAGE SIDE
      if (pair_begin) begin
        int s;
        if (in_pair) begin
          $error("deriv stand-in: pair_begin before pair_end");
        end
        s = free_slot();
        busy[s] <= 1'b1;
        pair_slot <= 3'(s);
        in_pair <= 1'b1;
        free_queue.push_back(s);
      end
      if (rad_valid) begin
        radial[pair_slot][rad_record] <= rad_data;
      end
      if (pair_end) begin
        in_pair <= 1'b0;
        angular_count[pair_slot] <= int'(pair_ang_count);
        tri_queue.push_back(int'(pair_slot));
        tri_due.push_back(cycle + $urandom_range(5, 120));
      end

      // ANGULAR SUMS
      if (tri_valid && tri_ready) begin
        void'(tri_queue.pop_front());
        void'(tri_due.pop_front());
        tri_valid <= 1'b0;
      end else if (!tri_valid && tri_queue.size() != 0 && tri_due[0] <= cycle) begin
        tri_valid <= 1'b1;
        tri_slot <= 3'(tri_queue[0]);
        for (int m = 0; m < 16; m++) begin
          tri_sums[27*m +: 27] <= 27'($urandom);
        end
      end

      // SCATTER SIDE
      if (sc_req_valid && sc_req_ready) begin
        logic [255:0] data;
        int due;
        if (!busy[sc_req_slot]) begin
          $error("deriv stand-in: request to free slot %0d", sc_req_slot);
        end
        if (sc_req_angular) begin
          if (sc_req_word == 2'd3) begin
            $error("deriv stand-in: angular word 3 requested");
          end
          if (int'(sc_req_index) >= angular_count[sc_req_slot]) begin
            $error("deriv stand-in: angular row %0d beyond %0d", sc_req_index, angular_count[sc_req_slot]);
          end
          for (int n = 0; n < 16; n++) begin
            data[16*n +: 16] = 16'($urandom);
          end
        end else begin
          data = radial[sc_req_slot][sc_req_index];
        end
        due = cycle + 4;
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
      sc_req_ready <= ($urandom_range(0, 9) != 0);

      if (sc_free) begin
        if (free_queue.size() == 0 || free_queue[0] != int'(sc_free_slot)) begin
          $error("deriv stand-in: slot %0d freed out of order", sc_free_slot);
        end else begin
          void'(free_queue.pop_front());
        end
        busy[sc_free_slot] <= 1'b0;
      end
    end
  end

endmodule
