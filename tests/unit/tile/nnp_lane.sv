// Stand-in for the network lane in the tile unit testbench.
module nnp_lane (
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

  localparam int LATENCY = 12;

  logic          in_valid;
  logic [1023:0] in_data;
  logic [1:0]    in_element;
  logic          credit_return;
  logic          wt_valid;
  logic [11:0]   wt_addr;
  logic [127:0]  wt_data;

  logic [127:0]  weights [4096];
  int unsigned   weight_writes;
  int unsigned   words_taken;

  logic          word_valid;
  logic [1023:0] word_data;
  logic [1:0]    word_element;
  logic          busy;
  int            wait_cycles;
  int            beat;
  int            credits;
  logic [31:0]   energy;

  bit reset_seen = 1'b0;  // checks start after the first reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid      <= 1'b0;
      credit_return <= 1'b0;
      wt_valid      <= 1'b0;
    end else begin
      in_valid      <= desc_valid;
      credit_return <= grad_ready;
      wt_valid      <= wt_wr_valid;
    end
    in_data    <= desc_data;
    in_element <= desc_element;
    wt_addr    <= wt_wr_addr;
    wt_data    <= wt_wr_data;
    scan_out   <= scan_in;
  end

  // WEIGHT STORE
  always_ff @(posedge clk) begin
    if (wt_valid) begin
      weights[wt_addr] <= wt_data;
      weight_writes    <= weight_writes + 1;
    end
  end

  // WORD BUFFER AND GRADIENT STREAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      busy       <= 1'b0;
      desc_ready <= 1'b0;
      grad_valid <= 1'b0;
      credits    <= 2;
    end else begin
      desc_ready <= 1'b0;
      grad_valid <= 1'b0;
      grad_last  <= 1'b0;
      if (word_valid && !busy) begin
        word_valid  <= 1'b0;
        desc_ready  <= 1'b1;
        busy        <= 1'b1;
        wait_cycles <= LATENCY;
        beat        <= 0;
        energy      <= word_data[31:0] + 32'(word_element) + 32'd1;
      end
      if (in_valid) begin
        if (word_valid && reset_seen) begin
          $error("lane word buffer overflow");
        end
        word_valid   <= 1'b1;
        word_data    <= in_data;
        word_element <= in_element;
        words_taken  <= words_taken + 1;
      end
      if (busy) begin
        if (wait_cycles != 0) begin
          wait_cycles <= wait_cycles - 1;
        end else if (credits + int'(credit_return) > 0) begin
          grad_valid <= 1'b1;
          grad_last  <= (beat == 4);
          grad_data  <= (beat == 4) ? {224'h0, energy} : {8{energy ^ 32'(beat)}};
          credits    <= credits - 1 + int'(credit_return);
          beat       <= beat + 1;
          if (beat == 4) begin
            busy <= 1'b0;
          end
        end else begin
          credits <= credits + int'(credit_return);
        end
      end else begin
        credits <= credits + int'(credit_return);
      end
    end
  end

endmodule
