// Record accumulation and the final force of each record.
module nnp_desc_scatter_force (
  input  logic         clk,
  input  logic         rst_n,

  // WORD SUMS IN RECORD ORDER
  input  logic         in_valid,
  input  logic         in_energy,       // marker that holds the place of the energy beat
  input  logic         in_angular,
  input  logic [1:0]   in_word,
  input  logic         in_record_last,
  input  logic [4:0]   in_record,
  input  logic [47:0]  in_unit,         // uz, uy, ux of the radial word
  input  logic         in_radial,       // in_rad of the radial word
  input  logic [45:0]  in_sum,

  // RESULTS
  output logic         out_valid,
  output logic         out_energy,
  output logic [101:0] out_force        // Fz, Fy, Fx and the record index as in the force beat
);

  logic signed [45:0] s_acc;
  logic signed [45:0] s_next;
  logic signed [45:0] v_acc [3];
  logic [47:0]        unit_acc;
  logic               radial_acc;
  logic [4:0]         record_acc;
  logic               done;
  logic               energy_acc;

  logic               f1_valid;
  logic               f1_energy;
  logic [4:0]         f1_record;
  logic               f1_radial;
  logic signed [31:0] f1_s;
  logic signed [15:0] f1_unit [3];
  logic signed [45:0] f1_v [3];

  logic               f2_valid;
  logic               f2_energy;
  logic [4:0]         f2_record;
  logic               f2_radial;
  logic signed [24:0] f2_part [3][4];
  logic signed [45:0] f2_v [3];

  logic               f3_valid;
  logic               f3_energy;
  logic [4:0]         f3_record;
  logic               f3_radial;
  logic signed [47:0] f3_total [3];

  logic signed [59:0] total [3];
  logic signed [48:0] negated [3];
  logic [31:0]        force_c [3];

  // RECORD ACCUMULATION
  // The radial word opens a record and clears V, so a record outside the angular set
  // closes on its radial word with V = 0.
  assign s_next = s_acc + $signed(in_sum);

  always_ff @(posedge clk) begin
    if (in_valid && !in_energy) begin
      record_acc <= in_record;
      if (!in_angular) begin
        s_acc <= $signed(in_sum);
        v_acc[0] <= '0;
        v_acc[1] <= '0;
        v_acc[2] <= '0;
        unit_acc <= in_unit;
        radial_acc <= in_radial;
      end else begin
        case (in_word)
          2'd0: s_acc <= s_next;
          2'd1: v_acc[0] <= $signed(in_sum);
          2'd2: v_acc[1] <= $signed(in_sum);
          default: v_acc[2] <= $signed(in_sum);
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      energy_acc <= 1'b0;
    end else begin
      done <= in_valid && !in_energy && in_record_last;
      energy_acc <= in_valid && in_energy;
    end
  end

  // CLAMP
  always_ff @(posedge clk) begin
    if (s_acc > 46'sd2147483647) begin
      f1_s <= 32'sh7fffffff;
    end else if (s_acc < -46'sd2147483648) begin
      f1_s <= 32'sh80000000;
    end else begin
      f1_s <= s_acc[31:0];
    end
    for (int c = 0; c < 3; c++) begin
      f1_unit[c] <= unit_acc[16*c +: 16];
      f1_v[c] <= v_acc[c];
    end
    f1_record <= record_acc;
    f1_radial <= radial_acc;
  end

  // MULTIPLY BY THE UNIT VECTOR
  // clamp32(s) * u is taken as four 8 x 16 products, one for each byte of s, the top byte signed.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 3; b++) begin
        f2_part[c][b] <= $signed({1'b0, f1_s[8*b +: 8]}) * f1_unit[c];
      end
      f2_part[c][3] <= $signed(f1_s[31:24]) * f1_unit[c];
      f2_v[c] <= f1_v[c];
    end
    f2_record <= f1_record;
    f2_radial <= f1_radial;
  end

  // SUM
  // V is added at 2^14 ahead of the shift, which gives the same floor as adding it after.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = (60'(f2_part[c][3]) <<< 24) + (60'(f2_part[c][2]) <<< 16) + (60'(f2_part[c][1]) <<< 8)
                 + 60'(f2_part[c][0]) + (60'(f2_v[c]) <<< 14);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      f3_total[c] <= 48'(total[c] >>> 14);
    end
    f3_record <= f2_record;
    f3_radial <= f2_radial;
  end

  // NEGATE AND CLAMP
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      negated[c] = -49'(f3_total[c]);
      if (!f3_radial) begin
        force_c[c] = '0;
      end else if (negated[c] > 49'sd2147483647) begin
        force_c[c] = 32'h7fffffff;
      end else if (negated[c] < -49'sd2147483648) begin
        force_c[c] = 32'h80000000;
      end else begin
        force_c[c] = negated[c][31:0];
      end
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
      f1_energy <= 1'b0;
      f2_valid <= 1'b0;
      f2_energy <= 1'b0;
      f3_valid <= 1'b0;
      f3_energy <= 1'b0;
    end else begin
      f1_valid <= done || energy_acc;
      f1_energy <= energy_acc;
      f2_valid <= f1_valid;
      f2_energy <= f1_energy;
      f3_valid <= f2_valid;
      f3_energy <= f2_energy;
    end
  end

  assign out_valid = f3_valid;
  assign out_energy = f3_energy;
  assign out_force = {1'b0, f3_record, force_c[2], force_c[1], force_c[0]};

endmodule
