// Poinsettia-NNP tile: I/O registers, AXI4-Lite slave and the five partitions.
module nnp_tile (
  input  logic         clk,
  input  logic         axi_clk_en,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         atom_valid,
  output logic         atom_ready,
  input  logic         atom_first,
  input  logic [255:0] atom_data,

  output logic         force_valid,
  input  logic         force_ready,
  output logic         force_first,
  output logic [127:0] force_data,

  input  logic         mcast_in_valid,
  input  logic [511:0] mcast_in_data,
  output logic         mcast_out_valid,
  output logic [511:0] mcast_out_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [19:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [19:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst_n;
  logic axi_hold;
  logic axi_valid_open;
  logic axi_ready_open;

  nnp_clock_gate u_axi_clock_gate (
    .clk       (clk),
    .enable    (axi_clk_en),
    .scan_en   (scan_en),
    .gated_clk (axi_clk)
  );

  nnp_tile_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .axi_clk_en     (axi_clk_en),
    .core_rst_n     (core_rst_n),
    .axi_hold       (axi_hold),
    .axi_valid_open (axi_valid_open),
    .axi_ready_open (axi_ready_open)
  );

  // PARTITION RESETS
  // One stage for each partition, to be placed beside it, splits the core reset's
  // run across the tile. The partitions' own pin registers follow.
  logic reset_to_desc;
  logic reset_to_lane0;
  logic reset_to_lane1;
  logic reset_to_lane2;
  logic reset_to_lane3;

  always_ff @(posedge clk) begin
    reset_to_desc  <= core_rst_n;
    reset_to_lane0 <= core_rst_n;
    reset_to_lane1 <= core_rst_n;
    reset_to_lane2 <= core_rst_n;
    reset_to_lane3 <= core_rst_n;
  end

  // AXI4-LITE SLAVE
  logic        req_valid;
  logic        req_write;
  logic [19:0] req_addr;
  logic [31:0] req_data;
  logic [3:0]  req_strb;
  logic        resp_valid;
  logic [1:0]  resp_code;
  logic [31:0] resp_data;

  nnp_tile_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_hold      (axi_hold),
    .valid_open    (axi_valid_open),
    .ready_open    (axi_ready_open),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_strb      (req_strb),
    .resp_valid    (resp_valid),
    .resp_code     (resp_code),
    .resp_data     (resp_data)
  );

  // REGISTERS
  logic         hold;
  logic         atom_empty;
  logic         force_empty;
  logic         desc_idle;
  logic         energy_sent;
  logic         par_wr_valid;
  logic [5:0]   par_addr;
  logic [31:0]  par_wr_data;
  logic [31:0]  par_rd_data;
  logic         wt_wr_valid;
  logic [11:0]  wt_wr_addr;
  logic [127:0] wt_wr_data;

  nnp_tile_regs u_regs (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .axi_hold     (axi_hold),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .req_strb     (req_strb),
    .resp_valid   (resp_valid),
    .resp_code    (resp_code),
    .resp_data    (resp_data),
    .hold         (hold),
    .atom_empty   (atom_empty),
    .force_empty  (force_empty),
    .desc_idle    (desc_idle),
    .energy_sent  (energy_sent),
    .par_wr_valid (par_wr_valid),
    .par_addr     (par_addr),
    .par_wr_data  (par_wr_data),
    .par_rd_data  (par_rd_data),
    .wt_wr_valid  (wt_wr_valid),
    .wt_wr_addr   (wt_wr_addr),
    .wt_wr_data   (wt_wr_data)
  );

  // ATOM INPUT
  logic         desc_atom_valid;
  logic         desc_atom_first;
  logic [255:0] desc_atom_data;
  logic         desc_atom_ready;

  nnp_tile_atom_in u_atom_in (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .hold       (hold),
    .atom_valid (atom_valid),
    .atom_ready (atom_ready),
    .atom_first (atom_first),
    .atom_data  (atom_data),
    .desc_valid (desc_atom_valid),
    .desc_first (desc_atom_first),
    .desc_data  (desc_atom_data),
    .desc_ready (desc_atom_ready),
    .empty      (atom_empty)
  );

  // FORCE OUTPUT
  logic         desc_force_valid;
  logic         desc_force_first;
  logic [127:0] desc_force_data;
  logic         desc_force_ready;

  nnp_tile_force_out u_force_out (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .desc_valid  (desc_force_valid),
    .desc_first  (desc_force_first),
    .desc_data   (desc_force_data),
    .desc_ready  (desc_force_ready),
    .force_valid (force_valid),
    .force_ready (force_ready),
    .force_first (force_first),
    .force_data  (force_data),
    .energy_sent (energy_sent),
    .empty       (force_empty)
  );

  // MULTICAST
  nnp_tile_mcast u_mcast (
    .clk       (clk),
    .in_valid  (mcast_in_valid),
    .in_data   (mcast_in_data),
    .out_valid (mcast_out_valid),
    .out_data  (mcast_out_data)
  );

  // DESCRIPTOR PARTITION
  logic [7:0]         desc_scan_out;
  logic [3:0][7:0]    lane_scan_out;
  logic [3:0]         lane_desc_valid;
  logic [3:0][1023:0] lane_desc_data;
  logic [3:0][1:0]    lane_desc_element;
  logic [3:0]         lane_desc_ready;
  logic [3:0]         lane_grad_valid;
  logic [3:0][255:0]  lane_grad_data;
  logic [3:0]         lane_grad_last;
  logic [3:0]         lane_grad_ready;

  nnp_desc u_desc (
    .clk           (clk),
    .rst_n         (reset_to_desc),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (desc_scan_out),
    .atom_valid    (desc_atom_valid),
    .atom_first    (desc_atom_first),
    .atom_data     (desc_atom_data),
    .atom_ready    (desc_atom_ready),
    .force_valid   (desc_force_valid),
    .force_first   (desc_force_first),
    .force_data    (desc_force_data),
    .force_ready   (desc_force_ready),
    .par_wr_valid  (par_wr_valid),
    .par_addr      (par_addr),
    .par_wr_data   (par_wr_data),
    .par_rd_data   (par_rd_data),
    .idle          (desc_idle),
    .desc0_valid   (lane_desc_valid[0]),
    .desc0_data    (lane_desc_data[0]),
    .desc0_element (lane_desc_element[0]),
    .desc0_ready   (lane_desc_ready[0]),
    .desc1_valid   (lane_desc_valid[1]),
    .desc1_data    (lane_desc_data[1]),
    .desc1_element (lane_desc_element[1]),
    .desc1_ready   (lane_desc_ready[1]),
    .desc2_valid   (lane_desc_valid[2]),
    .desc2_data    (lane_desc_data[2]),
    .desc2_element (lane_desc_element[2]),
    .desc2_ready   (lane_desc_ready[2]),
    .desc3_valid   (lane_desc_valid[3]),
    .desc3_data    (lane_desc_data[3]),
    .desc3_element (lane_desc_element[3]),
    .desc3_ready   (lane_desc_ready[3]),
    .grad0_valid   (lane_grad_valid[0]),
    .grad0_data    (lane_grad_data[0]),
    .grad0_last    (lane_grad_last[0]),
    .grad0_ready   (lane_grad_ready[0]),
    .grad1_valid   (lane_grad_valid[1]),
    .grad1_data    (lane_grad_data[1]),
    .grad1_last    (lane_grad_last[1]),
    .grad1_ready   (lane_grad_ready[1]),
    .grad2_valid   (lane_grad_valid[2]),
    .grad2_data    (lane_grad_data[2]),
    .grad2_last    (lane_grad_last[2]),
    .grad2_ready   (lane_grad_ready[2]),
    .grad3_valid   (lane_grad_valid[3]),
    .grad3_data    (lane_grad_data[3]),
    .grad3_last    (lane_grad_last[3]),
    .grad3_ready   (lane_grad_ready[3])
  );

  // LANE WEIGHT STAGES
  // One register stage for each lane, to be placed beside it, so that no weight
  // word crosses the tile in one cycle. Writes come only while the tile is idle.
  logic [3:0]         lane_wt_valid;
  logic [3:0][11:0]   lane_wt_addr;
  logic [3:0][127:0]  lane_wt_data;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!core_rst_n) begin
        lane_wt_valid[lane] <= 1'b0;
      end else begin
        lane_wt_valid[lane] <= wt_wr_valid;
      end
      lane_wt_addr[lane] <= wt_wr_addr;
      lane_wt_data[lane] <= wt_wr_data;
    end
  end

  // NETWORK LANES
  nnp_lane u_lane0 (
    .clk          (clk),
    .rst_n        (reset_to_lane0),
    .scan_en      (scan_en),
    .scan_in      (desc_scan_out),
    .scan_out     (lane_scan_out[0]),
    .desc_valid   (lane_desc_valid[0]),
    .desc_data    (lane_desc_data[0]),
    .desc_element (lane_desc_element[0]),
    .desc_ready   (lane_desc_ready[0]),
    .grad_valid   (lane_grad_valid[0]),
    .grad_data    (lane_grad_data[0]),
    .grad_last    (lane_grad_last[0]),
    .grad_ready   (lane_grad_ready[0]),
    .wt_wr_valid  (lane_wt_valid[0]),
    .wt_wr_addr   (lane_wt_addr[0]),
    .wt_wr_data   (lane_wt_data[0])
  );

  nnp_lane u_lane1 (
    .clk          (clk),
    .rst_n        (reset_to_lane1),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[0]),
    .scan_out     (lane_scan_out[1]),
    .desc_valid   (lane_desc_valid[1]),
    .desc_data    (lane_desc_data[1]),
    .desc_element (lane_desc_element[1]),
    .desc_ready   (lane_desc_ready[1]),
    .grad_valid   (lane_grad_valid[1]),
    .grad_data    (lane_grad_data[1]),
    .grad_last    (lane_grad_last[1]),
    .grad_ready   (lane_grad_ready[1]),
    .wt_wr_valid  (lane_wt_valid[1]),
    .wt_wr_addr   (lane_wt_addr[1]),
    .wt_wr_data   (lane_wt_data[1])
  );

  nnp_lane u_lane2 (
    .clk          (clk),
    .rst_n        (reset_to_lane2),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[1]),
    .scan_out     (lane_scan_out[2]),
    .desc_valid   (lane_desc_valid[2]),
    .desc_data    (lane_desc_data[2]),
    .desc_element (lane_desc_element[2]),
    .desc_ready   (lane_desc_ready[2]),
    .grad_valid   (lane_grad_valid[2]),
    .grad_data    (lane_grad_data[2]),
    .grad_last    (lane_grad_last[2]),
    .grad_ready   (lane_grad_ready[2]),
    .wt_wr_valid  (lane_wt_valid[2]),
    .wt_wr_addr   (lane_wt_addr[2]),
    .wt_wr_data   (lane_wt_data[2])
  );

  nnp_lane u_lane3 (
    .clk          (clk),
    .rst_n        (reset_to_lane3),
    .scan_en      (scan_en),
    .scan_in      (lane_scan_out[2]),
    .scan_out     (lane_scan_out[3]),
    .desc_valid   (lane_desc_valid[3]),
    .desc_data    (lane_desc_data[3]),
    .desc_element (lane_desc_element[3]),
    .desc_ready   (lane_desc_ready[3]),
    .grad_valid   (lane_grad_valid[3]),
    .grad_data    (lane_grad_data[3]),
    .grad_last    (lane_grad_last[3]),
    .grad_ready   (lane_grad_ready[3]),
    .wt_wr_valid  (lane_wt_valid[3]),
    .wt_wr_addr   (lane_wt_addr[3]),
    .wt_wr_data   (lane_wt_data[3])
  );

  assign scan_out = lane_scan_out[3];

endmodule
