// Radial factors, record accumulation and the final force of each record.
module nnp_desc_scatter_force (
  input  logic             clk,
  input  logic             rst_n,

  // SUMS IN RECORD ORDER
  input  logic             in_valid,
  input  logic             in_energy,       // marker that holds the place of the energy beat
  input  logic [2:0]       in_kind,         // radial word, P, Q or D.x, D.y, D.z
  input  logic             in_record_last,
  input  logic [4:0]       in_record,
  input  logic [47:0]      in_unit,         // uz, uy, ux of a radial word
  input  logic [53:0]      in_digits,       // factors as radix-4 digits, a = 1 in bits 53:27
  input  logic             in_radial,       // in_rad of the radial word
  input  logic [1:0][47:0] in_sum,          // sums over the functions of a = 0 and a = 1

  // RESULTS
  output logic             out_valid,
  output logic             out_energy,
  output logic [101:0]     out_force        // Fz, Fy, Fx and the record index as in the force beat
);

  localparam logic [2:0] KIND_RADIAL = 3'd0;
  localparam logic [2:0] KIND_P = 3'd1;
  localparam logic [2:0] KIND_Q = 3'd2;
  localparam logic [2:0] KIND_DX = 3'd3;
  localparam logic [2:0] KIND_DY = 3'd4;

  logic signed [65:0] product [2];

  logic               h_valid;
  logic               h_energy;
  logic [2:0]         h_kind;
  logic               h_record_last;
  logic [4:0]         h_record;
  logic [47:0]        h_unit;
  logic               h_radial;
  logic signed [65:0] h_product [2];

  logic               m_valid;
  logic               m_energy;
  logic [2:0]         m_kind;
  logic               m_record_last;
  logic [4:0]         m_record;
  logic [47:0]        m_unit;
  logic               m_radial;
  logic signed [53:0] m_term [2];

  logic signed [53:0] m_pair;
  logic               subtract;
  logic signed [53:0] acc_base;
  logic signed [53:0] acc_sum;
  logic signed [53:0] s_acc;
  logic signed [49:0] v_acc [3];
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
  logic signed [49:0] f1_v [3];

  logic               f2_valid;
  logic               f2_energy;
  logic [4:0]         f2_record;
  logic               f2_radial;
  logic signed [24:0] f2_part [3][4];
  logic signed [49:0] f2_v [3];

  logic               f3_valid;
  logic               f3_energy;
  logic [4:0]         f3_record;
  logic               f3_radial;
  logic signed [51:0] f3_total [3];

  logic signed [65:0] total [3];
  logic signed [52:0] negated [3];
  logic [31:0]        force_c [3];

  // RADIAL FACTORS
  // A radial word passes through as its sum times 2^11, shifted back by 11.
  for (genvar a = 0; a < 2; a++) begin : g_factor
    nnp_desc_triplet_booth #(.WIDTH(48), .DIGITS(9)) u_factor (
      .multiplicand (in_sum[a]),
      .digits       (in_digits[27*a +: 27]),
      .product      (product[a])
    );
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      h_product[a] <= product[a];
    end
    h_kind <= in_kind;
    h_record_last <= in_record_last;
    h_record <= in_record;
    h_unit <= in_unit;
    h_radial <= in_radial;
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if ((h_kind == KIND_RADIAL) || (h_kind == KIND_P)) begin
        m_term[a] <= 54'(h_product[a] >>> 11);
      end else begin
        m_term[a] <= 54'(h_product[a] >>> 15);
      end
    end
    m_kind <= h_kind;
    m_record_last <= h_record_last;
    m_record <= h_record;
    m_unit <= h_unit;
    m_radial <= h_radial;
  end

  // RECORD ACCUMULATION
  // The radial word opens a record and clears V, so a record outside the angular set
  // closes on its radial word with V = 0. A pass adds to one sum only, so S and the three
  // components of V share one adder. V keeps the low 50 bits of the sum.
  assign m_pair = m_term[0] + m_term[1];
  assign subtract = (m_kind == KIND_Q);

  always_comb begin
    case (m_kind)
      KIND_DX: acc_base = 54'(v_acc[0]);
      KIND_DY: acc_base = 54'(v_acc[1]);
      KIND_P, KIND_Q: acc_base = s_acc;
      default: acc_base = 54'(v_acc[2]);
    endcase
  end

  assign acc_sum = acc_base + (m_pair ^ {54{subtract}}) + 54'(subtract);

  always_ff @(posedge clk) begin
    if (m_valid && !m_energy) begin
      case (m_kind)
        KIND_RADIAL: begin
          s_acc <= m_pair;
          v_acc[0] <= '0;
          v_acc[1] <= '0;
          v_acc[2] <= '0;
          unit_acc <= m_unit;
          radial_acc <= m_radial;
          record_acc <= m_record;
        end
        KIND_P: s_acc <= acc_sum;
        KIND_Q: s_acc <= acc_sum;
        KIND_DX: v_acc[0] <= acc_sum[49:0];
        KIND_DY: v_acc[1] <= acc_sum[49:0];
        default: v_acc[2] <= acc_sum[49:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_energy <= 1'b0;
      m_valid <= 1'b0;
      m_energy <= 1'b0;
      done <= 1'b0;
      energy_acc <= 1'b0;
    end else begin
      h_valid <= in_valid;
      h_energy <= in_valid && in_energy;
      m_valid <= h_valid;
      m_energy <= h_energy;
      done <= m_valid && !m_energy && m_record_last;
      energy_acc <= m_valid && m_energy;
    end
  end

  // CLAMP
  always_ff @(posedge clk) begin
    if (s_acc > 54'sd2147483647) begin
      f1_s <= 32'sh7fffffff;
    end else if (s_acc < -54'sd2147483648) begin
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
      total[c] = (66'(f2_part[c][3]) <<< 24) + (66'(f2_part[c][2]) <<< 16) + (66'(f2_part[c][1]) <<< 8)
                 + 66'(f2_part[c][0]) + (66'(f2_v[c]) <<< 14);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      f3_total[c] <= 52'(total[c] >>> 14);
    end
    f3_record <= f2_record;
    f3_radial <= f2_radial;
  end

  // NEGATE AND CLAMP
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      negated[c] = -53'(f3_total[c]);
      if (!f3_radial) begin
        force_c[c] = '0;
      end else if (negated[c] > 53'sd2147483647) begin
        force_c[c] = 32'h7fffffff;
      end else if (negated[c] < -53'sd2147483648) begin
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
