// Angular factors of the pair stage, R[a] and Rp[a] of ANG_ETA[a] in phase 2 + a.
module nnp_desc_pair_angular (
  input  logic        clk,
  input  logic        enable,

  input  logic [1:0]  phase,      // 2 and 3 carry the two factors, 0 and 1 are ignored
  input  logic [17:0] r,
  input  logic [16:0] fc,         // fca of the record, two and three enabled cycles after phases 2 and 3
  input  logic [21:0] fcp,        // fcap of the record, signed, six enabled cycles after phases 2 and 3
  input  logic [16:0] argument,   // EXP argument of the phase five enabled cycles before, up to 65536
  input  logic [31:0] ang_eta,

  output logic [16:0] g,          // unlimited R, twelve enabled cycles after phase
  output logic [15:0] dv          // Rp
);

  // CUTOFF VALUE
  logic        last_a;
  logic        last_b;
  logic        last_s;
  logic        last_c;
  logic        last_m;
  logic [16:0] fc_hold;
  logic [16:0] fc_value;

  always_ff @(posedge clk) begin
    if (enable) begin
      last_a <= (phase == 2'd3);
      last_b <= last_a;
      last_s <= last_b;
      last_c <= last_s;
      last_m <= last_c;
      if (last_b) begin
        fc_hold <= fc;
      end
      if (last_m) begin
        fc_value <= fc_hold;
      end
    end
  end

  // ETA * r
  logic [17:0] r_a;
  logic [15:0] eta_a;

  always_ff @(posedge clk) begin
    if (enable) begin
      r_a <= r;
      eta_a <= phase[0] ? ang_eta[31:16] : ang_eta[15:0];
    end
  end

  logic [24:0] scaled_low_b;
  logic [24:0] scaled_high_b;

  always_ff @(posedge clk) begin
    if (enable) begin
      scaled_low_b <= eta_a * r_a[8:0];
      scaled_high_b <= eta_a * r_a[17:9];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] scaled_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled_b = {9'd0, scaled_low_b} + {scaled_high_b, 9'd0};

  // SLOPE
  // ETA r of 2^28 or more brings ETA r2 to 2^40 or more and EXP to 0, so 28
  // bits are enough. t = r is never negative, so the shift needs no rounding.
  logic [27:0] scaled_s;
  logic [16:0] fc_slope;

  always_ff @(posedge clk) begin
    if (enable) begin
      scaled_s <= scaled_b[27:0];
      fc_slope <= fc;
    end
  end

  logic [22:0] slope_part_c [4];   // ETA r half w times fc half n at [2w+n]

  always_ff @(posedge clk) begin
    if (enable) begin
      slope_part_c[0] <= scaled_s[13:0] * fc_slope[8:0];
      slope_part_c[1] <= scaled_s[13:0] * fc_slope[16:9];
      slope_part_c[2] <= scaled_s[27:14] * fc_slope[8:0];
      slope_part_c[3] <= scaled_s[27:14] * fc_slope[16:9];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [44:0] slope;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] slope_m;
  logic [21:0] slope_d;
  logic [16:0] argument_d;

  assign slope = {22'd0, slope_part_c[0]} + {13'd0, slope_part_c[1], 9'd0}
                 + {8'd0, slope_part_c[2], 14'd0} + {slope_part_c[3][21:0], 23'd0};

  always_ff @(posedge clk) begin
    if (enable) begin
      slope_m <= slope[44:23];
      slope_d <= slope_m;
      argument_d <= argument;
    end
  end

  // H AND EXPONENTIAL
  logic [23:0] h_e;
  logic [23:0] h_f;
  logic [23:0] h_x;
  logic [16:0] exponential;

  always_ff @(posedge clk) begin
    if (enable) begin
      h_e <= {{2{fcp[21]}}, fcp} - {2'b00, slope_d};
      h_f <= h_e;
      h_x <= h_f;
    end
  end

  nnp_desc_exp u_exp (
    .clk    (clk),
    .enable (enable),
    .arg    (argument_d),
    .result (exponential)
  );

  // PRODUCTS WITH THE EXPONENTIAL
  logic [25:0]        value_low_g;
  logic [24:0]        value_high_g;
  logic [24:0]        derivative_low_g;
  logic [24:0]        derivative_middle_g;
  logic signed [24:0] derivative_high_g;

  always_ff @(posedge clk) begin
    if (enable) begin
      value_low_g <= exponential * fc_value[8:0];
      value_high_g <= exponential * fc_value[16:9];
      derivative_low_g <= exponential * h_x[7:0];
      derivative_middle_g <= exponential * h_x[15:8];
      derivative_high_g <= $signed({1'b0, exponential}) * $signed(h_x[23:16]);
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]        value_product;
  logic signed [40:0] derivative;
  /* verilator lint_on UNUSEDSIGNAL */

  assign value_product = {8'd0, value_low_g} + {value_high_g, 9'd0};
  assign derivative = $signed({derivative_high_g, 16'd0}) + $signed({8'd0, derivative_middle_g, 8'd0})
                      + $signed({16'd0, derivative_low_g});

  // LIMIT
  logic [16:0]        value_k;
  logic signed [19:0] derivative_k;

  always_ff @(posedge clk) begin
    if (enable) begin
      value_k <= value_product[32:16];
      derivative_k <= derivative[40:21];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      g <= value_k;
      if (derivative_k > 20'sd32767) begin
        dv <= 16'h7FFF;
      end else if (derivative_k < -20'sd32768) begin
        dv <= 16'h8000;
      end else begin
        dv <= derivative_k[15:0];
      end
    end
  end

endmodule
