// Stand-in for the descriptor partition in the tile unit testbench.
module nnp_desc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          atom_valid,
  input  logic          atom_first,
  input  logic [255:0]  atom_data,
  output logic          atom_ready,
  output logic          force_valid,
  output logic          force_first,
  output logic [127:0]  force_data,
  input  logic          force_ready,
  input  logic          par_wr_valid,
  input  logic [5:0]    par_addr,
  input  logic [31:0]   par_wr_data,
  output logic [31:0]   par_rd_data,
  output logic          idle,
  output logic          desc0_valid,
  output logic [1023:0] desc0_data,
  output logic [1:0]    desc0_element,
  input  logic          desc0_ready,
  output logic          desc1_valid,
  output logic [1023:0] desc1_data,
  output logic [1:0]    desc1_element,
  input  logic          desc1_ready,
  output logic          desc2_valid,
  output logic [1023:0] desc2_data,
  output logic [1:0]    desc2_element,
  input  logic          desc2_ready,
  output logic          desc3_valid,
  output logic [1023:0] desc3_data,
  output logic [1:0]    desc3_element,
  input  logic          desc3_ready,
  input  logic          grad0_valid,
  input  logic [255:0]  grad0_data,
  input  logic          grad0_last,
  output logic          grad0_ready,
  input  logic          grad1_valid,
  input  logic [255:0]  grad1_data,
  input  logic          grad1_last,
  output logic          grad1_ready,
  input  logic          grad2_valid,
  input  logic [255:0]  grad2_data,
  input  logic          grad2_last,
  output logic          grad2_ready,
  input  logic          grad3_valid,
  input  logic [255:0]  grad3_data,
  input  logic          grad3_last,
  output logic          grad3_ready
);

  typedef enum logic [2:0] {
    HEADER,
    RECORDS,
    DISPATCH,
    GATHER,
    EMIT
  } state_t;

  bit reset_seen = 1'b0;  // checks start after the first reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // PIN REGISTERS
  logic         in_valid;
  logic         in_first;
  logic [255:0] in_data;
  logic         force_credit;
  logic         par_valid;
  logic [5:0]   par_index;
  logic [31:0]  par_data;
  logic [3:0]   lane_credit_return;
  logic [3:0]   grad_valid;
  logic [255:0] grad_data [4];
  logic [3:0]   grad_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid           <= 1'b0;
      force_credit       <= 1'b0;
      par_valid          <= 1'b0;
      lane_credit_return <= 4'h0;
      grad_valid         <= 4'h0;
    end else begin
      in_valid           <= atom_valid;
      force_credit       <= force_ready;
      par_valid          <= par_wr_valid;
      lane_credit_return <= {desc3_ready, desc2_ready, desc1_ready, desc0_ready};
      grad_valid         <= {grad3_valid, grad2_valid, grad1_valid, grad0_valid};
    end
    in_first     <= atom_first;
    in_data      <= atom_data;
    par_index    <= par_addr;
    par_data     <= par_wr_data;
    grad_data[0] <= grad0_data;
    grad_data[1] <= grad1_data;
    grad_data[2] <= grad2_data;
    grad_data[3] <= grad3_data;
    grad_last    <= {grad3_last, grad2_last, grad1_last, grad0_last};
    scan_out     <= scan_in;
  end

  // PARAMETERS
  logic [31:0] params [64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 64; i++) begin
        params[i] <= 32'h0;
      end
    end else if (par_valid) begin
      params[par_index] <= par_data;
    end
    par_rd_data <= params[par_index];
  end

  // ATOM BUFFER
  logic [256:0] beats [$];
  logic [256:0] grads [4][$];

  // ATOM SEQUENCE
  state_t       state;
  logic [15:0]  tag;
  logic [5:0]   count;
  logic [1:0]   element;
  int           records_due;
  int           lane;
  int           lane_credits [4];
  int           force_credits;
  int           atom_credits_owed;
  int           emitted;
  logic [31:0]  energy;
  logic         overflow;
  logic         head_first;
  logic [255:0] head_data;
  logic [3:0]   lane_valid;
  logic [1023:0] lane_word;
  logic [3:0]   lane_grad_ready;

  assign desc0_valid   = lane_valid[0];
  assign desc1_valid   = lane_valid[1];
  assign desc2_valid   = lane_valid[2];
  assign desc3_valid   = lane_valid[3];
  assign desc0_data    = lane_word;
  assign desc1_data    = lane_word;
  assign desc2_data    = lane_word;
  assign desc3_data    = lane_word;
  assign desc0_element = element;
  assign desc1_element = element;
  assign desc2_element = element;
  assign desc3_element = element;
  assign grad0_ready   = lane_grad_ready[0];
  assign grad1_ready   = lane_grad_ready[1];
  assign grad2_ready   = lane_grad_ready[2];
  assign grad3_ready   = lane_grad_ready[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats.delete();
      for (int i = 0; i < 4; i++) begin
        grads[i].delete();
        lane_credits[i] = 1;
      end
      state           <= HEADER;
      lane            <= 0;
      force_credits   <= 2;
      atom_credits_owed <= 2;
      atom_ready      <= 1'b0;
      force_valid     <= 1'b0;
      lane_valid      <= 4'h0;
      lane_grad_ready <= 4'h0;
      idle            <= 1'b0;
    end else begin
      atom_ready      <= 1'b0;
      force_valid     <= 1'b0;
      lane_valid      <= 4'h0;
      lane_grad_ready <= 4'h0;

      // both beat buffers are announced after the reset
      if (atom_credits_owed != 0) begin
        atom_ready        <= 1'b1;
        atom_credits_owed <= atom_credits_owed - 1;
      end

      if (in_valid) begin
        if (beats.size() >= 2 && reset_seen) begin
          $error("desc atom buffer overflow");
        end
        beats.push_back({in_first, in_data});
      end
      for (int i = 0; i < 4; i++) begin
        if (grad_valid[i]) begin
          if (grads[i].size() >= 2 && reset_seen) begin
            $error("desc gradient buffer overflow");
          end
          grads[i].push_back({grad_last[i], grad_data[i]});
        end
        lane_credits[i] = lane_credits[i] + int'(lane_credit_return[i]);
      end

      case (state)
        HEADER, RECORDS: begin
          if (beats.size() != 0) begin
            {head_first, head_data} = beats.pop_front();
            if (atom_credits_owed != 0 && reset_seen) begin
              $error("desc beat freed before the credits after reset were returned");
            end
            atom_ready <= 1'b1;
            if (head_first) begin
              tag         <= head_data[15:0];
              count       <= (head_data[21:16] > 6'd32) ? 6'd32 : head_data[21:16];
              element     <= head_data[23:22];
              overflow    <= (head_data[21:16] > 6'd32);
              records_due <= (int'(head_data[21:16]) + 3) / 4;
              state       <= (head_data[21:16] == 6'd0) ? DISPATCH : RECORDS;
              lane_word   <= {992'h0, head_data[15:0], 10'h0, head_data[21:16]};
            end else if (state == RECORDS) begin
              records_due <= records_due - 1;
              if (records_due == 1) begin
                state <= DISPATCH;
              end
            end
          end
        end

        DISPATCH: begin
          if (lane_credits[lane] > 0) begin
            lane_credits[lane] = lane_credits[lane] - 1;
            lane_valid[lane] <= 1'b1;
            state            <= GATHER;
          end
        end

        GATHER: begin
          if (grads[lane].size() != 0) begin
            logic [256:0] grad;
            grad = grads[lane].pop_front();
            lane_grad_ready[lane] <= 1'b1;
            if (grad[256]) begin
              energy  <= grad[31:0];
              emitted <= -1;
              lane    <= (lane + 1) % 4;
              state   <= EMIT;
            end
          end
        end

        EMIT: begin
          if (force_credits + int'(force_credit) > 0) begin
            force_valid <= 1'b1;
            force_first <= (emitted < 0);
            if (emitted < 0) begin
              force_data <= {70'h0, element, 1'b0, overflow, count, tag, energy};
            end else begin
              force_data <= {26'h0, 6'(emitted), ~{tag, 10'h0, 6'(emitted)}, energy ^ 32'(emitted),
                             {tag, 10'h0, 6'(emitted)}};
            end
            emitted <= emitted + 1;
            if (emitted + 1 == int'(count)) begin
              state <= HEADER;
            end
            force_credits <= force_credits - 1 + int'(force_credit);
          end else begin
            force_credits <= force_credits + int'(force_credit);
          end
        end

        default: state <= HEADER;
      endcase
      if (state != EMIT) begin
        force_credits <= force_credits + int'(force_credit);
      end

      idle <= (state == HEADER) && (beats.size() == 0) && !in_valid;
    end
  end

endmodule
