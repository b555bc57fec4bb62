// ------------------------------------------------------------------
// mbm_top.sv : message buffer manager top level
// ------------------------------------------------------------------

module mbm_top
  import mbm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  input  logic [127:0]             link0_rx_flit,
  input  logic                     link0_rx_valid,
  input  logic                     link0_rx_ready,
  output logic [2:0]               link0_rx_credit,
  output logic [127:0]             link0_tx_flit,
  output logic                     link0_tx_valid,
  input  logic                     link0_tx_credit,

  input  logic [127:0]             link1_rx_flit,
  input  logic                     link1_rx_valid,
  input  logic                     link1_rx_ready,
  output logic [2:0]               link1_rx_credit,
  output logic [127:0]             link1_tx_flit,
  output logic                     link1_tx_valid,
  input  logic                     link1_tx_credit,

  input  logic [127:0]             link2_rx_flit,
  input  logic                     link2_rx_valid,
  input  logic                     link2_rx_ready,
  output logic [2:0]               link2_rx_credit,
  output logic [127:0]             link2_tx_flit,
  output logic                     link2_tx_valid,
  input  logic                     link2_tx_credit,

  input  logic [127:0]             link3_rx_flit,
  input  logic                     link3_rx_valid,
  input  logic                     link3_rx_ready,
  output logic [2:0]               link3_rx_credit,
  output logic [127:0]             link3_tx_flit,
  output logic                     link3_tx_valid,
  input  logic                     link3_tx_credit,

  input  logic [127:0]             link4_rx_flit,
  input  logic                     link4_rx_valid,
  input  logic                     link4_rx_ready,
  output logic [2:0]               link4_rx_credit,
  output logic [127:0]             link4_tx_flit,
  output logic                     link4_tx_valid,
  input  logic                     link4_tx_credit,

  input  logic [127:0]             link5_rx_flit,
  input  logic                     link5_rx_valid,
  input  logic                     link5_rx_ready,
  output logic [2:0]               link5_rx_credit,
  output logic [127:0]             link5_tx_flit,
  output logic                     link5_tx_valid,
  input  logic                     link5_tx_credit,

  input  logic [127:0]             link6_rx_flit,
  input  logic                     link6_rx_valid,
  input  logic                     link6_rx_ready,
  output logic [2:0]               link6_rx_credit,
  output logic [127:0]             link6_tx_flit,
  output logic                     link6_tx_valid,
  input  logic                     link6_tx_credit,

  input  logic [127:0]             link7_rx_flit,
  input  logic                     link7_rx_valid,
  input  logic                     link7_rx_ready,
  output logic [2:0]               link7_rx_credit,
  output logic [127:0]             link7_tx_flit,
  output logic                     link7_tx_valid,
  input  logic                     link7_tx_credit,
  output logic                     dispatch_req_valid,
  input  logic                     dispatch_req_ready,
  input  logic                     dispatch_req_block,
  output logic [127:0]             dispatch_req_flit,
  input  logic                     dispatch_slot_release,

  output logic                     dispatch_rsp_valid,
  input  logic                     dispatch_rsp_ready,
  output logic [127:0]             dispatch_rsp_flit,

  output logic [3:0]               axi_awid,
  output logic [31:0]              axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [127:0]             axi_wdata,
  output logic [15:0]              axi_wstrb,
  output logic                     axi_wlast,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  input  logic [3:0]               axi_bid,
  input  logic [1:0]               axi_bresp,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  output logic [3:0]               axi_arid,
  output logic [31:0]              axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  input  logic [3:0]               axi_rid,
  input  logic [127:0]             axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,

  input  logic [11:0]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr
);

  localparam int PORT_WIDTH = $clog2(PORTS);
  localparam int SIZE_WIDTH = $clog2(RING_MAX) + 1;

  // ================================================================
  // Resets
  // ================================================================

  logic                  core_reset_n;
  logic                  core_reset_released;
  logic                  core_reset_root;
  logic [PORTS-1:0]      port_rst;
  logic [COLUMNS-1:0]    column_rst;
  logic                  arbiter_rst;
  logic                  crossbar_rst;
  logic                  spill_rst;
  logic                  regs_rst;
  logic                  apb_reset_n;
  logic                  apb_rst;

  mbm_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n),
    .released  (core_reset_released)
  );

  // One stage at the root and one next to each unit and partition
  always_ff @(posedge clk) begin
    core_reset_root <= !core_reset_n;
  end

  always_ff @(posedge clk) begin
    port_rst     <= {PORTS{core_reset_root}};
    column_rst   <= {COLUMNS{core_reset_root}};
    arbiter_rst  <= core_reset_root;
    crossbar_rst <= core_reset_root;
    spill_rst    <= core_reset_root;
    regs_rst     <= core_reset_root;
  end

  // Output hold
  // The unit stages clear the output flops two edges after the root stage
  // rises, and rst_n may rise before then. The valid, ready and credit
  // outputs of the top and the partitions are therefore held low by rst_n
  // through a gate beside each load, by the synchronizer's second stage
  // from its asynchronous clear, and by the root stage until the edge
  // after the release. The second stage is taken without the test bypass,
  // so that rst_n reaches the outputs through the gates alone. Each
  // register changes while another input closes the gate, so the
  // constraints give its paths to the outputs two cycles. The root stage
  // rises while the second stage is low, and falls while the output flops
  // are cleared, as the assertions below check. The second stage releases
  // while the root stage is high, by construction.
  localparam int HELD_OUTPUTS = 7;

  logic                    reset_done;
  logic [PORTS-1:0]        port_enable;
  logic [HELD_OUTPUTS-1:0] output_enable;

  assign reset_done = core_reset_released && !core_reset_root;

  // A buffer of its own drives the gates, so that their long net leaves
  // the synchronizers' clear pins, whose net layout buffers more densely
  // against crosstalk, to a short net at the pin.
  logic rst_n_gates;

  BUFx4_ASAP7_75t_R u_rst_n_buffer (
    .A (rst_n),
    .Y (rst_n_gates)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_port_gate
    mbm_reset_gate u_gate (
      .rst_n      (rst_n_gates),
      .reset_done (reset_done),
      .enable     (port_enable[port])
    );
  end

  for (genvar output_index = 0; output_index < HELD_OUTPUTS; output_index++) begin : g_output_gate
    mbm_reset_gate u_gate (
      .rst_n      (rst_n_gates),
      .reset_done (reset_done),
      .enable     (output_enable[output_index])
    );
  end

  logic dispatch_req_valid_flop;
  logic dispatch_rsp_valid_flop;
  logic axi_awvalid_flop;
  logic axi_wvalid_flop;
  logic axi_bready_flop;
  logic axi_arvalid_flop;
  logic axi_rready_flop;

  assign dispatch_req_valid = dispatch_req_valid_flop && output_enable[0];
  assign dispatch_rsp_valid = dispatch_rsp_valid_flop && output_enable[1];
  assign axi_awvalid        = axi_awvalid_flop && output_enable[2];
  assign axi_wvalid         = axi_wvalid_flop && output_enable[3];
  assign axi_bready         = axi_bready_flop && output_enable[4];
  assign axi_arvalid        = axi_arvalid_flop && output_enable[5];
  assign axi_rready         = axi_rready_flop && output_enable[6];

  // Output hold checks
  // The root stage and the second stage are both high only after a cycle
  // with the root stage high, so every unit stage is then set, and the
  // root stage is low with a unit stage high only in the cycle after it
  // falls. The checks skip cycles with rst_n low, in which the gates are
  // closed anyway, and so also a random start before the reset has acted.
  always_ff @(posedge clk) begin
    if (!test_mode && rst_n && core_reset_root && core_reset_released)
      assert (&port_rst && &column_rst && arbiter_rst && crossbar_rst && spill_rst && regs_rst);
    if (!test_mode && rst_n && !core_reset_root && crossbar_rst && spill_rst)
      assert (!(dispatch_req_valid_flop || dispatch_rsp_valid_flop || axi_awvalid_flop ||
                axi_wvalid_flop || axi_bready_flop || axi_arvalid_flop || axi_rready_flop));
  end

  mbm_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n),
    .released  ()
  );

  always_ff @(posedge pclk) begin
    apb_rst <= !apb_reset_n;
  end

  // ================================================================
  // Partition signals
  // ================================================================

  logic [PORTS-1:0]                  head_req_valid;
  logic [PORTS-1:0]                  head_req_next_valid;
  logic [PORTS-1:0]                  head_req_epoch;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_req_flit;
  logic [PORTS-1:0]                  head_fwd_valid;
  logic [PORTS-1:0]                  head_fwd_next_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_fwd_flit;
  logic [PORTS-1:0]                  head_rsp_valid;
  logic [PORTS-1:0]                  head_rsp_next_valid;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]  head_rsp_flit;
  logic [PORTS-1:0]                  grant_req;
  logic [PORTS-1:0]                  grant_fwd;
  logic [PORTS-1:0]                  grant_rsp;
  logic [PORTS-1:0]                  outcome_valid;
  logic [PORTS-1:0]                  outcome_block;
  logic [PORTS-1:0]                  spill_valid;
  logic [PORTS-1:0]                  spill_grant;
  logic [PORTS-1:0]                  refill_valid;
  logic [PORTS-1:0]                  refill_credit;
  logic [PORTS-1:0]                  slot_grant;
  logic [PORTS-1:0]                  slot_used;
  logic [PORTS-1:0]                  slot_return;
  logic [PORTS-1:0][SIZE_WIDTH-1:0]  port_ring_size;
  logic [PORTS-1:0]                  status_flit_error;
  logic [PORTS-1:0]                  status_ring_busy;
  logic [PORTS-1:0][3:0]             port_spare_out;

  logic [COLUMNS-1:0][1:0]           column_refill_kind;
  logic [COLUMNS-1:0][FLIT_WIDTH-1:0] column_refill_flit;
  logic [COLUMNS-1:0]                column_spill_enable;
  logic [COLUMNS-1:0][3:0]           column_retry_limit;
  logic [COLUMNS-1:0][7:0]           column_backoff;

  logic [PORTS-1:0]                  spill_refill_valid;
  logic [1:0]                        spill_refill_kind;
  logic [FLIT_WIDTH-1:0]             spill_refill_flit;
  logic                              cfg_spill_enable;
  logic [3:0]                        cfg_retry_limit;
  logic [7:0]                        cfg_backoff;
  logic [PORTS-1:0][SIZE_WIDTH-1:0]  ring_size;
  logic [PORTS-1:0][AXI_ADDR_WIDTH-5:0] ring_base;
  logic [PORTS-1:0]                  ring_restart;

  // ================================================================
  // Partitions
  // ================================================================

  mbm_port u_port0 (
    .clk                 (clk),
    .rst                 (port_rst[0]),
    .rst_n               (port_enable[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .link_rx_flit        (link0_rx_flit),
    .link_rx_valid       (link0_rx_valid),
    .link_rx_ready       (link0_rx_ready),
    .link_rx_credit      (link0_rx_credit),
    .link_tx_flit        (link0_tx_flit),
    .link_tx_valid       (link0_tx_valid),
    .link_tx_credit      (link0_tx_credit),
    .head_req_valid      (head_req_valid[0]),
    .head_req_next_valid (head_req_next_valid[0]),
    .head_req_epoch      (head_req_epoch[0]),
    .head_req_flit       (head_req_flit[0]),
    .head_fwd_valid      (head_fwd_valid[0]),
    .head_fwd_next_valid (head_fwd_next_valid[0]),
    .head_fwd_flit       (head_fwd_flit[0]),
    .head_rsp_valid      (head_rsp_valid[0]),
    .head_rsp_next_valid (head_rsp_next_valid[0]),
    .head_rsp_flit       (head_rsp_flit[0]),
    .grant_req           (grant_req[0]),
    .grant_fwd           (grant_fwd[0]),
    .grant_rsp           (grant_rsp[0]),
    .outcome_valid       (outcome_valid[0]),
    .outcome_block       (outcome_block[0]),
    .spill_valid         (spill_valid[0]),
    .spill_grant         (spill_grant[0]),
    .refill_valid        (refill_valid[0]),
    .refill_kind         (column_refill_kind[0]),
    .refill_flit         (column_refill_flit[0]),
    .refill_credit       (refill_credit[0]),
    .slot_grant          (slot_grant[0]),
    .slot_used           (slot_used[0]),
    .slot_return         (slot_return[0]),
    .cfg_spill_enable    (column_spill_enable[0]),
    .cfg_retry_limit     (column_retry_limit[0]),
    .cfg_backoff         (column_backoff[0]),
    .cfg_ring_size       (port_ring_size[0]),
    .status_flit_error   (status_flit_error[0]),
    .status_ring_busy    (status_ring_busy[0]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[0])
  );

  mbm_port u_port1 (
    .clk                 (clk),
    .rst                 (port_rst[1]),
    .rst_n               (port_enable[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .link_rx_flit        (link1_rx_flit),
    .link_rx_valid       (link1_rx_valid),
    .link_rx_ready       (link1_rx_ready),
    .link_rx_credit      (link1_rx_credit),
    .link_tx_flit        (link1_tx_flit),
    .link_tx_valid       (link1_tx_valid),
    .link_tx_credit      (link1_tx_credit),
    .head_req_valid      (head_req_valid[1]),
    .head_req_next_valid (head_req_next_valid[1]),
    .head_req_epoch      (head_req_epoch[1]),
    .head_req_flit       (head_req_flit[1]),
    .head_fwd_valid      (head_fwd_valid[1]),
    .head_fwd_next_valid (head_fwd_next_valid[1]),
    .head_fwd_flit       (head_fwd_flit[1]),
    .head_rsp_valid      (head_rsp_valid[1]),
    .head_rsp_next_valid (head_rsp_next_valid[1]),
    .head_rsp_flit       (head_rsp_flit[1]),
    .grant_req           (grant_req[1]),
    .grant_fwd           (grant_fwd[1]),
    .grant_rsp           (grant_rsp[1]),
    .outcome_valid       (outcome_valid[1]),
    .outcome_block       (outcome_block[1]),
    .spill_valid         (spill_valid[1]),
    .spill_grant         (spill_grant[1]),
    .refill_valid        (refill_valid[1]),
    .refill_kind         (column_refill_kind[1]),
    .refill_flit         (column_refill_flit[1]),
    .refill_credit       (refill_credit[1]),
    .slot_grant          (slot_grant[1]),
    .slot_used           (slot_used[1]),
    .slot_return         (slot_return[1]),
    .cfg_spill_enable    (column_spill_enable[1]),
    .cfg_retry_limit     (column_retry_limit[1]),
    .cfg_backoff         (column_backoff[1]),
    .cfg_ring_size       (port_ring_size[1]),
    .status_flit_error   (status_flit_error[1]),
    .status_ring_busy    (status_ring_busy[1]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[1])
  );

  mbm_port u_port2 (
    .clk                 (clk),
    .rst                 (port_rst[2]),
    .rst_n               (port_enable[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .link_rx_flit        (link2_rx_flit),
    .link_rx_valid       (link2_rx_valid),
    .link_rx_ready       (link2_rx_ready),
    .link_rx_credit      (link2_rx_credit),
    .link_tx_flit        (link2_tx_flit),
    .link_tx_valid       (link2_tx_valid),
    .link_tx_credit      (link2_tx_credit),
    .head_req_valid      (head_req_valid[2]),
    .head_req_next_valid (head_req_next_valid[2]),
    .head_req_epoch      (head_req_epoch[2]),
    .head_req_flit       (head_req_flit[2]),
    .head_fwd_valid      (head_fwd_valid[2]),
    .head_fwd_next_valid (head_fwd_next_valid[2]),
    .head_fwd_flit       (head_fwd_flit[2]),
    .head_rsp_valid      (head_rsp_valid[2]),
    .head_rsp_next_valid (head_rsp_next_valid[2]),
    .head_rsp_flit       (head_rsp_flit[2]),
    .grant_req           (grant_req[2]),
    .grant_fwd           (grant_fwd[2]),
    .grant_rsp           (grant_rsp[2]),
    .outcome_valid       (outcome_valid[2]),
    .outcome_block       (outcome_block[2]),
    .spill_valid         (spill_valid[2]),
    .spill_grant         (spill_grant[2]),
    .refill_valid        (refill_valid[2]),
    .refill_kind         (column_refill_kind[2]),
    .refill_flit         (column_refill_flit[2]),
    .refill_credit       (refill_credit[2]),
    .slot_grant          (slot_grant[2]),
    .slot_used           (slot_used[2]),
    .slot_return         (slot_return[2]),
    .cfg_spill_enable    (column_spill_enable[2]),
    .cfg_retry_limit     (column_retry_limit[2]),
    .cfg_backoff         (column_backoff[2]),
    .cfg_ring_size       (port_ring_size[2]),
    .status_flit_error   (status_flit_error[2]),
    .status_ring_busy    (status_ring_busy[2]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[2])
  );

  mbm_port u_port3 (
    .clk                 (clk),
    .rst                 (port_rst[3]),
    .rst_n               (port_enable[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .link_rx_flit        (link3_rx_flit),
    .link_rx_valid       (link3_rx_valid),
    .link_rx_ready       (link3_rx_ready),
    .link_rx_credit      (link3_rx_credit),
    .link_tx_flit        (link3_tx_flit),
    .link_tx_valid       (link3_tx_valid),
    .link_tx_credit      (link3_tx_credit),
    .head_req_valid      (head_req_valid[3]),
    .head_req_next_valid (head_req_next_valid[3]),
    .head_req_epoch      (head_req_epoch[3]),
    .head_req_flit       (head_req_flit[3]),
    .head_fwd_valid      (head_fwd_valid[3]),
    .head_fwd_next_valid (head_fwd_next_valid[3]),
    .head_fwd_flit       (head_fwd_flit[3]),
    .head_rsp_valid      (head_rsp_valid[3]),
    .head_rsp_next_valid (head_rsp_next_valid[3]),
    .head_rsp_flit       (head_rsp_flit[3]),
    .grant_req           (grant_req[3]),
    .grant_fwd           (grant_fwd[3]),
    .grant_rsp           (grant_rsp[3]),
    .outcome_valid       (outcome_valid[3]),
    .outcome_block       (outcome_block[3]),
    .spill_valid         (spill_valid[3]),
    .spill_grant         (spill_grant[3]),
    .refill_valid        (refill_valid[3]),
    .refill_kind         (column_refill_kind[3]),
    .refill_flit         (column_refill_flit[3]),
    .refill_credit       (refill_credit[3]),
    .slot_grant          (slot_grant[3]),
    .slot_used           (slot_used[3]),
    .slot_return         (slot_return[3]),
    .cfg_spill_enable    (column_spill_enable[3]),
    .cfg_retry_limit     (column_retry_limit[3]),
    .cfg_backoff         (column_backoff[3]),
    .cfg_ring_size       (port_ring_size[3]),
    .status_flit_error   (status_flit_error[3]),
    .status_ring_busy    (status_ring_busy[3]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[3])
  );

  mbm_port u_port4 (
    .clk                 (clk),
    .rst                 (port_rst[4]),
    .rst_n               (port_enable[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16]),
    .link_rx_flit        (link4_rx_flit),
    .link_rx_valid       (link4_rx_valid),
    .link_rx_ready       (link4_rx_ready),
    .link_rx_credit      (link4_rx_credit),
    .link_tx_flit        (link4_tx_flit),
    .link_tx_valid       (link4_tx_valid),
    .link_tx_credit      (link4_tx_credit),
    .head_req_valid      (head_req_valid[4]),
    .head_req_next_valid (head_req_next_valid[4]),
    .head_req_epoch      (head_req_epoch[4]),
    .head_req_flit       (head_req_flit[4]),
    .head_fwd_valid      (head_fwd_valid[4]),
    .head_fwd_next_valid (head_fwd_next_valid[4]),
    .head_fwd_flit       (head_fwd_flit[4]),
    .head_rsp_valid      (head_rsp_valid[4]),
    .head_rsp_next_valid (head_rsp_next_valid[4]),
    .head_rsp_flit       (head_rsp_flit[4]),
    .grant_req           (grant_req[4]),
    .grant_fwd           (grant_fwd[4]),
    .grant_rsp           (grant_rsp[4]),
    .outcome_valid       (outcome_valid[4]),
    .outcome_block       (outcome_block[4]),
    .spill_valid         (spill_valid[4]),
    .spill_grant         (spill_grant[4]),
    .refill_valid        (refill_valid[4]),
    .refill_kind         (column_refill_kind[0]),
    .refill_flit         (column_refill_flit[0]),
    .refill_credit       (refill_credit[4]),
    .slot_grant          (slot_grant[4]),
    .slot_used           (slot_used[4]),
    .slot_return         (slot_return[4]),
    .cfg_spill_enable    (column_spill_enable[0]),
    .cfg_retry_limit     (column_retry_limit[0]),
    .cfg_backoff         (column_backoff[0]),
    .cfg_ring_size       (port_ring_size[4]),
    .status_flit_error   (status_flit_error[4]),
    .status_ring_busy    (status_ring_busy[4]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[4])
  );

  mbm_port u_port5 (
    .clk                 (clk),
    .rst                 (port_rst[5]),
    .rst_n               (port_enable[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20]),
    .link_rx_flit        (link5_rx_flit),
    .link_rx_valid       (link5_rx_valid),
    .link_rx_ready       (link5_rx_ready),
    .link_rx_credit      (link5_rx_credit),
    .link_tx_flit        (link5_tx_flit),
    .link_tx_valid       (link5_tx_valid),
    .link_tx_credit      (link5_tx_credit),
    .head_req_valid      (head_req_valid[5]),
    .head_req_next_valid (head_req_next_valid[5]),
    .head_req_epoch      (head_req_epoch[5]),
    .head_req_flit       (head_req_flit[5]),
    .head_fwd_valid      (head_fwd_valid[5]),
    .head_fwd_next_valid (head_fwd_next_valid[5]),
    .head_fwd_flit       (head_fwd_flit[5]),
    .head_rsp_valid      (head_rsp_valid[5]),
    .head_rsp_next_valid (head_rsp_next_valid[5]),
    .head_rsp_flit       (head_rsp_flit[5]),
    .grant_req           (grant_req[5]),
    .grant_fwd           (grant_fwd[5]),
    .grant_rsp           (grant_rsp[5]),
    .outcome_valid       (outcome_valid[5]),
    .outcome_block       (outcome_block[5]),
    .spill_valid         (spill_valid[5]),
    .spill_grant         (spill_grant[5]),
    .refill_valid        (refill_valid[5]),
    .refill_kind         (column_refill_kind[1]),
    .refill_flit         (column_refill_flit[1]),
    .refill_credit       (refill_credit[5]),
    .slot_grant          (slot_grant[5]),
    .slot_used           (slot_used[5]),
    .slot_return         (slot_return[5]),
    .cfg_spill_enable    (column_spill_enable[1]),
    .cfg_retry_limit     (column_retry_limit[1]),
    .cfg_backoff         (column_backoff[1]),
    .cfg_ring_size       (port_ring_size[5]),
    .status_flit_error   (status_flit_error[5]),
    .status_ring_busy    (status_ring_busy[5]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[5])
  );

  mbm_port u_port6 (
    .clk                 (clk),
    .rst                 (port_rst[6]),
    .rst_n               (port_enable[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24]),
    .link_rx_flit        (link6_rx_flit),
    .link_rx_valid       (link6_rx_valid),
    .link_rx_ready       (link6_rx_ready),
    .link_rx_credit      (link6_rx_credit),
    .link_tx_flit        (link6_tx_flit),
    .link_tx_valid       (link6_tx_valid),
    .link_tx_credit      (link6_tx_credit),
    .head_req_valid      (head_req_valid[6]),
    .head_req_next_valid (head_req_next_valid[6]),
    .head_req_epoch      (head_req_epoch[6]),
    .head_req_flit       (head_req_flit[6]),
    .head_fwd_valid      (head_fwd_valid[6]),
    .head_fwd_next_valid (head_fwd_next_valid[6]),
    .head_fwd_flit       (head_fwd_flit[6]),
    .head_rsp_valid      (head_rsp_valid[6]),
    .head_rsp_next_valid (head_rsp_next_valid[6]),
    .head_rsp_flit       (head_rsp_flit[6]),
    .grant_req           (grant_req[6]),
    .grant_fwd           (grant_fwd[6]),
    .grant_rsp           (grant_rsp[6]),
    .outcome_valid       (outcome_valid[6]),
    .outcome_block       (outcome_block[6]),
    .spill_valid         (spill_valid[6]),
    .spill_grant         (spill_grant[6]),
    .refill_valid        (refill_valid[6]),
    .refill_kind         (column_refill_kind[2]),
    .refill_flit         (column_refill_flit[2]),
    .refill_credit       (refill_credit[6]),
    .slot_grant          (slot_grant[6]),
    .slot_used           (slot_used[6]),
    .slot_return         (slot_return[6]),
    .cfg_spill_enable    (column_spill_enable[2]),
    .cfg_retry_limit     (column_retry_limit[2]),
    .cfg_backoff         (column_backoff[2]),
    .cfg_ring_size       (port_ring_size[6]),
    .status_flit_error   (status_flit_error[6]),
    .status_ring_busy    (status_ring_busy[6]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[6])
  );

  mbm_port u_port7 (
    .clk                 (clk),
    .rst                 (port_rst[7]),
    .rst_n               (port_enable[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28]),
    .link_rx_flit        (link7_rx_flit),
    .link_rx_valid       (link7_rx_valid),
    .link_rx_ready       (link7_rx_ready),
    .link_rx_credit      (link7_rx_credit),
    .link_tx_flit        (link7_tx_flit),
    .link_tx_valid       (link7_tx_valid),
    .link_tx_credit      (link7_tx_credit),
    .head_req_valid      (head_req_valid[7]),
    .head_req_next_valid (head_req_next_valid[7]),
    .head_req_epoch      (head_req_epoch[7]),
    .head_req_flit       (head_req_flit[7]),
    .head_fwd_valid      (head_fwd_valid[7]),
    .head_fwd_next_valid (head_fwd_next_valid[7]),
    .head_fwd_flit       (head_fwd_flit[7]),
    .head_rsp_valid      (head_rsp_valid[7]),
    .head_rsp_next_valid (head_rsp_next_valid[7]),
    .head_rsp_flit       (head_rsp_flit[7]),
    .grant_req           (grant_req[7]),
    .grant_fwd           (grant_fwd[7]),
    .grant_rsp           (grant_rsp[7]),
    .outcome_valid       (outcome_valid[7]),
    .outcome_block       (outcome_block[7]),
    .spill_valid         (spill_valid[7]),
    .spill_grant         (spill_grant[7]),
    .refill_valid        (refill_valid[7]),
    .refill_kind         (column_refill_kind[3]),
    .refill_flit         (column_refill_flit[3]),
    .refill_credit       (refill_credit[7]),
    .slot_grant          (slot_grant[7]),
    .slot_used           (slot_used[7]),
    .slot_return         (slot_return[7]),
    .cfg_spill_enable    (column_spill_enable[3]),
    .cfg_retry_limit     (column_retry_limit[3]),
    .cfg_backoff         (column_backoff[3]),
    .cfg_ring_size       (port_ring_size[7]),
    .status_flit_error   (status_flit_error[7]),
    .status_ring_busy    (status_ring_busy[7]),
    .spare_in            (4'b0000),
    .spare_out           (port_spare_out[7])
  );
  // Top chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:PORTS*PORT_SCAN_CHAINS] = '0;

  // ================================================================
  // Column copies
  // ================================================================

  // The refill bus and the configuration are registered once more beside
  // each column (ports c and c + 4), so no partition input comes from a
  // flop at the far end of the spine. Refill beats are only delayed, the
  // spill engine counts the credits, and a new spill enable reaches the
  // ports a cycle later.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    localparam int NORTH = c;
    localparam int SOUTH = c + COLUMNS;

    logic refill_clk;

    mbm_clock_gate u_refill_gate (
      .clk       (clk),
      .enable    (spill_refill_valid[NORTH] | spill_refill_valid[SOUTH]),
      .scan_en   (scan_en),
      .gated_clk (refill_clk)
    );

    always_ff @(posedge refill_clk) begin
      column_refill_kind[c] <= spill_refill_kind;
      column_refill_flit[c] <= spill_refill_flit;
    end

    always_ff @(posedge clk) begin
      if (column_rst[c]) begin
        refill_valid[NORTH] <= 1'b0;
        refill_valid[SOUTH] <= 1'b0;
      end else begin
        refill_valid[NORTH] <= spill_refill_valid[NORTH];
        refill_valid[SOUTH] <= spill_refill_valid[SOUTH];
      end
    end

    always_ff @(posedge clk) begin
      column_spill_enable[c]  <= cfg_spill_enable;
      column_retry_limit[c]   <= cfg_retry_limit;
      column_backoff[c]       <= cfg_backoff;
      port_ring_size[NORTH]   <= ring_size[NORTH];
      port_ring_size[SOUTH]   <= ring_size[SOUTH];
    end
  end

  // ================================================================
  // Arbiter
  // ================================================================

  logic [PORTS-1:0]      epoch;
  logic [PORTS-1:0]      slice_grant_req;
  logic [PORTS-1:0]      slice_grant_fwd;
  logic [PORTS-1:0]      slice_grant_rsp;
  logic [PORTS-1:0]      slice_spill_grant;
  logic [1:0]            req_credit_return;
  logic                  rsp_credit_return;
  logic                  spill_room;
  logic                  spill_take;
  logic                  slot_release;
  logic [7:0]            pool_count;
  logic                  reply_no_slot;
  logic                  release_no_slot;

  mbm_arbiter u_arbiter (
    .clk                 (clk),
    .rst                 (arbiter_rst),
    .head_req_valid      (head_req_valid),
    .head_req_next_valid (head_req_next_valid),
    .head_req_epoch      (head_req_epoch),
    .head_fwd_valid      (head_fwd_valid),
    .head_fwd_next_valid (head_fwd_next_valid),
    .head_rsp_valid      (head_rsp_valid),
    .head_rsp_next_valid (head_rsp_next_valid),
    .spill_valid         (spill_valid),
    .refill_valid        (refill_valid),
    .outcome_valid       (outcome_valid),
    .epoch               (epoch),
    .req_credit_return   (req_credit_return),
    .rsp_credit_return   (rsp_credit_return),
    .spill_room          (spill_room),
    .spill_take          (spill_take),
    .grant_req           (grant_req),
    .grant_fwd           (grant_fwd),
    .grant_rsp           (grant_rsp),
    .spill_grant         (spill_grant),
    .slice_grant_req     (slice_grant_req),
    .slice_grant_fwd     (slice_grant_fwd),
    .slice_grant_rsp     (slice_grant_rsp),
    .slice_spill_grant   (slice_spill_grant),
    .slot_used           (slot_used),
    .slot_return         (slot_return),
    .slot_release        (slot_release),
    .slot_grant          (slot_grant),
    .pool_count          (pool_count),
    .reply_no_slot       (reply_no_slot),
    .release_no_slot     (release_no_slot)
  );

  // ================================================================
  // Crossbar
  // ================================================================

  logic                    forward_blocked;
  logic                    spill_in_valid;
  logic [PORT_WIDTH-1:0]   spill_in_port;
  logic [FLIT_WIDTH-1:0]   spill_in_flit;

  mbm_crossbar u_crossbar (
    .clk                   (clk),
    .rst                   (crossbar_rst),
    .scan_en               (scan_en),
    .head_req_flit         (head_req_flit),
    .head_req_epoch        (head_req_epoch),
    .head_fwd_flit         (head_fwd_flit),
    .head_rsp_flit         (head_rsp_flit),
    .grant_req             (slice_grant_req),
    .grant_fwd             (slice_grant_fwd),
    .grant_rsp             (slice_grant_rsp),
    .spill_grant           (slice_spill_grant),
    .dispatch_req_valid    (dispatch_req_valid_flop),
    .dispatch_req_ready    (dispatch_req_ready),
    .dispatch_req_block    (dispatch_req_block),
    .dispatch_req_flit     (dispatch_req_flit),
    .dispatch_slot_release (dispatch_slot_release),
    .dispatch_rsp_valid    (dispatch_rsp_valid_flop),
    .dispatch_rsp_ready    (dispatch_rsp_ready),
    .dispatch_rsp_flit     (dispatch_rsp_flit),
    .outcome_valid         (outcome_valid),
    .outcome_block         (outcome_block),
    .epoch                 (epoch),
    .req_credit_return     (req_credit_return),
    .rsp_credit_return     (rsp_credit_return),
    .slot_release          (slot_release),
    .forward_blocked       (forward_blocked),
    .spill_in_valid        (spill_in_valid),
    .spill_in_port         (spill_in_port),
    .spill_in_flit         (spill_in_flit)
  );

  // ================================================================
  // Spill engine
  // ================================================================

  logic spill_write_error;
  logic spill_read_error;
  logic axi_protocol_error;

  mbm_spill u_spill (
    .clk                (clk),
    .rst                (spill_rst),
    .scan_en            (scan_en),
    .spill_in_valid     (spill_in_valid),
    .spill_in_port      (spill_in_port),
    .spill_in_flit      (spill_in_flit),
    .spill_take         (spill_take),
    .spill_room         (spill_room),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_restart       (ring_restart),
    .refill_valid       (spill_refill_valid),
    .refill_kind        (spill_refill_kind),
    .refill_flit        (spill_refill_flit),
    .refill_credit      (refill_credit),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid_flop),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wvalid         (axi_wvalid_flop),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready_flop),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid_flop),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready_flop),
    .spill_write_error  (spill_write_error),
    .spill_read_error   (spill_read_error),
    .axi_protocol_error (axi_protocol_error)
  );

  // Single-beat INCR transfers of 16 bytes with ID 0
  assign axi_awid    = '0;
  assign axi_awlen   = '0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_wstrb   = '1;
  assign axi_wlast   = 1'b1;
  assign axi_arid    = '0;
  assign axi_arlen   = '0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;

  // ================================================================
  // Registers
  // ================================================================

  // The credit drops cross the spine unregistered, so that STATUS bits
  // 2 and 7 load on the same edge for one drop.
  logic [PORTS-1:0] credit_drop;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      credit_drop[p] = port_spare_out[p][0];
    end
  end

  mbm_apb_regs u_apb_regs (
    .clk                (clk),
    .rst                (regs_rst),
    .scan_en            (scan_en),
    .pclk               (pclk),
    .prst               (apb_rst),
    .apb_reset_level    (!apb_reset_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cfg_spill_enable   (cfg_spill_enable),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_backoff        (cfg_backoff),
    .ring_base          (ring_base),
    .ring_size          (ring_size),
    .ring_restart       (ring_restart),
    .pool_count         (pool_count),
    .ring_busy          (status_ring_busy),
    .flit_error         (status_flit_error),
    .credit_drop        (credit_drop),
    .reply_no_slot      (reply_no_slot),
    .release_no_slot    (release_no_slot),
    .spill_write_error  (spill_write_error),
    .spill_read_error   (spill_read_error),
    .forward_blocked    (forward_blocked),
    .axi_protocol_error (axi_protocol_error)
  );

endmodule
