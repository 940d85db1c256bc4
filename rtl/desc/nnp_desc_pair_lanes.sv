// Three symmetry-function lanes of the pair stage, one radial or angular factor each a cycle.
module nnp_desc_pair_lanes (
  input  logic         clk,
  input  logic         enable,

  input  logic [2:0]   phase,            // radial function 3 phase + lane in phases 0 to 3, angular factor lane in phase 4
  input  logic [17:0]  r,
  input  logic [16:0]  fc_slope,         // fc or fca of the phase two enabled cycles before
  input  logic         argument_select,  // the phase five enabled cycles before is phase 4
  input  logic [33:0]  argument,         // EXP arguments of the angular factors for that phase, lane j at [17j+16:17j]
  input  logic [21:0]  fcp,              // fcp or fcap, signed, of the phase six enabled cycles before
  input  logic [16:0]  fc_value,         // fc or fca of the phase eight enabled cycles before

  input  logic [191:0] rad_eta,
  input  logic [191:0] rad_rs,
  input  logic [31:0]  ang_eta,

  output logic [50:0]  g,                // g of lane j at [17j+16:17j], R unlimited in phase 4
  output logic [47:0]  dv                // dg or Rp of lane j at [16j+15:16j], twelve enabled cycles after phase
);

  localparam int LANES = 3;
  localparam int ANGULAR = 2;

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

  for (genvar j = 0; j < LANES; j++) begin : g_lane

    // PARAMETER SELECT AND DISTANCE
    // An angular factor is the radial function of RS 0 and ETA = ANG_ETA[j],
    // with fca and fcap for fc and fcp and its EXP argument taken from r2.
    // The third lane idles in phase 4.
    logic [15:0] angular_eta;
    logic [16:0] angular_argument;
    logic [15:0] eta;
    logic [15:0] shift;
    logic [18:0] t;
    logic [17:0] magnitude;

    if (j < ANGULAR) begin : g_angular
      assign angular_eta = ang_eta[16*j +: 16];
      assign angular_argument = argument[17*j +: 17];
    end else begin : g_idle
      assign angular_eta = '0;
      assign angular_argument = '0;
    end

    always_comb begin
      case (phase)
        3'd0: begin
          eta = rad_eta[16*j +: 16];
          shift = rad_rs[16*j +: 16];
        end
        3'd1: begin
          eta = rad_eta[16*(3+j) +: 16];
          shift = rad_rs[16*(3+j) +: 16];
        end
        3'd2: begin
          eta = rad_eta[16*(6+j) +: 16];
          shift = rad_rs[16*(6+j) +: 16];
        end
        3'd3: begin
          eta = rad_eta[16*(9+j) +: 16];
          shift = rad_rs[16*(9+j) +: 16];
        end
        default: begin
          eta = angular_eta;
          shift = '0;
        end
      endcase
    end

    assign t = {1'b0, r} - {3'b000, shift};
    assign magnitude = t[18] ? 18'({3'b000, shift} - {1'b0, r}) : t[17:0];

    logic [17:0] magnitude_a;
    logic        negative_a;
    logic [26:0] eta_digits_a [2];   // a copy for each half of |t|

    always_ff @(posedge clk) begin
      if (enable) begin
        magnitude_a <= magnitude;
        negative_a <= t[18];
        eta_digits_a[0] <= digits_of_16(eta);
        eta_digits_a[1] <= digits_of_16(eta);
      end
    end

    // ETA * |t|
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] eta_product [2];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar h = 0; h < 2; h++) begin : g_eta
      nnp_desc_triplet_booth #(.WIDTH(10), .DIGITS(9)) u_eta (
        .multiplicand ({1'b0, magnitude_a[9*h +: 9]}),
        .digits       (eta_digits_a[h]),
        .product      (eta_product[h])
      );
    end

    logic [24:0] scaled_low_b;
    logic [24:0] scaled_high_b;
    logic [17:0] magnitude_b;
    logic        negative_b;

    always_ff @(posedge clk) begin
      if (enable) begin
        scaled_low_b <= eta_product[0][24:0];
        scaled_high_b <= eta_product[1][24:0];
        magnitude_b <= magnitude_a;
        negative_b <= negative_a;
      end
    end

    logic [33:0] scaled_b;

    assign scaled_b = {9'd0, scaled_low_b} + {scaled_high_b, 9'd0};

    // OPERAND SELECT
    // Once ETA |t| reaches 2^28 the exponent ETA t t is at least 2^40 and EXP
    // gives 0, whatever the slope, so 28 bits of ETA |t| are kept. ETA |t|
    // has a copy for each multiplier pair, and the other operands are coded
    // into digits here.
    logic [14:0] magnitude_digits_s [4];   // |t| half n for exponent part 2w+n
    logic [14:0] fc_digits_s [4];          // fc half n for slope part 2w+n
    logic [27:0] scaled_s [4];             // exponent half 0, 1, slope half 0, 1
    logic        beyond_s;
    logic        negative_s;

    always_ff @(posedge clk) begin
      if (enable) begin
        for (int w = 0; w < 2; w++) begin
          magnitude_digits_s[2*w] <= digits_of_9(magnitude_b[8:0]);
          magnitude_digits_s[2*w+1] <= digits_of_9(magnitude_b[17:9]);
          fc_digits_s[2*w] <= digits_of_9(fc_slope[8:0]);
          fc_digits_s[2*w+1] <= digits_of_9({1'b0, fc_slope[16:9]});
        end
        for (int c = 0; c < 4; c++) begin
          scaled_s[c] <= scaled_b[27:0];
        end
        beyond_s <= (scaled_b[33:28] != '0);
        negative_s <= negative_b;
      end
    end

    // PARTIAL PRODUCTS
    logic [22:0] exponent_part_c [4];   // ETA |t| half w times |t| half n at [2w+n]
    logic [22:0] slope_part_c [4];      // ETA |t| half w times fc half n at [2w+n]
    logic        beyond_c;
    logic        negative_c;

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [24:0] exponent_product [4];
    logic signed [24:0] slope_product [4];
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar w = 0; w < 2; w++) begin : g_half
      for (genvar n = 0; n < 2; n++) begin : g_part
        nnp_desc_triplet_booth #(.WIDTH(15), .DIGITS(5)) u_exponent (
          .multiplicand ({1'b0, scaled_s[n][14*w +: 14]}),
          .digits       (magnitude_digits_s[2*w+n]),
          .product      (exponent_product[2*w+n])
        );
        nnp_desc_triplet_booth #(.WIDTH(15), .DIGITS(5)) u_slope (
          .multiplicand ({1'b0, scaled_s[2+n][14*w +: 14]}),
          .digits       (fc_digits_s[2*w+n]),
          .product      (slope_product[2*w+n])
        );
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        for (int p = 0; p < 4; p++) begin
          exponent_part_c[p] <= exponent_product[p][22:0];
          slope_part_c[p] <= slope_product[p][22:0];
        end
        beyond_c <= beyond_s;
        negative_c <= negative_s;
      end
    end

    // EXPONENT AND SLOPE SUMS
    // Bits of the exponent below 2^24 only carry into the argument, so the
    // register keeps the sum from bit 24 up.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] exponent;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [44:0] slope;

    assign exponent = {23'd0, exponent_part_c[0]} + {14'd0, exponent_part_c[1], 9'd0}
                      + {9'd0, exponent_part_c[2], 14'd0} + {exponent_part_c[3], 23'd0};
    assign slope = {22'd0, slope_part_c[0]} + {13'd0, slope_part_c[1], 9'd0}
                   + {8'd0, slope_part_c[2], 14'd0} + {slope_part_c[3][21:0], 23'd0};

    logic [21:0] exponent_m;
    logic [21:0] slope_m;      // ETA |t| fc >> 23
    logic        inexact_m;    // bits below 2^23 were dropped
    logic        beyond_m;
    logic        negative_m;

    always_ff @(posedge clk) begin
      if (enable) begin
        exponent_m <= exponent[45:24];
        slope_m <= slope[44:23];
        inexact_m <= (slope[22:0] != '0);
        beyond_m <= beyond_c;
        negative_m <= negative_c;
      end
    end

    // ARGUMENT
    // The angular factors take ETA r2, not ETA r r, so their argument comes in
    // from the cutoff multiplier.
    logic [16:0] argument_d;
    logic [21:0] slope_d;
    logic        inexact_d;
    logic        negative_d;

    always_ff @(posedge clk) begin
      if (enable) begin
        if (argument_select) begin
          argument_d <= angular_argument;
        end else begin
          argument_d <= (beyond_m || exponent_m[21:16] != '0) ? 17'h10000 : {1'b0, exponent_m[15:0]};
        end
        slope_d <= slope_m;
        inexact_d <= inexact_m;
        negative_d <= negative_m;
      end
    end

    // H AND EXPONENTIAL
    // For negative t the shift of -2 ETA |t| fc rounds away from zero, hence the
    // extra one when low bits were dropped.
    logic [23:0] fcp_wide;
    logic [23:0] h_e;
    logic [23:0] h_f;
    logic [41:0] h_digits_x;   // h bytes 0, 1 unsigned and byte 2 signed, as digits
    logic [29:0] fc_digits_x;  // fc half n as digits at [15n+14:15n]
    logic [1:0][16:0] exponential;   // for the value and for the derivative

    assign fcp_wide = {{2{fcp[21]}}, fcp};

    always_ff @(posedge clk) begin
      if (enable) begin
        if (negative_d) begin
          h_e <= fcp_wide + {2'b00, slope_d} + 24'(inexact_d);
        end else begin
          h_e <= fcp_wide - {2'b00, slope_d};
        end
        h_f <= h_e;
        h_digits_x <= {digits_of_signed_8(h_f[23:16]), digits_of_9({1'b0, h_f[15:8]}), digits_of_9({1'b0, h_f[7:0]})};
        fc_digits_x <= {digits_of_9({1'b0, fc_value[16:9]}), digits_of_9(fc_value[8:0])};
      end
    end

    nnp_desc_exp #(.COPIES(2)) u_exp (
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
    logic signed [27:0] exponential_product [4];   // by fc half 0, 1 and h byte 0, 1
    logic signed [25:0] exponential_high;          // by h byte 2
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar q = 0; q < 2; q++) begin : g_value
      nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(5)) u_value (
        .multiplicand ({1'b0, exponential[0]}),
        .digits       (fc_digits_x[15*q +: 15]),
        .product      (exponential_product[q])
      );
      nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(5)) u_derivative (
        .multiplicand ({1'b0, exponential[1]}),
        .digits       (h_digits_x[15*q +: 15]),
        .product      (exponential_product[2+q])
      );
    end

    nnp_desc_triplet_booth #(.WIDTH(18), .DIGITS(4)) u_derivative_high (
      .multiplicand ({1'b0, exponential[1]}),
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
    logic [33:0] value_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign value_product = {8'd0, value_low_g} + {value_high_g, 9'd0};

    // DERIVATIVE SUM AND LIMIT
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [40:0] derivative;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] derivative_shifted;

    assign derivative = $signed({derivative_high_g, 16'd0}) + $signed({8'd0, derivative_middle_g, 8'd0})
                        + $signed({16'd0, derivative_low_g});
    assign derivative_shifted = derivative[40:21];

    logic [16:0]        value_k;
    logic signed [19:0] derivative_k;

    always_ff @(posedge clk) begin
      if (enable) begin
        value_k <= value_product[32:16];
        derivative_k <= derivative_shifted;
      end
    end

    logic [16:0] value_h;
    logic [15:0] derivative_h;

    always_ff @(posedge clk) begin
      if (enable) begin
        value_h <= value_k;
        if (derivative_k > 20'sd32767) begin
          derivative_h <= 16'h7FFF;
        end else if (derivative_k < -20'sd32768) begin
          derivative_h <= 16'h8000;
        end else begin
          derivative_h <= derivative_k[15:0];
        end
      end
    end

    assign g[17*j +: 17] = value_h;
    assign dv[16*j +: 16] = derivative_h;

  end

endmodule
