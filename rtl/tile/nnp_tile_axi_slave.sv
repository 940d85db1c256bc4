// AXI4-Lite slave on axi_clk that hands one access at a time to the core.
module nnp_tile_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_hold,
  input  logic        valid_open,
  input  logic        ready_open,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_data,
  output logic [3:0]  req_strb,
  input  logic        resp_valid,
  input  logic [1:0]  resp_code,
  input  logic [31:0] resp_data
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   aw_ready;
  logic   w_ready;
  logic   ar_ready;
  logic   b_valid;
  logic   r_valid;
  logic   write_taken;
  logic   read_taken;
  logic   b_taken;
  logic   r_taken;

  // PORT GATES
  assign s_axi_awready = aw_ready & ready_open;
  assign s_axi_wready  = w_ready & ready_open;
  assign s_axi_arready = ar_ready & ready_open;
  assign s_axi_bvalid  = b_valid & valid_open;
  assign s_axi_rvalid  = r_valid & valid_open;

  assign write_taken = s_axi_awvalid & s_axi_wvalid & s_axi_awready & s_axi_wready;
  assign read_taken  = s_axi_arvalid & s_axi_arready;
  assign b_taken     = s_axi_bvalid & s_axi_bready;
  assign r_taken     = s_axi_rvalid & s_axi_rready;

  // ACCESS SEQUENCE
  // Readies rise only after the valids are seen, so the write can win when
  // both channels are waiting and only one access is ever open. No choice is
  // made or kept while a reset holds the readies low, because a write that
  // arrives then must still be served ahead of a read chosen earlier.
  always_ff @(posedge axi_clk) begin
    if (axi_hold) begin
      state     <= IDLE;
      aw_ready  <= 1'b0;
      w_ready   <= 1'b0;
      ar_ready  <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      b_valid   <= 1'b0;
      r_valid   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (ready_open && s_axi_awvalid && s_axi_wvalid) begin
            aw_ready  <= 1'b1;
            w_ready   <= 1'b1;
            req_write <= 1'b1;
            state     <= ACCEPT;
          end else if (ready_open && s_axi_arvalid) begin
            ar_ready  <= 1'b1;
            req_write <= 1'b0;
            state     <= ACCEPT;
          end
        end

        ACCEPT: begin
          if (write_taken || read_taken) begin
            aw_ready  <= 1'b0;
            w_ready   <= 1'b0;
            ar_ready  <= 1'b0;
            req_valid <= 1'b1;
            state     <= WAIT;
          end else if (!ready_open) begin
            aw_ready <= 1'b0;
            w_ready  <= 1'b0;
            ar_ready <= 1'b0;
            state    <= IDLE;
          end
        end

        WAIT: begin
          if (resp_valid) begin
            req_valid <= 1'b0;
            b_valid   <= req_write;
            r_valid   <= ~req_write;
            state     <= RESPOND;
          end
        end

        RESPOND: begin
          if (b_taken || r_taken) begin
            b_valid <= 1'b0;
            r_valid <= 1'b0;
            state   <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      req_addr <= s_axi_awaddr;
      req_data <= s_axi_wdata;
      req_strb <= s_axi_wstrb;
    end else if (read_taken) begin
      req_addr <= s_axi_araddr;
      req_data <= 32'h0;
      req_strb <= 4'h0;
    end

    if (axi_hold) begin
      s_axi_bresp <= 2'b00;
      s_axi_rresp <= 2'b00;
    end else if (state == WAIT && resp_valid) begin
      s_axi_bresp <= resp_code;
      s_axi_rresp <= resp_code;
    end

    if (state == WAIT && resp_valid) begin
      s_axi_rdata <= req_write ? 32'h0 : resp_data;
    end
  end

endmodule
