module nnp_tb_mcast (
  input  logic         clk,
  output logic         mcast_in_valid,
  output logic [511:0] mcast_in_data,
  input  logic         mcast_out_valid,
  input  logic [511:0] mcast_out_data,
  output int           errors
);
  timeunit 1ns;
  timeprecision 1ps;

  real period_ns = 0.678;
  logic [512:0] previous = '0;   // bus as sampled one cycle ago
  logic [512:0] older = '0;      // and two cycles ago
  int samples = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    errors = 0;
    mcast_in_valid = 1'b0;
    mcast_in_data = '0;
  end

  // RANDOM TRAFFIC
  always @(posedge clk) begin
    #(period_ns / 8.0);
    mcast_in_valid = 1'($urandom_range(0, 1));
    for (int i = 0; i < 16; i++) begin
      mcast_in_data[32 * i +: 32] = $urandom();
    end
  end

  // TWO-CYCLE DELAY CHECK
  // Both resets leave the stages running, so the bus is compared in every cycle from
  // the third one on, valid or not.
  always @(negedge clk) begin
    if (samples >= 2 && {mcast_out_valid, mcast_out_data} !== older) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t ns: multicast out valid %b data %h, expected valid %b data %h",
                 $realtime, mcast_out_valid, mcast_out_data, older[512], older[511:0]);
      end
    end
    older = previous;
    previous = {mcast_in_valid, mcast_in_data};
    samples++;
  end
endmodule
