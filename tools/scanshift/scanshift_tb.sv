// Scan shift through every chain of one level's netlist.
module scanshift_tb #(
  parameter int CHAINS = 8,
  parameter int CYCLES = 1440,
  parameter int WINDOW = 64               // pattern bits that must match to fix a chain's length
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HALF_PERIOD = 5;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scanshift_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #HALF_PERIOD clk = ~clk;

  // PATTERNS
  // Each chain gets its own xorshift sequence, so a pattern that comes out on
  // another chain's port is told apart from its own.
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // Cycle n drives sent[n] from the falling edge and samples scan_out just
  // before rising edge n + 1, so a chain of L flops returns sent[n] in seen[n + L].
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
      #(HALF_PERIOD - 1);
      seen[cycle] = scan_out;
      @(negedge clk);
    end
    check();
    $finish;
  end

  // CHECK
  function automatic bit window_matches(int out_chain, int in_chain, int lag, bit inverted);
    for (int i = 0; i < WINDOW; i++) begin
      if (seen[lag + i][out_chain] !== (sent[i][in_chain] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic find_lag(int out_chain, int in_chain, output int lag, output bit inverted);
    lag = -1;
    inverted = 1'b0;
    for (int candidate = 0; candidate + WINDOW <= CYCLES; candidate++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (window_matches(out_chain, in_chain, candidate, polarity[0])) begin
          lag = candidate;
          inverted = polarity[0];
          return;
        end
      end
    end
  endtask

  task automatic check();
    int failed = 0;
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      bit inverted;
      int mismatches = 0;
      find_lag(chain, chain, lag, inverted);
      if (lag < 0) begin
        int other_lag;
        bit other_inverted;
        bit elsewhere = 1'b0;
        failed++;
        for (int other = 0; other < CHAINS; other++) begin
          if (other == chain) continue;
          find_lag(chain, other, other_lag, other_inverted);
          if (other_lag >= 0) begin
            $display("scanshift: chain %0d returns the pattern of chain %0d after %0d cycles", chain, other,
                     other_lag);
            elsewhere = 1'b1;
          end
        end
        if (!elsewhere) begin
          $display("scanshift: chain %0d pattern not seen in %0d cycles", chain, CYCLES);
        end
        continue;
      end
      for (int cycle = lag; cycle < CYCLES; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - lag][chain] ^ inverted)) begin
          mismatches++;
        end
      end
      if (mismatches != 0 || inverted != lag[0]) begin
        failed++;
      end
      if (lag > longest) begin
        longest = lag;
      end
      $display("scanshift: chain %0d length %0d inverted %0d mismatches %0d", chain, lag, inverted, mismatches);
    end
    $display("scanshift: %0d chains, longest %0d, %0d cycles, %0d failed", CHAINS, longest, CYCLES, failed);
    if (failed != 0) begin
      $error("scanshift: %0d of %0d chains failed", failed, CHAINS);
    end
  endtask

endmodule
