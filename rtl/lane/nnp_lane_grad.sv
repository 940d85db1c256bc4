// Gradient output buffer, sent as five beats against the receiver's credits.
module nnp_lane_grad (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gradient_write,
  input  logic [5:0]   gradient_index,
  input  logic [15:0]  gradient,
  input  logic         energy_write,
  input  logic [31:0]  energy,
  input  logic         credit,          // registered grad_ready
  output logic         free,
  output logic         grad_valid,
  output logic [255:0] grad_data,
  output logic         grad_last
);

  // STORE
  logic [15:0] gradients [64];
  logic [31:0] energy_q;
  logic        full;

  always_ff @(posedge clk) begin
    if (gradient_write) begin
      gradients[gradient_index] <= gradient;
    end
    if (energy_write) begin
      energy_q <= energy;
    end
  end

  // CREDITS
  logic [1:0] credits;
  logic [2:0] beat;
  logic       send;

  assign send = full && credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + 2'(credit) - 2'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      beat <= '0;
    end else if (send && beat == 3'd4) begin
      full <= 1'b0;
      beat <= '0;
    end else begin
      if (gradient_write && gradient_index == 6'd63) begin
        full <= 1'b1;
      end
      if (send) begin
        beat <= beat + 3'd1;
      end
    end
  end

  assign free = ~full;

  // OUTPUT REGISTERS
  logic [255:0] beat_data;

  always_comb begin
    beat_data = '0;
    if (beat == 3'd4) begin
      beat_data[31:0] = energy_q;
    end else begin
      for (int k = 0; k < 16; k++) begin
        beat_data[16*k +: 16] = gradients[{beat[1:0], 4'(k)}];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grad_valid <= 1'b0;
      grad_last <= 1'b0;
    end else begin
      grad_valid <= send;
      grad_last <= send && beat == 3'd4;
    end
    grad_data <= beat_data;
  end

endmodule
