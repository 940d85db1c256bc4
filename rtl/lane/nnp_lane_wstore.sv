// Weight store: twelve SRAMs in six banks of 256-bit words, with bank select.
module nnp_lane_wstore #(
  parameter int COLUMNS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  read_valid,
  input  logic [9:0]            read_word,
  input  logic [1:0]            read_element,
  input  logic                  write_valid,
  input  logic [11:0]           write_address,
  input  logic [127:0]          write_data,
  output logic [16*COLUMNS-1:0] weights
);

  // Words of 12 and 6 columns cross SRAM halves, so they are assembled from
  // two halves in a staging register.
  localparam bit STAGED = (COLUMNS == 12) || (COLUMNS == 6);
  localparam int ELEMENT_WEIGHTS = 346 * 16;

  // HALF-WORD ADDRESS
  // A logical word starts at half-word half_index, weight half_offset, and
  // may run on into the next half-word, which always sits in an SRAM of the
  // other parity.
  logic [14:0] weight_index;
  logic        half_valid;
  logic [11:0] half_index;
  logic [2:0]  half_offset;

  assign weight_index = 15'(read_element) * 15'(ELEMENT_WEIGHTS) + 15'(read_word) * 15'(COLUMNS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= read_valid;
    end
    half_index <= weight_index[14:3];
    half_offset <= weight_index[2:0];
  end

  // SRAM CONTROL
  logic [10:0] even_word;
  logic [10:0] odd_word;
  logic        need_next;
  logic        need_even;
  logic        need_odd;
  logic [11:0] read_enable;
  logic [11:0] read_enable_q;
  logic [7:0]  even_row_q;
  logic [7:0]  odd_row_q;

  assign even_word = half_index[11:1] + 11'(half_index[0]);
  assign odd_word = half_index[11:1];
  assign need_next = (5'(half_offset) + 5'(COLUMNS) > 5'd8);
  assign need_even = ~half_index[0] | need_next;
  assign need_odd = half_index[0] | need_next;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      read_enable[2*b] = half_valid && need_even && even_word[10:8] == 3'(b);
      read_enable[2*b+1] = half_valid && need_odd && odd_word[10:8] == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable;
    end
    even_row_q <= even_word[7:0];
    odd_row_q <= odd_word[7:0];
  end

  // SRAMS
  // Weight writes come only while no atom is in the lane, so they never
  // meet a read.
  logic [127:0] read_data [12];

  for (genvar k = 0; k < 12; k++) begin : sram
    logic       write_select;
    logic [7:0] row;

    assign write_select = write_valid && write_address[11:8] == 4'(k);
    assign row = write_valid ? write_address[7:0] : ((k % 2 == 0) ? even_row_q : odd_row_q);

    nnp_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_valid ? write_select : read_enable_q[k]),
      .we    (write_valid),
      .addr  (row),
      .wdata (write_data),
      .rdata (read_data[k])
    );
  end

  // BANK SELECT
  logic [11:0]  select_q;
  logic [127:0] even_data;
  logic [127:0] odd_data;

  always_ff @(posedge clk) begin
    select_q <= read_enable_q;
  end

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int b = 0; b < 6; b++) begin
      even_data = even_data | (read_data[2*b] & {128{select_q[2*b]}});
      odd_data = odd_data | (read_data[2*b+1] & {128{select_q[2*b+1]}});
    end
  end

  // WORD ASSEMBLY
  if (STAGED) begin : rotate
    logic         odd_first_q;
    logic         odd_first_q2;
    logic [2:0]   offset_q;
    logic [2:0]   offset_q2;
    logic [2:0]   offset_q3;
    logic [255:0] staging_q;
    // Bits above the word are left unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [255:0] rotated;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      odd_first_q <= half_index[0];
      odd_first_q2 <= odd_first_q;
      offset_q <= half_offset;
      offset_q2 <= offset_q;
      offset_q3 <= offset_q2;
      staging_q <= odd_first_q2 ? {even_data, odd_data} : {odd_data, even_data};
    end

    assign rotated = staging_q >> {offset_q3, 4'd0};
    assign weights = rotated[16*COLUMNS-1:0];
  end else if (COLUMNS == 8) begin : half
    logic odd_first_q;
    logic odd_first_q2;

    always_ff @(posedge clk) begin
      odd_first_q <= half_index[0];
      odd_first_q2 <= odd_first_q;
    end

    assign weights = odd_first_q2 ? odd_data : even_data;
  end else begin : full
    assign weights = {odd_data, even_data};
  end

endmodule
