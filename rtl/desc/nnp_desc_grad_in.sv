// Gradient intake: a two-beat buffer for every lane, read out in dispatch rotation.
module nnp_desc_grad_in (
  input  logic             clk,
  input  logic             rst_n,

  // LANES
  input  logic [3:0]       grad_valid,
  input  logic [3:0][255:0] grad_data,
  input  logic [3:0]       grad_last,
  output logic [3:0]       grad_credit,    // one pulse per beat that leaves a buffer

  // BEATS TO THE SCATTER
  output logic             beat_valid,
  output logic [255:0]     beat_data,
  output logic             beat_last,
  input  logic             beat_ready,

  output logic             idle
);

  logic [3:0]       empty;
  logic [3:0]       full;
  logic [3:0]       pop;
  logic [3:0][256:0] head;
  logic [1:0]       lane;

  // LANE BUFFERS
  for (genvar n = 0; n < 4; n++) begin : g_lane
    nnp_desc_scatter_fifo #(
      .WIDTH (257),
      .DEPTH (2)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (grad_valid[n]),
      .push_data ({grad_last[n], grad_data[n]}),
      .pop       (pop[n]),
      .head      (head[n]),
      .empty     (empty[n]),
      .full      (full[n])
    );
  end

  // ROTATION
  assign beat_valid = !empty[lane];
  assign beat_data = head[lane][255:0];
  assign beat_last = head[lane][256];

  always_comb begin
    pop = '0;
    pop[lane] = beat_valid && beat_ready;
  end

  assign grad_credit = pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
    end else if (beat_valid && beat_ready && beat_last) begin
      lane <= lane + 2'd1;
    end
  end

  assign idle = &empty;

  // CHECKS
  // A random start state can hold a registered reset low for up to four cycles, which
  // resets this module but not its neighbours, so the checks arm only after a reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int n = 0; n < 4; n++) begin
        assert (!(grad_valid[n] && full[n]));
      end
    end
  end

endmodule
