// Atom writer: beat buffer, framing and the neighbor-record store.
module nnp_desc_atom_writer (
  input  logic         clk,
  input  logic         rst_n,

  // ATOM BEATS
  input  logic         atom_valid,
  input  logic         atom_first,
  input  logic [255:0] atom_data,
  output logic         atom_ready,             // credit pulse, one per freed beat

  // STORED ATOMS, oldest first
  output logic         stored_valid,
  output logic [1:0]   stored_buffer,
  output logic [15:0]  stored_tag,
  output logic [5:0]   stored_count,           // min(n, 32)
  output logic [1:0]   stored_element,
  output logic         stored_overflow_total,
  input  logic         stored_ready,           // buffer read out and free

  // RECORD STORE READ, first in priority
  input  logic         store_rd_en,
  input  logic [6:0]   store_rd_addr,
  output logic [63:0]  store_rd_data,          // the cycle after store_rd_en

  output logic         idle
);

  localparam int BUFFERS = 4;
  localparam logic [5:0] STORED_MAX = 6'd32;

  // BEAT BUFFER
  logic         beat_first [2];
  logic [255:0] beat_data [2];
  logic         beat_read;
  logic         beat_write;
  logic [1:0]   beat_count;
  logic         beat_pop;
  logic         head_valid;
  logic         head_first;
  logic [255:0] head_data;

  assign head_valid = (beat_count != 2'd0);
  assign head_first = beat_first[beat_read];
  assign head_data = beat_data[beat_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= 1'b0;
      beat_write <= 1'b0;
      beat_count <= 2'd0;
      atom_ready <= 1'b0;
    end else begin
      if (atom_valid) begin
        beat_write <= !beat_write;
      end
      if (beat_pop) begin
        beat_read <= !beat_read;
      end
      beat_count <= beat_count + 2'(atom_valid) - 2'(beat_pop);
      atom_ready <= beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (atom_valid) begin
      beat_first[beat_write] <= atom_first;
      beat_data[beat_write] <= atom_data;
    end
  end

  // BUFFER RING
  logic [1:0]  fill_buffer;      // buffer of the atom being received
  logic [1:0]  next_buffer;
  logic [2:0]  buffers_used;
  logic [2:0]  atoms_stored;
  logic [15:0] meta_tag [BUFFERS];
  logic [5:0]  meta_count [BUFFERS];
  logic [1:0]  meta_element [BUFFERS];
  logic        meta_overflow [BUFFERS];

  assign stored_valid = (atoms_stored != 3'd0);
  assign stored_tag = meta_tag[stored_buffer];
  assign stored_count = meta_count[stored_buffer];
  assign stored_element = meta_element[stored_buffer];
  assign stored_overflow_total = meta_overflow[stored_buffer];

  // FRAMING
  logic        receiving;        // records of an atom are expected
  logic [5:0]  record_total;     // n from the header
  logic [3:0]  beat_number;
  logic [1:0]  slot;
  logic [5:0]  record_number;
  logic [5:0]  record_limit;
  logic [4:0]  beat_total;
  logic        header_seen;
  logic        take_header;
  logic        record_beat;
  logic        keep_record;
  logic        write_record;
  logic        beat_done;
  logic        last_beat;
  logic        atom_complete;
  logic [5:0]  header_total;

  assign header_seen = head_valid && head_first;
  assign take_header = header_seen && (receiving || buffers_used != 3'(BUFFERS));
  assign record_beat = head_valid && !head_first && receiving;
  assign record_number = {beat_number, slot};
  assign record_limit = (record_total > STORED_MAX) ? STORED_MAX : record_total;
  assign beat_total = 5'((7'(record_total) + 7'd3) >> 2);
  assign keep_record = (record_number < record_limit);
  assign write_record = record_beat && keep_record && !store_rd_en;
  assign beat_done = record_beat && (!keep_record || (write_record && slot == 2'd3));
  assign last_beat = (5'(beat_number) + 5'd1 == beat_total);
  assign header_total = head_data[21:16];
  assign atom_complete = (take_header && header_total == 6'd0) || (beat_done && last_beat);
  assign beat_pop = (head_valid && !head_first && !receiving) || take_header || beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      beat_number <= '0;
      slot <= '0;
      fill_buffer <= '0;
      next_buffer <= '0;
      stored_buffer <= '0;
      buffers_used <= '0;
      atoms_stored <= '0;
    end else begin
      if (take_header) begin
        receiving <= (header_total != 6'd0);
        beat_number <= '0;
        slot <= '0;
        if (!receiving) begin
          fill_buffer <= next_buffer;
          next_buffer <= next_buffer + 2'd1;
        end
      end else if (beat_done) begin
        slot <= '0;
        beat_number <= beat_number + 4'd1;
        if (last_beat) begin
          receiving <= 1'b0;
        end
      end else if (write_record) begin
        slot <= slot + 2'd1;
      end

      buffers_used <= buffers_used + 3'(take_header && !receiving) - 3'(stored_ready);
      atoms_stored <= atoms_stored + 3'(atom_complete) - 3'(stored_ready);
      if (stored_ready) begin
        stored_buffer <= stored_buffer + 2'd1;
      end
    end
  end

  // A header that cuts an atom short takes over the buffer of that atom.
  logic [1:0] header_buffer;

  assign header_buffer = receiving ? fill_buffer : next_buffer;

  always_ff @(posedge clk) begin
    if (take_header) begin
      record_total <= header_total;
      meta_tag[header_buffer] <= head_data[15:0];
      meta_count[header_buffer] <= (header_total > STORED_MAX) ? STORED_MAX : header_total;
      meta_element[header_buffer] <= head_data[23:22];
      meta_overflow[header_buffer] <= (header_total > STORED_MAX);
    end
  end

  // RECORD STORE
  logic        store_enable;
  logic [6:0]  store_address;
  logic [63:0] store_write_data;

  assign store_enable = store_rd_en || write_record;
  assign store_address = store_rd_en ? store_rd_addr : {fill_buffer, record_number[4:0]};
  assign store_write_data = head_data[64*slot +: 64];

  nnp_sram_128x64 u_store (
    .clk   (clk),
    .ce    (store_enable),
    .we    (write_record),
    .addr  (store_address),
    .wdata (store_write_data),
    .rdata (store_rd_data)
  );

  assign idle = (beat_count == 2'd0) && !receiving && (buffers_used == 3'd0);

endmodule
