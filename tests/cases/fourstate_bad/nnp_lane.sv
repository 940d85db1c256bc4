// Network lane stand-in whose last-beat flag has no reset and stays unknown until the first descriptor.
module nnp_lane #(
  parameter int LANE_COLUMNS = 16
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          desc_valid,
  input  logic [1023:0] desc_data,
  input  logic [1:0]    desc_element,
  output logic          desc_ready,
  output logic          grad_valid,
  output logic [255:0]  grad_data,
  output logic          grad_last,
  input  logic          grad_ready,
  input  logic          wt_wr_valid,
  input  logic [11:0]   wt_wr_addr,
  input  logic [127:0]  wt_wr_data
);

  logic       reset_n;
  logic [2:0] beat;

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CREDIT AND BEAT COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
      grad_valid <= 1'b0;
      beat <= '0;
    end else begin
      desc_ready <= desc_valid;
      grad_valid <= desc_valid;
      if (desc_valid) begin
        beat <= beat == 3'd4 ? 3'd0 : beat + 3'd1;
      end
    end
  end

  // GRADIENT BEAT
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      grad_data <= desc_data[255:0];
      grad_last <= beat == 3'd4;
    end
  end

endmodule
