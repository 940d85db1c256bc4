// Atom input port with registered inputs and ready, and credit delivery to nnp_desc.
module nnp_tile_atom_in (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         hold,

  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic         atom_first,
  input  logic [255:0] atom_data,

  output logic         desc_valid,
  output logic         desc_first,
  output logic [255:0] desc_data,
  input  logic         desc_ready,

  output logic         empty
);

  localparam logic [1:0] DESC_DEPTH = 2'd2;  // beats buffered in nnp_desc

  logic         in_valid;
  logic         in_first;
  logic [255:0] in_data;
  logic         ready_sent;         // atom_ready as the sender saw it with in_valid
  logic [256:0] slot [2];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [2:0]   load;
  logic [1:0]   credits;
  logic         credit_return;
  logic [1:0]   reset_history;      // core_rst_n of the last two cycles
  logic         take;
  logic         send;
  logic         room;
  logic         records_due;
  logic [3:0]   beats_left;         // record beats still due for the current atom
  logic [3:0]   beats_left_next;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    in_valid <= atom_valid;
    in_first <= atom_first;
    in_data  <= atom_data;
  end

  assign take = in_valid & ready_sent;
  assign send = (count != 2'd0) & (credits != 2'd0);

  assign count_next = count + {1'b0, take} - {1'b0, send};

  // HOLD waits for the record beats that the last header announced
  always_comb begin
    beats_left_next = beats_left;
    if (take && in_first) begin
      beats_left_next = 4'((7'(in_data[21:16]) + 7'd3) >> 2);
    end else if (take && beats_left != 4'd0) begin
      beats_left_next = beats_left - 4'd1;
    end
  end

  // READY FROM REGISTERS
  // A beat may still arrive on this edge while atom_ready is high, so the ready
  // counts it as stored and as a record taken. The port then takes at most two
  // beats in three cycles, which is still faster than the credits to nnp_desc
  // return. If the sender pauses just before the last record of an atom under
  // HOLD, atom_ready drops for a cycle before that record.
  assign load        = 3'(count_next) + 3'(atom_ready);
  assign room        = load < 3'd2;
  assign records_due = beats_left_next > 4'(atom_ready);

  // PORT BUFFER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      atom_ready <= 1'b0;
      ready_sent <= 1'b0;
      count      <= 2'd0;
      beats_left <= 4'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      atom_ready <= room & (~hold | records_due);
      ready_sent <= atom_ready;
      count      <= count_next;
      beats_left <= beats_left_next;
      if (take) begin
        write_slot <= ~write_slot;
      end
      if (send) begin
        read_slot <= ~read_slot;
      end
    end
    if (take) begin
      slot[write_slot] <= {in_first, in_data};
    end
  end

  // DELIVERY UNDER CREDITS
  // nnp_desc leaves reset two cycles after this block and then returns its
  // credits, so the count starts at zero and no beat is sent into a partition
  // that is still in reset. Pulses in the two cycles after any reset cycle
  // were sent before nnp_desc saw the reset, and are dropped.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], core_rst_n};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_valid    <= 1'b0;
      credit_return <= 1'b0;
      credits       <= 2'd0;
    end else begin
      desc_valid    <= send;
      credit_return <= desc_ready & (&reset_history);
      credits       <= credits - {1'b0, send} + {1'b0, credit_return};
    end
    if (send) begin
      {desc_first, desc_data} <= slot[read_slot];
    end
  end

  assign empty = (count == 2'd0) & ~take & ~desc_valid & (credits == DESC_DEPTH);

endmodule
