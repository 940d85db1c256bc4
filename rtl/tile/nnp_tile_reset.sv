// Reset synchronizers, the AXI reset hold and the AXI port gates.
module nnp_tile_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic axi_clk_en,
  output logic core_rst_n,
  output logic axi_hold,        // reset of the axi_clk flops, active high
  output logic axi_valid_open,  // AXI valid outputs allowed
  output logic axi_ready_open   // AXI ready outputs allowed
);

  logic axi_sync_n;
  logic axi_edge_seen;          // one axi_clk edge counted since release
  logic open_next;
  logic ready_next;
  logic hold_next;
  logic edge_seen_next;

  // SYNCHRONIZERS
  nnp_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  nnp_sync u_axi_sync (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  // AXI RESET SEQUENCE
  // The ports close one cycle before the hold starts, so an access taken on
  // the last open edge still reaches the core before it stops listening.
  // The hold then lasts until the axi_clk flops have seen it on two edges
  // after release, which also covers a reset taken with axi_clk_en low.
  always_comb begin
    open_next      = axi_valid_open;
    hold_next      = axi_hold;
    edge_seen_next = axi_edge_seen;
    if (!axi_sync_n) begin
      open_next      = 1'b0;
      hold_next      = axi_hold | ~axi_valid_open;
      edge_seen_next = 1'b0;
    end else if (!axi_hold) begin
      if (!axi_valid_open) begin
        hold_next      = 1'b1;
        edge_seen_next = 1'b0;
      end
    end else if (axi_clk_en) begin
      if (axi_edge_seen) begin
        hold_next      = 1'b0;
        open_next      = 1'b1;
        edge_seen_next = 1'b0;
      end else begin
        edge_seen_next = 1'b1;
      end
    end
  end

  // The ready gate opens and closes only on clk edges that are also axi_clk
  // edges, so the AXI outputs that it drives can be timed over a whole axi_clk
  // cycle. A core reset therefore reaches the readies on the next axi_clk edge.
  // Only an AXI reset closes the gates on any edge, since the master is then in
  // reset too and the outputs must fall whatever axi_clk_en does.
  assign ready_next = axi_clk_en ? (open_next & core_rst_n) : (open_next & axi_ready_open);

  always_ff @(posedge clk) begin
    axi_valid_open <= open_next;
    axi_hold       <= hold_next;
    axi_edge_seen  <= edge_seen_next;
    axi_ready_open <= ready_next;
  end

  // CHECKS
  // The multicycle paths from the gates to the AXI outputs rest on these. Outside
  // an AXI reset the gates change only on axi_clk edges.
  // A random start state can hold the synchronized AXI reset low for up to two cycles,
  // which is not a full AXI reset sequence, so the checks arm only after an AXI reset
  // of eight cycles or more.
  logic [2:0] reset_low_cycles = '0;  // saturates at seven
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (axi_sync_n) begin
      reset_low_cycles <= '0;
    end else if (reset_low_cycles != 3'd7) begin
      reset_low_cycles <= reset_low_cycles + 3'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  property valid_opens_on_axi_edge;
    @(posedge clk) disable iff (!checks_armed) !axi_valid_open && open_next |-> axi_clk_en;
  endproperty
  assert property (valid_opens_on_axi_edge);

  property ready_opens_on_axi_edge;
    @(posedge clk) disable iff (!checks_armed) !axi_ready_open && ready_next |-> axi_clk_en;
  endproperty
  assert property (ready_opens_on_axi_edge);

  property ready_closes_on_axi_edge;
    @(posedge clk) disable iff (!checks_armed) axi_ready_open && !ready_next && axi_sync_n |-> axi_clk_en;
  endproperty
  assert property (ready_closes_on_axi_edge);

  property valid_closes_in_axi_reset;
    @(posedge clk) disable iff (!checks_armed) axi_valid_open && !open_next |-> !axi_sync_n;
  endproperty
  assert property (valid_closes_in_axi_reset);

endmodule
