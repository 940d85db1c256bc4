// Force output port fed from nnp_desc under credits.
module nnp_tile_force_out (
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         desc_valid,
  input  logic         desc_first,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  output logic         force_valid,
  input  logic         force_ready,
  output logic         force_first,
  output logic [127:0] force_data,

  output logic         energy_sent,
  output logic         empty
);

  logic         in_valid;
  logic         in_first;
  logic [127:0] in_data;
  logic         skid_valid;
  logic         skid_first;
  logic [127:0] skid_data;
  logic         take;
  logic         advance;

  assign take    = force_valid & force_ready;
  assign advance = take | ~force_valid;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid;
    end
    if (desc_valid) begin
      in_first <= desc_first;
      in_data  <= desc_data;
    end
  end

  // OUTPUT AND SKID
  // nnp_desc never has more than two beats outstanding, so the skid never
  // overflows.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      force_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (advance) begin
      force_valid <= skid_valid | in_valid;
      skid_valid  <= skid_valid & in_valid;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end

    if (!core_rst_n) begin
      force_first <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        force_first <= skid_first;
      end else if (in_valid) begin
        force_first <= in_first;
      end
    end

    if (advance) begin
      if (skid_valid) begin
        force_data <= skid_data;
      end else if (in_valid) begin
        force_data <= in_data;
      end
    end

    // The skid takes every incoming beat. Where the beat goes straight to the
    // output the skid stays marked empty, so force_ready reaches only the
    // output registers and the valid flags.
    if (in_valid) begin
      skid_first <= in_first;
      skid_data  <= in_data;
    end
  end

  // CREDIT RETURN AND COUNT
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_ready  <= 1'b0;
      energy_sent <= 1'b0;
    end else begin
      desc_ready  <= take;
      energy_sent <= take & force_first;
    end
  end

  assign empty = ~in_valid & ~force_valid & ~skid_valid;

endmodule
