// Control and status registers, parameter and weight write paths.
module nnp_tile_regs (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         axi_hold,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [19:0]  req_addr,
  input  logic [31:0]  req_data,
  input  logic [3:0]   req_strb,
  output logic         resp_valid,
  output logic [1:0]   resp_code,
  output logic [31:0]  resp_data,

  output logic         hold,
  input  logic         atom_empty,
  input  logic         force_empty,
  input  logic         desc_idle,
  input  logic         energy_sent,

  output logic         par_wr_valid,
  output logic [5:0]   par_addr,
  output logic [31:0]  par_wr_data,
  input  logic [31:0]  par_rd_data,

  output logic         wt_wr_valid,
  output logic [11:0]  wt_wr_addr,
  output logic [127:0] wt_wr_data
);

  localparam logic [31:0] TILE_ID = 32'h4E4E_5001;
  localparam int unsigned LANE_COLUMNS = 16;  // nnp_lane default
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PARAM_WAIT,
    PARAM_READ,
    DONE
  } state_t;

  state_t       state;
  logic         op_write;
  logic         op_reset;        // core reset seen during the access
  logic         op_strobe_full;
  logic         op_id;
  logic         op_ctrl;
  logic         op_status;
  logic         op_atoms;
  logic         op_param;
  logic         op_weight;
  logic [31:0]  op_data;
  logic [1:0]   op_quarter;
  logic         op_half;
  logic [10:0]  op_word;
  logic         op_mapped;
  logic         op_read_only;
  logic [1:0]   write_code;
  logic         write_ok;
  logic [95:0]  staging;
  logic [31:0]  atoms;
  logic         desc_idle_q;
  logic         idle_raw;
  logic [1:0]   idle_cycles;
  logic         idle;
  logic [31:0]  status;

  // ADDRESS DECODE
  logic [17:0] word_addr;
  assign word_addr = req_addr[19:2];

  always_ff @(posedge clk) begin
    if (state == IDLE && req_valid && !axi_hold) begin
      op_write       <= req_write;
      op_data        <= req_data;
      op_strobe_full <= (req_strb == 4'hF);
      op_id          <= (word_addr == 18'h0);
      op_ctrl        <= (word_addr == 18'h1);
      op_status      <= (word_addr == 18'h2);
      op_atoms       <= (word_addr == 18'h3);
      op_param       <= (req_addr[19:8] == 12'h001);
      op_weight      <= (req_addr[19:16] == 4'h1) && (req_addr[15:14] != 2'b11);
      op_quarter     <= req_addr[3:2];
      op_half        <= req_addr[4];
      op_word        <= req_addr[15:5];
      par_addr       <= req_addr[7:2];
    end
  end

  assign op_mapped    = op_id | op_ctrl | op_status | op_atoms | op_param | op_weight;
  assign op_read_only = op_id | op_status | op_atoms;

  // ACCESS SEQUENCE
  // A write in decode when the AXI hold arrives still takes effect on that
  // edge, because write_ok looks at the state before the edge.
  always_ff @(posedge clk) begin
    if (axi_hold) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_valid) begin
            state    <= DECODE;
            op_reset <= ~core_rst_n;
          end
        end

        DECODE: begin
          op_reset <= op_reset | ~core_rst_n;
          if (!op_write && op_param && op_mapped && !op_reset && core_rst_n) begin
            state <= PARAM_WAIT;
          end else begin
            state <= DONE;
          end
        end

        PARAM_WAIT: begin
          op_reset <= op_reset | ~core_rst_n;
          state    <= PARAM_READ;
        end

        PARAM_READ: begin
          state <= DONE;
        end

        DONE: begin
          if (!req_valid) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign resp_valid = (state == DONE);

  // WRITE CHECKS
  always_comb begin
    if (op_reset || !core_rst_n) begin
      write_code = SLVERR;
    end else if (!op_mapped) begin
      write_code = DECERR;
    end else if (!op_strobe_full || op_read_only) begin
      write_code = SLVERR;
    end else if ((op_param || op_weight) && !idle) begin
      write_code = SLVERR;
    end else begin
      write_code = OKAY;
    end
  end

  assign write_ok = (state == DECODE) && op_write && (write_code == OKAY);

  // RESPONSE
  assign status = {16'h0, 8'(LANE_COLUMNS), 6'h0, hold, idle};

  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        if (op_write) begin
          resp_code <= write_code;
          resp_data <= 32'h0;
        end else if (op_reset || !core_rst_n) begin
          resp_code <= SLVERR;
          resp_data <= 32'h0;
        end else if (!op_mapped) begin
          resp_code <= DECERR;
          resp_data <= 32'h0;
        end else if (op_weight) begin
          resp_code <= SLVERR;
          resp_data <= 32'h0;
        end else begin
          resp_code <= OKAY;
          resp_data <= ({32{op_id}} & TILE_ID)
                     | ({32{op_ctrl}} & {31'h0, hold})
                     | ({32{op_status}} & status)
                     | ({32{op_atoms}} & atoms);
        end
      end

      PARAM_READ: begin
        if (op_reset || !core_rst_n) begin
          resp_code <= SLVERR;
          resp_data <= 32'h0;
        end else begin
          resp_code <= OKAY;
          resp_data <= par_rd_data;
        end
      end

      DONE: begin
        if (!core_rst_n) begin
          resp_code <= SLVERR;
          resp_data <= 32'h0;
        end
      end

      default: ;
    endcase
  end

  // CONTROL AND COUNT
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold  <= 1'b0;
      atoms <= 32'h0;
    end else begin
      if (write_ok && op_ctrl) begin
        hold <= op_data[0];
      end
      if (energy_sent) begin
        atoms <= atoms + 32'd1;
      end
    end
  end

  // IDLE
  // A beat crossing into nnp_desc can sit a cycle or two before its idle
  // output falls, so IDLE needs three quiet cycles in a row.
  assign idle_raw = hold & atom_empty & force_empty & desc_idle_q;
  assign idle     = (idle_cycles == 2'd3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_idle_q <= 1'b0;
      idle_cycles <= 2'd0;
    end else begin
      desc_idle_q <= desc_idle;
      if (!idle_raw) begin
        idle_cycles <= 2'd0;
      end else if (!idle) begin
        idle_cycles <= idle_cycles + 2'd1;
      end
    end
  end

  // PARAMETER WRITE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      par_wr_valid <= 1'b0;
    end else begin
      par_wr_valid <= write_ok & op_param;
    end
    if (write_ok && op_param) begin
      par_wr_data <= op_data;
    end
  end

  // WEIGHT STAGING AND COMMIT
  // The staging register waits out an access in decode before the AXI hold
  // clears it, so a commit taken before the reset writes the staged quarters.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staging     <= 96'h0;
      wt_wr_valid <= 1'b0;
    end else begin
      wt_wr_valid <= 1'b0;
      if (write_ok && op_weight) begin
        if (op_quarter == 2'd3) begin
          wt_wr_valid <= 1'b1;
          staging     <= 96'h0;
        end else begin
          for (int q = 0; q < 3; q++) begin
            if (op_quarter == 2'(q)) begin
              staging[32*q +: 32] <= op_data;
            end
          end
        end
      end else if (axi_hold) begin
        staging <= 96'h0;
      end
    end
    if (write_ok && op_weight && op_quarter == 2'd3) begin
      wt_wr_addr <= {op_word[10:8], op_half, op_word[7:0]};
      wt_wr_data <= {op_data, staging};
    end
  end

endmodule
