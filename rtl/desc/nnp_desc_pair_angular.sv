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

  // Multipliers enter the multiply stages as radix-4 digits, coded a stage ahead.
  function automatic logic [14:0] digits_of_9(input logic [8:0] value);
    logic [10:0] bits;
    bits = {1'b0, value, 1'b0};
    for (int d = 0; d < 5; d++) begin
      digits_of_9[3*d] = bits[2*d] ^ bits[2*d+1];
      digits_of_9[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits_of_9[3*d+2] = bits[2*d+2];
    end
  endfunction

  function automatic logic [11:0] digits_of_signed_8(input logic [7:0] value);
    logic [8:0] bits;
    bits = {value, 1'b0};
    for (int d = 0; d < 4; d++) begin
      digits_of_signed_8[3*d] = bits[2*d] ^ bits[2*d+1];
      digits_of_signed_8[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits_of_signed_8[3*d+2] = bits[2*d+2];
    end
  endfunction

  function automatic logic [26:0] digits_of_16(input logic [15:0] value);
    logic [18:0] bits;
    bits = {2'b00, value, 1'b0};
    for (int d = 0; d < 9; d++) begin
      digits_of_16[3*d] = bits[2*d] ^ bits[2*d+1];
      digits_of_16[3*d+1] = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
      digits_of_16[3*d+2] = bits[2*d+2];
    end
  endfunction

  // CUTOFF VALUE
  logic        last_a;
  logic        last_b;
  logic        last_s;
  logic        last_c;
  logic        last_m;
  logic [16:0] fc_hold;
  logic [29:0] fc_value_digits;   // fca half n as digits at [15n+14:15n]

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
        fc_value_digits <= {digits_of_9({1'b0, fc_hold[16:9]}), digits_of_9(fc_hold[8:0])};
      end
    end
  end

  // ETA * r
  logic [17:0] r_a;
  logic [26:0] eta_digits_a [2];   // a copy for each half of r

  always_ff @(posedge clk) begin
    if (enable) begin
      r_a <= r;
      for (int h = 0; h < 2; h++) begin
        eta_digits_a[h] <= digits_of_16(phase[0] ? ang_eta[31:16] : ang_eta[15:0]);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] eta_product [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar h = 0; h < 2; h++) begin : g_eta
    nnp_desc_triplet_booth #(.WIDTH(10), .DIGITS(9)) u_eta (
      .multiplicand ({1'b0, r_a[9*h +: 9]}),
      .digits       (eta_digits_a[h]),
      .product      (eta_product[h])
    );
  end

  logic [24:0] scaled_low_b;
  logic [24:0] scaled_high_b;

  always_ff @(posedge clk) begin
    if (enable) begin
      scaled_low_b <= eta_product[0][24:0];
      scaled_high_b <= eta_product[1][24:0];
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] scaled_b;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scaled_b = {9'd0, scaled_low_b} + {scaled_high_b, 9'd0};

  // SLOPE
  // ETA r of 2^28 or more brings ETA r2 to 2^40 or more and EXP to 0, so 28
  // bits are enough. t = r is never negative, so the shift needs no rounding.
  logic [27:0] scaled_s [2];        // a copy for each half of fca
  logic [14:0] fc_digits_s [4];     // fca half n for part 2w+n

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int w = 0; w < 2; w++) begin
        scaled_s[w] <= scaled_b[27:0];
        fc_digits_s[2*w] <= digits_of_9(fc[8:0]);
        fc_digits_s[2*w+1] <= digits_of_9({1'b0, fc[16:9]});
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] slope_product [4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar w = 0; w < 2; w++) begin : g_half
    for (genvar n = 0; n < 2; n++) begin : g_part
      nnp_desc_triplet_booth #(.WIDTH(15), .DIGITS(5)) u_slope (
        .multiplicand ({1'b0, scaled_s[n][14*w +: 14]}),
        .digits       (fc_digits_s[2*w+n]),
        .product      (slope_product[2*w+n])
      );
    end
  end

  logic [22:0] slope_part_c [4];   // ETA r half w times fca half n at [2w+n]

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int p = 0; p < 4; p++) begin
        slope_part_c[p] <= slope_product[p][22:0];
      end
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
  logic [41:0] h_digits_x;   // h bytes 0, 1 unsigned and byte 2 signed, as digits
  logic [16:0] exponential;

  always_ff @(posedge clk) begin
    if (enable) begin
      h_e <= {{2{fcp[21]}}, fcp} - {2'b00, slope_d};
      h_f <= h_e;
      h_digits_x <= {digits_of_signed_8(h_f[23:16]), digits_of_9({1'b0, h_f[15:8]}), digits_of_9({1'b0, h_f[7:0]})};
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

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [27:0] exponential_product [4];   // by fca half 0, 1 and h byte 0, 1
  logic signed [25:0] exponential_high;          // by h byte 2
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar q = 0; q < 2; q++) begin : g_value
    nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(5)) u_value (
      .multiplicand ({1'b0, exponential}),
      .digits       (fc_value_digits[15*q +: 15]),
      .product      (exponential_product[q])
    );
    nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(5)) u_derivative (
      .multiplicand ({1'b0, exponential}),
      .digits       (h_digits_x[15*q +: 15]),
      .product      (exponential_product[2+q])
    );
  end

  nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(4)) u_derivative_high (
    .multiplicand ({1'b0, exponential}),
    .digits       (h_digits_x[41:30]),
    .product      (exponential_high)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      value_low_g <= exponential_product[0][25:0];
      value_high_g <= exponential_product[1][24:0];
      derivative_low_g <= exponential_product[2][24:0];
      derivative_middle_g <= exponential_product[3][24:0];
      derivative_high_g <= exponential_high[24:0];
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
