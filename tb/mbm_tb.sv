// ------------------------------------------------------------------
// mbm_tb.sv : self-checking top-level testbench of mbm_top
// ------------------------------------------------------------------

module mbm_tb;

  import mbm_pkg::*;
  import mbm_ref_pkg::*;
  import mbm_bench_pkg::*;

  // ------------------------------------------------------------------
  // Registers and limits
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_CTRL      = 12'h000;
  localparam logic [11:0] REG_RETRY     = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_POOL      = 12'h00C;
  localparam logic [11:0] REG_RING_BUSY = 12'h010;

  localparam int STATUS_REPLY_NO_SLOT     = 0;
  localparam int STATUS_RELEASE_NO_SLOT   = 1;
  localparam int STATUS_FLIT_ERROR        = 2;
  localparam int STATUS_SPILL_WRITE_ERROR = 3;
  localparam int STATUS_SPILL_READ_ERROR  = 4;
  localparam int STATUS_FORWARD_BLOCKED   = 5;

  localparam real DISPATCH_RATE_MIN  = 1.99;
  localparam int  LATENCY_LIMIT      = 6;
  localparam int  SLOT_RETURN_LIMIT  = 6;
  localparam int  GRANT_TO_DISPATCH  = 2;
  localparam int  RESET_SETTLE       = 10;
  localparam int  WATCHDOG_CYCLES    = 150000;

  function automatic logic [11:0] reg_ring_base(int port);
    return 12'h100 + 12'(8 * port);
  endfunction

  function automatic logic [11:0] reg_ring_size(int port);
    return 12'h104 + 12'(8 * port);
  endfunction

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  string  test;
  int     seed;

  mbm_random rng;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  // The APB clock starts on an odd offset so that its edges drift against clk
  initial begin
    pclk = 1'b0;
    #3.7ns;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Design connections
  // ------------------------------------------------------------------

  logic [127:0] link_rx_flit   [PORTS];
  logic         link_rx_valid  [PORTS];
  logic         link_rx_ready  [PORTS];
  logic [2:0]   link_rx_credit [PORTS];
  logic [127:0] link_tx_flit   [PORTS];
  logic         link_tx_valid  [PORTS];
  logic         link_tx_credit [PORTS];

  logic         dispatch_req_valid;
  logic         dispatch_req_ready;
  logic         dispatch_req_block;
  logic [127:0] dispatch_req_flit;
  logic         dispatch_slot_release;
  logic         dispatch_rsp_valid;
  logic         dispatch_rsp_ready;
  logic [127:0] dispatch_rsp_flit;

  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [mbm_pkg::SCAN_CHAINS-1:0] scan_out;

  mbm_top dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .pclk                  (pclk),
    .presetn               (presetn),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out),
    .link0_rx_flit         (link_rx_flit[0]),
    .link0_rx_valid        (link_rx_valid[0]),
    .link0_rx_ready        (link_rx_ready[0]),
    .link0_rx_credit       (link_rx_credit[0]),
    .link0_tx_flit         (link_tx_flit[0]),
    .link0_tx_valid        (link_tx_valid[0]),
    .link0_tx_credit       (link_tx_credit[0]),
    .link1_rx_flit         (link_rx_flit[1]),
    .link1_rx_valid        (link_rx_valid[1]),
    .link1_rx_ready        (link_rx_ready[1]),
    .link1_rx_credit       (link_rx_credit[1]),
    .link1_tx_flit         (link_tx_flit[1]),
    .link1_tx_valid        (link_tx_valid[1]),
    .link1_tx_credit       (link_tx_credit[1]),
    .link2_rx_flit         (link_rx_flit[2]),
    .link2_rx_valid        (link_rx_valid[2]),
    .link2_rx_ready        (link_rx_ready[2]),
    .link2_rx_credit       (link_rx_credit[2]),
    .link2_tx_flit         (link_tx_flit[2]),
    .link2_tx_valid        (link_tx_valid[2]),
    .link2_tx_credit       (link_tx_credit[2]),
    .link3_rx_flit         (link_rx_flit[3]),
    .link3_rx_valid        (link_rx_valid[3]),
    .link3_rx_ready        (link_rx_ready[3]),
    .link3_rx_credit       (link_rx_credit[3]),
    .link3_tx_flit         (link_tx_flit[3]),
    .link3_tx_valid        (link_tx_valid[3]),
    .link3_tx_credit       (link_tx_credit[3]),
    .link4_rx_flit         (link_rx_flit[4]),
    .link4_rx_valid        (link_rx_valid[4]),
    .link4_rx_ready        (link_rx_ready[4]),
    .link4_rx_credit       (link_rx_credit[4]),
    .link4_tx_flit         (link_tx_flit[4]),
    .link4_tx_valid        (link_tx_valid[4]),
    .link4_tx_credit       (link_tx_credit[4]),
    .link5_rx_flit         (link_rx_flit[5]),
    .link5_rx_valid        (link_rx_valid[5]),
    .link5_rx_ready        (link_rx_ready[5]),
    .link5_rx_credit       (link_rx_credit[5]),
    .link5_tx_flit         (link_tx_flit[5]),
    .link5_tx_valid        (link_tx_valid[5]),
    .link5_tx_credit       (link_tx_credit[5]),
    .link6_rx_flit         (link_rx_flit[6]),
    .link6_rx_valid        (link_rx_valid[6]),
    .link6_rx_ready        (link_rx_ready[6]),
    .link6_rx_credit       (link_rx_credit[6]),
    .link6_tx_flit         (link_tx_flit[6]),
    .link6_tx_valid        (link_tx_valid[6]),
    .link6_tx_credit       (link_tx_credit[6]),
    .link7_rx_flit         (link_rx_flit[7]),
    .link7_rx_valid        (link_rx_valid[7]),
    .link7_rx_ready        (link_rx_ready[7]),
    .link7_rx_credit       (link_rx_credit[7]),
    .link7_tx_flit         (link_tx_flit[7]),
    .link7_tx_valid        (link_tx_valid[7]),
    .link7_tx_credit       (link_tx_credit[7]),
    .dispatch_req_valid    (dispatch_req_valid),
    .dispatch_req_ready    (dispatch_req_ready),
    .dispatch_req_block    (dispatch_req_block),
    .dispatch_req_flit     (dispatch_req_flit),
    .dispatch_slot_release (dispatch_slot_release),
    .dispatch_rsp_valid    (dispatch_rsp_valid),
    .dispatch_rsp_ready    (dispatch_rsp_ready),
    .dispatch_rsp_flit     (dispatch_rsp_flit),
    .axi_awid              (axi_awid),
    .axi_awaddr            (axi_awaddr),
    .axi_awlen             (axi_awlen),
    .axi_awsize            (axi_awsize),
    .axi_awburst           (axi_awburst),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wdata             (axi_wdata),
    .axi_wstrb             (axi_wstrb),
    .axi_wlast             (axi_wlast),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_bid               (axi_bid),
    .axi_bresp             (axi_bresp),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_arid              (axi_arid),
    .axi_araddr            (axi_araddr),
    .axi_arlen             (axi_arlen),
    .axi_arsize            (axi_arsize),
    .axi_arburst           (axi_arburst),
    .axi_arvalid           (axi_arvalid),
    .axi_arready           (axi_arready),
    .axi_rid               (axi_rid),
    .axi_rdata             (axi_rdata),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .axi_rvalid            (axi_rvalid),
    .axi_rready            (axi_rready),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Models around the design
  // ------------------------------------------------------------------

  for (genvar p = 0; p < PORTS; p++) begin : gen_link
    mbm_link_partner #(
      .PORT (p)
    ) u_partner (
      .clk       (clk),
      .rst_n     (rst_n),
      .cycle     (cycle),
      .rx_flit   (link_rx_flit[p]),
      .rx_valid  (link_rx_valid[p]),
      .rx_ready  (link_rx_ready[p]),
      .rx_credit (link_rx_credit[p]),
      .tx_flit   (link_tx_flit[p]),
      .tx_valid  (link_tx_valid[p]),
      .tx_credit (link_tx_credit[p])
    );
  end

  mbm_engine_model u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .req_valid    (dispatch_req_valid),
    .req_ready    (dispatch_req_ready),
    .req_block    (dispatch_req_block),
    .req_flit     (dispatch_req_flit),
    .slot_release (dispatch_slot_release),
    .rsp_valid    (dispatch_rsp_valid),
    .rsp_ready    (dispatch_rsp_ready),
    .rsp_flit     (dispatch_rsp_flit)
  );

  mbm_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .cycle   (cycle),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  mbm_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ------------------------------------------------------------------
  // Checks every cycle
  // ------------------------------------------------------------------

  int reset_cycles;

  initial begin
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    if (bench != null && bench.armed && !bench.in_reset && rst_n)
      model.check_cycle(cycle);
  end

  // Outputs at rest once the reset has reached every register
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > RESET_SETTLE && model != null) begin
        if (dispatch_req_valid !== 1'b0 || dispatch_rsp_valid !== 1'b0)
          model.error($sformatf("cycle %0d: dispatch valid during reset", cycle));
        if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0
            || axi_bready !== 1'b0 || axi_rready !== 1'b0)
          model.error($sformatf("cycle %0d: AXI valid or ready during reset", cycle));
        for (int p = 0; p < PORTS; p++) begin
          if (link_tx_valid[p] !== 1'b0 || link_rx_credit[p] !== 3'b000)
            model.error($sformatf("cycle %0d: port %0d egress valid or credit during reset", cycle, p));
        end
      end
    end else begin
      reset_cycles = 0;
    end
  end

  // ------------------------------------------------------------------
  // Output digest
  // ------------------------------------------------------------------

  // Transfers are taken from the pins alone, so that a run on RTL and on a
  // netlist of one seed must print the same digest. Nothing is taken while
  // rst_n is low, because a netlist starts from a random state.
  mbm_digest dispatch_digest;
  mbm_digest nak_digest;
  mbm_digest axi_digest;

  initial begin
    dispatch_digest = new();
    nak_digest      = new();
    axi_digest      = new();
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      // Dispatch, refusals included
      if (dispatch_req_valid === 1'b1 && (dispatch_req_ready === 1'b1 || dispatch_req_block === 1'b1))
        dispatch_digest.fold(8'h00, cycle, {31'h0, dispatch_req_block}, dispatch_req_flit);
      if (dispatch_rsp_valid === 1'b1 && dispatch_rsp_ready === 1'b1)
        dispatch_digest.fold(8'h01, cycle, 32'h0, dispatch_rsp_flit);

      // NAKs
      for (int p = 0; p < PORTS; p++) begin
        if (link_tx_valid[p] === 1'b1)
          nak_digest.fold(8'(p), cycle, 32'h0, link_tx_flit[p]);
      end

      // AXI4 requests
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        axi_digest.fold(8'h00, cycle, {axi_awid, axi_awlen, axi_awsize, axi_awburst}, 128'(axi_awaddr));
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        axi_digest.fold(8'h01, cycle, {axi_wstrb, 15'h0, axi_wlast}, axi_wdata);
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        axi_digest.fold(8'h02, cycle, {axi_arid, axi_arlen, axi_arsize, axi_arburst}, 128'(axi_araddr));
    end
  end

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  // Accesses end on a pclk edge, which can fall on a clk edge. The caller
  // resumes at the next falling edge of clk, so that the models never see
  // a setting change in the same time step as their own clock edge.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    u_apb.access(1'b0, address, 32'h0, data, error, done);
    @(negedge clk);
    if (!done)
      model.error($sformatf("APB read of %h never completed", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    bit          done;
    u_apb.access(1'b1, address, data, unused, error, done);
    @(negedge clk);
    if (!done)
      model.error($sformatf("APB write of %h never completed", address));
    else if (error != expect_error)
      model.error($sformatf("APB write of %h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 0);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error != expect_error)
      model.error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expect_error));
    else if (!expect_error && (data & mask) !== (expected & mask))
      model.error($sformatf("APB read of %h: %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic set_retry(int limit, int backoff);
    apb_write(REG_RETRY, {16'h0, 8'(backoff), 4'h0, 4'(limit)});
    model.retry_limit = limit;
    model.backoff     = backoff;
  endtask

  task automatic set_spill(bit enable);
    apb_write(REG_CTRL, {31'h0, enable});
    model.spill_enable = enable;
  endtask

  task automatic set_ring(int port, int unsigned base, int size);
    apb_write(reg_ring_base(port), base);
    apb_write(reg_ring_size(port), size);
    model.ring_base[port]       = base;
    model.ring_size[port]       = size;
    model.ring_next_write[port] = -1;
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic power_on();
    rst_n          = 1'b0;
    presetn        = 1'b0;
    bench.in_reset = 1;
    wait_cycles(20);
    #0.2ns;
    presetn        = 1'b1;
    rst_n          = 1'b1;
    bench.in_reset = 0;
    bench.armed    = 1;
  endtask

  // Core reset in mid-traffic, with the link layer and memory port reset too
  task automatic core_reset(int low_cycles);
    #0.3ns;
    rst_n          = 1'b0;
    bench.in_reset = 1;
    model.clear_state();
    bench.clear_traffic();
    wait_cycles(low_cycles);
    #0.2ns;
    rst_n          = 1'b1;
    bench.in_reset = 0;
  endtask

  function automatic bit credits_full(int port);
    return model.credits[port][NET_REQ] == SLOT_QUOTA && model.credits[port][NET_FWD] == FWD_REGION
           && model.credits[port][NET_RSP] == RSP_REGION;
  endfunction

  task automatic wait_credits_full(int timeout);
    bit full;
    for (int i = 0; i < timeout; i++) begin
      @(posedge clk);
      full = 1;
      for (int p = 0; p < PORTS; p++)
        full &= credits_full(p);
      if (full)
        return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!credits_full(p))
        model.error($sformatf("cycle %0d: port %0d link partner holds %0d/%0d/%0d credits, expected %0d/%0d/%0d",
                              cycle, p, model.credits[p][NET_REQ], model.credits[p][NET_FWD],
                              model.credits[p][NET_RSP], SLOT_QUOTA, FWD_REGION, RSP_REGION));
    end
  endtask

  function automatic bit drained();
    return bench.pending_total() == 0 && model.open_count == 0 && bench.held_requests.size() == 0
           && model.rings_in_use() == 0;
  endfunction

  task automatic drain(int timeout);
    int quiet;
    quiet = 0;
    for (int i = 0; i < timeout && quiet < 60; i++) begin
      @(posedge clk);
      quiet = drained() ? quiet + 1 : 0;
    end
    if (quiet < 60)
      model.error($sformatf("cycle %0d: traffic not drained: %0d queued, %0d open, %0d held, %0d ring entries",
                            cycle, bench.pending_total(), model.open_count, bench.held_requests.size(),
                            model.rings_in_use()));
  endtask

  // Idle: every credit back at the link partners, every slot back in the pool
  task automatic check_idle(logic [31:0] status_expected, logic [31:0] status_mask = 32'h7F);
    wait_credits_full(800);
    if (model.slots_in_use != 0)
      model.error($sformatf("cycle %0d: %0d reply slots still in use at idle", cycle, model.slots_in_use));
    apb_check(REG_POOL, 32'h0, 32'hFF);
    apb_check(REG_RING_BUSY, 32'h0, 32'hFF);
    apb_check(REG_STATUS, status_expected, status_mask);
  endtask

  task automatic finish_run();
    model.final_check();
    if (u_apb.timeouts != 0)
      model.error($sformatf("%0d APB transfers timed out", u_apb.timeouts));
    $display("BENCH end of run %s, %0d cycles, %0d errors", test, cycle, model.errors);
    $display("DIGEST dispatch %s nak %s axi %s", dispatch_digest.text(), nak_digest.text(),
             axi_digest.text());
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    model.error($sformatf("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES));
    finish_run();
  end

  // ------------------------------------------------------------------
  // Helpers for the runs
  // ------------------------------------------------------------------

  function automatic void stream(int port, int net, int count, int percent);
    bench.generate_left[port][net]    = count;
    bench.generate_percent[port][net] = percent;
  endfunction

  function automatic int accepted_total();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += bench.accepted_requests[p];
    return total;
  endfunction

  task automatic wait_held(int count, int timeout);
    for (int i = 0; i < timeout && bench.held_requests.size() < count; i++)
      @(posedge clk);
    if (bench.held_requests.size() < count)
      model.error($sformatf("cycle %0d: %0d requests accepted and held, expected %0d", cycle,
                            bench.held_requests.size(), count));
  endtask

  task automatic wait_presented(mbm_record record, int timeout);
    for (int i = 0; i < timeout && record.presented_cycle < 0; i++)
      @(posedge clk);
    if (record.presented_cycle < 0)
      model.error($sformatf("cycle %0d: port %0d flit never reached dispatch (%s)", cycle, record.port,
                            flit_text(record.flit)));
  endtask

  // Latest spilled request of the same port sent before this one
  function automatic mbm_record spilled_before(mbm_record record);
    mbm_record found;
    found = null;
    foreach (model.records[serial]) begin
      mbm_record candidate;
      candidate = model.records[serial];
      if (candidate.port == record.port && candidate.net == int'(NET_REQ) && candidate.spilled
          && candidate.sent_cycle >= 0 && candidate.sent_cycle < record.sent_cycle
          && (found == null || candidate.sent_cycle > found.sent_cycle))
        found = candidate;
    end
    return found;
  endfunction

  function automatic int latency_of(mbm_record record);
    return int'(record.presented_cycle - record.sent_cycle);
  endfunction

  function automatic int count_records(int port, int src, flit_state_t state);
    int count;
    count = 0;
    foreach (model.records[serial]) begin
      if (model.records[serial].port == port && model.records[serial].src == src
          && model.records[serial].net == int'(NET_REQ) && model.records[serial].state == state)
        count++;
    end
    return count;
  endfunction

  // Flits of one port and network created from serial `first` on
  function automatic void collect(int port, int net, int unsigned first, ref mbm_record found [$]);
    found.delete();
    foreach (model.records[serial]) begin
      if (model.records[serial].order >= first && model.records[serial].port == port
          && model.records[serial].net == net
          && model.records[serial].state != FLIT_BOGUS)
        found.push_back(model.records[serial]);
    end
  endfunction

  // One queue with a backlog in the store must leave at one flit per cycle
  task automatic check_store_stream(int port, int net, int count);
    mbm_record   flits [$];
    int unsigned first_order;
    longint      first;
    longint      last;
    int          lane;

    lane = bench.lane(port, net);
    first_order = model.created;
    if (net == int'(NET_RSP)) begin
      bench.hold_replies = 1;
      for (int q = 0; q < PORTS; q++)
        stream(q, NET_REQ, count / PORTS, 100);
      wait_held(count, 2000);
      bench.hold_replies      = 0;
      bench.rsp_ready_percent = 0;
      bench.reply_port        = port;
      first_order = model.created;
      bench.release_held(rng, count, 0, cycle);
    end else begin
      bench.req_ready_percent = 0;
      stream(port, net, count, 100);
    end

    // Backlog in place once the partner has sent it all
    for (int i = 0; i < 3000 && (bench.pending[lane].size() != 0 || bench.generate_left[port][net] != 0
                                 || bench.reply_jobs.size() != 0); i++)
      @(posedge clk);
    wait_cycles(40);
    bench.req_ready_percent = 100;
    bench.rsp_ready_percent = 100;
    drain(3000);
    bench.reply_port = -1;

    collect(port, net, first_order, flits);
    if (flits.size() != count) begin
      model.error($sformatf("port %0d network %0d: %0d flits in the backlog, expected %0d", port, net,
                            flits.size(), count));
      return;
    end
    first = flits[0].dispatched_cycle;
    last  = flits[0].dispatched_cycle;
    foreach (flits[i]) begin
      first = (flits[i].dispatched_cycle < first) ? flits[i].dispatched_cycle : first;
      last  = (flits[i].dispatched_cycle > last) ? flits[i].dispatched_cycle : last;
    end
    if (last - first != longint'(count - 1))
      model.error($sformatf("port %0d network %0d: %0d flits from the store took %0d cycles", port, net,
                            count, last - first + 1));
  endtask

  // ------------------------------------------------------------------
  // Sustained workload on all ports
  // ------------------------------------------------------------------

  task automatic run_workload();
    real rate;
    power_on();
    wait_credits_full(600);

    // Every reply slot taken, replies held back
    bench.hold_replies = 1;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, SLOT_QUOTA, 100);
      stream(p, NET_FWD, 8, 30);
    end
    wait_held(REPLY_SLOTS, 2000);

    // Held replies enter on other ports and requests follow the returned slots
    bench.hold_replies = 0;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 1000000, 100);
      stream(p, NET_FWD, 1000000, 1);
    end
    bench.release_held(rng, REPLY_SLOTS, 0, cycle);
    wait_cycles(80);

    bench.measuring = 1;
    wait_cycles(1200);
    bench.measuring = 0;
    rate = real'(bench.measured_flits) / real'(bench.measured_cycles);
    $display("INFO %0d flits, %0d of them replies, in %0d cycles", bench.measured_flits, bench.measured_replies,
             bench.measured_cycles);
    $display("FIGURE dispatch_flits_per_cycle %0.3f", rate);
    if (rate < DISPATCH_RATE_MIN)
      model.error($sformatf("dispatch %0.3f flits per cycle, below %0.2f", rate, DISPATCH_RATE_MIN));

    bench.stop_generation();
    drain(5000);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Latencies, after a late link_rx_ready
  // ------------------------------------------------------------------

  task automatic run_latency();
    int        worst;
    int        slot_cycles;
    mbm_record probe;
    int        probe_ports [4];
    probe_ports = '{0, 3, 4, 7};

    for (int p = 0; p < PORTS; p++)
      bench.ready_delay[p] = 150 + 20 * p;
    power_on();
    wait_cycles(140);
    for (int p = 0; p < PORTS; p++) begin
      if (model.credits[p][NET_REQ] + model.credits[p][NET_FWD] + model.credits[p][NET_RSP] != 0)
        model.error($sformatf("port %0d credits returned before link_rx_ready", p));
    end
    wait_credits_full(1200);

    // One flit at a time into empty queues
    worst = 0;
    bench.reply_delay_max = 0;
    foreach (probe_ports[i]) begin
      for (int n = 0; n < 2; n++) begin
        bench.last_reply = null;
        probe = bench.queue_new(rng, model, probe_ports[i], n);
        wait_presented(probe, 100);
        worst = (latency_of(probe) > worst) ? latency_of(probe) : worst;
        if (n == int'(NET_REQ)) begin
          for (int k = 0; k < 100 && bench.last_reply == null; k++)
            @(posedge clk);
          if (bench.last_reply != null) begin
            wait_presented(bench.last_reply, 100);
            worst = (latency_of(bench.last_reply) > worst) ? latency_of(bench.last_reply) : worst;
          end
        end
        drain(400);
      end
    end
    $display("FIGURE empty_queue_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      model.error($sformatf("empty-queue latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));

    // Pool empty and port 2 waiting for a slot
    bench.hold_replies = 1;
    stream(2, NET_REQ, SLOT_QUOTA, 100);
    wait_held(SLOT_QUOTA, 600);
    wait_cycles(40);
    if (model.credits[2][NET_REQ] != 0)
      model.error($sformatf("port 2 holds %0d request credits with its quota in use", model.credits[2][NET_REQ]));
    probe = bench.queue_new(rng, model, 2, NET_REQ);
    bench.request_credit_cycles[2].delete();
    bench.rsp_presented_cycle = -1;
    bench.release_held(rng, 1, 0, cycle);
    for (int k = 0; k < 200 && (bench.rsp_presented_cycle < 0 || bench.request_credit_cycles[2].size() == 0); k++)
      @(posedge clk);
    if (bench.rsp_presented_cycle < 0 || bench.request_credit_cycles[2].size() == 0) begin
      model.error("reply slot never returned to port 2");
    end else begin
      slot_cycles = int'(bench.request_credit_cycles[2][0] - bench.rsp_presented_cycle) + GRANT_TO_DISPATCH;
      $display("FIGURE reply_slot_return_cycles %0d", slot_cycles);
      if (slot_cycles > SLOT_RETURN_LIMIT)
        model.error($sformatf("reply slot return %0d cycles, limit %0d", slot_cycles, SLOT_RETURN_LIMIT));
    end
    bench.hold_replies = 0;
    bench.release_held(rng, REPLY_SLOTS, 0, cycle);
    drain(2000);

    // Every queue of every port streams alone from the store
    for (int p = 0; p < PORTS; p++) begin
      check_store_stream(p, NET_REQ, SLOT_QUOTA);
      check_store_stream(p, NET_FWD, 100);
      check_store_stream(p, NET_RSP, 96);
    end

    // Requests of one port and replies on another, both fed from the store
    for (int p = 0; p < PORTS; p++)
      two_stream(p, (p + 4) % PORTS);

    // Forwards of one port fed from the store while more arrive
    for (int p = 0; p < PORTS; p++)
      forward_stream(p);

    // New forwards arrive while a backlog drains, so that ingress writes
    // meet look-ahead reads in both banks
    for (int p = 0; p < PORTS; p++) begin
      bench.req_ready_percent = 0;
      stream(p, NET_FWD, 40, 100);
      wait_cycles(80);
      bench.req_ready_percent = 100;
      stream(p, NET_FWD, 120, 50 + 50 * (p % 2));
      drain(3000);
    end
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Credit and allowance exhaustion
  // ------------------------------------------------------------------

  task automatic run_credits();
    int  start;
    real rate;
    power_on();
    wait_credits_full(600);

    // Requests stop when the pool runs out
    bench.hold_replies = 1;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 1000000, 100);
      stream(p, NET_FWD, 40, 10);
    end
    wait_held(REPLY_SLOTS, 3000);
    wait_cycles(200);
    if (accepted_total() != REPLY_SLOTS)
      model.error($sformatf("%0d requests accepted on a pool of %0d", accepted_total(), REPLY_SLOTS));

    // Slot releases and replies let them resume
    bench.release_held(rng, 40, 1, cycle);
    wait_held(REPLY_SLOTS, 1000);
    wait_cycles(150);
    if (accepted_total() != REPLY_SLOTS + 40)
      model.error($sformatf("%0d requests accepted after 40 releases, expected %0d", accepted_total(),
                            REPLY_SLOTS + 40));
    bench.release_held(rng, 40, 0, cycle);
    wait_held(REPLY_SLOTS, 1000);
    wait_cycles(150);
    if (accepted_total() != REPLY_SLOTS + 80)
      model.error($sformatf("%0d requests accepted after 40 replies, expected %0d", accepted_total(),
                            REPLY_SLOTS + 80));

    // Port 0 alone keeps streaming, from all 16 sources, while seven ports sit idle
    for (int p = 1; p < PORTS; p++)
      stream(p, NET_REQ, 0, 0);
    bench.source_mask[0] = 16'hFFFF;
    bench.hold_replies    = 0;
    bench.release_percent = 25;
    bench.release_held(rng, REPLY_SLOTS, 0, cycle);
    wait_cycles(400);
    start = bench.accepted_requests[0];
    wait_cycles(600);
    rate = real'(bench.accepted_requests[0] - start) / 600.0;
    $display("INFO port 0 alone: %0.2f requests per cycle", rate);
    if (rate < 0.5)
      model.error($sformatf("port 0 alone streams %0.2f requests per cycle", rate));

    bench.stop_generation();
    drain(4000);
    bench.source_mask[0] = 16'h0101;
    check_idle(32'h0);
    pool_overflow();
  endtask

  // Returns that no request owes, while the ports hold every slot. The pool
  // counts them up to 192, and each one beyond that sets its status bit. The
  // model holds a slot for each such reply, so that its own sums stay whole.
  task automatic pool_overflow();
    logic [31:0] both;
    mbm_record   reply;
    both = (32'h1 << STATUS_REPLY_NO_SLOT) | (32'h1 << STATUS_RELEASE_NO_SLOT);

    // Reply into an empty pool
    model.slots_in_use++;
    reply = bench.queue_new(rng, model, 1, NET_RSP);
    wait_presented(reply, 200);
    wait_cycles(20);
    apb_check(REG_POOL, 32'd1, 32'hFF);
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // Releases up to a full pool
    bench.extra_releases = REPLY_SLOTS - 1;
    wait_cycles(REPLY_SLOTS + 20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // A release and then a reply that find it full
    bench.extra_releases = 1;
    wait_cycles(20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, 32'h1 << STATUS_RELEASE_NO_SLOT, 32'h7F);
    model.slots_in_use++;
    reply = bench.queue_new(rng, model, 5, NET_RSP);
    wait_presented(reply, 200);
    wait_cycles(20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, both, 32'h7F);
    apb_write(REG_STATUS, both);
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // The surplus stays in the pool until a core reset
    core_reset(20);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Block, backoff, retry limit and NAK
  // ------------------------------------------------------------------

  task automatic run_block();
    int refused;
    int naked;
    power_on();
    wait_credits_full(600);
    set_retry(3, 16);

    // Random refusals, and on every port one source refused every time. Egress
    // credits come back late, so NAKs queue behind the four initial credits.
    bench.block_percent = 15;
    for (int p = 0; p < PORTS; p++) begin
      bench.block_sources[p]       = 16'h0100 << p;
      bench.egress_return_delay[p] = 400;
      stream(p, NET_REQ, 40, 50);
      stream(p, NET_FWD, 20, 20);
    end
    wait_cycles(100);
    bench.block_next_forward = 1;
    void'(bench.queue_new(rng, model, 6, NET_FWD));
    drain(12000);
    bench.block_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      bench.block_sources[p]       = '0;
      bench.egress_return_delay[p] = 2;
      naked   = count_records(p, p + 8, FLIT_NAKED);
      refused = naked + count_records(p, p + 8, FLIT_DISPATCHED);
      $display("INFO port %0d source %0d: %0d of %0d NAKed", p, p + 8, naked, refused);
      if (!bench.egress_exhausted[p])
        model.error($sformatf("port %0d never used up its egress credits", p));
      if (naked == 0 || naked != refused)
        model.error($sformatf("port %0d source %0d: %0d of %0d refused requests NAKed", p, p + 8, naked,
                              refused));
    end
    $display("INFO %0d NAKs in all", model.nak_count);
    if (model.forward_blocked == 0)
      model.error("no forward was refused");
    check_idle(32'h1 << STATUS_FORWARD_BLOCKED);
    apb_write(REG_STATUS, 32'h1 << STATUS_FORWARD_BLOCKED);
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // Lower limit, longer backoff
    set_retry(2, 40);
    bench.block_sources[2] = 16'h0004;
    stream(2, NET_REQ, 16, 30);
    stream(6, NET_REQ, 40, 40);
    stream(6, NET_FWD, 20, 40);
    drain(6000);
    bench.block_sources[2] = '0;
    if (count_records(2, 2, FLIT_NAKED) == 0)
      model.error("port 2 source 2 was never NAKed at the retry limit of 2");
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Spill and refill
  // ------------------------------------------------------------------

  // Source p of port p spills while source p + 8 goes on
  task automatic spill_beside(int port);
    mbm_record other [$];
    int        worst;
    int        spills;
    spills = model.spill_count;
    bench.never_spill[port]      = 16'h0100 << port;
    bench.inject_on_refill[port] = 3;
    bench.block_sources[port]    = 16'h0001 << port;
    fork
      for (int i = 0; i < 16; i++) begin
        void'(bench.queue_new(rng, model, port, NET_REQ, port));
        wait_cycles(8);
      end
      for (int i = 0; i < 12; i++) begin
        other.push_back(bench.queue_new(rng, model, port, NET_REQ, port + 8));
        wait_cycles(11);
      end
    join
    wait_cycles(100);
    bench.block_sources[port] = '0;
    drain(6000);
    worst = 0;
    foreach (other[i]) begin
      mbm_record earlier;
      worst   = (latency_of(other[i]) > worst) ? latency_of(other[i]) : worst;
      earlier = spilled_before(other[i]);
      if (earlier != null && other[i].dispatched_cycle > earlier.dispatched_cycle)
        model.error($sformatf("port %0d source %0d serial %0d waited for the refill of serial %0d", port,
                              port + 8, other[i].serial, earlier.serial));
    end
    $display("INFO port %0d source %0d while source %0d spills: worst latency %0d cycles, %0d spills", port,
             port + 8, port, worst, model.spill_count - spills);
    if (model.spill_count - spills < 4)
      model.error($sformatf("port %0d: only %0d requests spilled", port, model.spill_count - spills));
  endtask

  // Refilled requests refused to the limit end as NAKs. Egress credits come
  // back late, so an exhausted refilled head waits for the NAK register.
  task automatic refill_naks(int port);
    int naked;
    bench.refill_block_count        = 2;
    bench.egress_return_delay[port] = 400;
    bench.block_sources[port]       = 16'h0001 << port;
    for (int k = 0; k < 7; k++)
      void'(bench.queue_new(rng, model, port, NET_REQ, port));
    wait_cycles(300);
    bench.block_sources[port] = '0;
    drain(6000);
    bench.refill_block_count        = 0;
    bench.egress_return_delay[port] = 2;
    naked = 0;
    foreach (model.records[serial]) begin
      if (model.records[serial].port == port && model.records[serial].state == FLIT_NAKED
          && model.records[serial].refill_blocks == 2)
        naked++;
    end
    if (naked <= EGRESS_CREDITS)
      model.error($sformatf("port %0d: %0d refilled requests NAKed at the retry limit", port, naked));
  endtask

  task automatic run_spill();
    mbm_record other [$];
    mbm_record late [$];
    int        refused_refills;
    int        spilled_late;
    int        spill_ports [4];
    spill_ports = '{1, 5, 6, 7};
    power_on();
    wait_credits_full(600);
    set_retry(2, 4);
    set_ring(0, 32'h0001_0000, 16);
    set_ring(1, 32'h0002_0000, 8);
    set_spill(1);
    bench.read_latency_min  = 12;
    bench.read_latency_max  = 20;
    bench.write_latency_min = 3;
    bench.write_latency_max = 8;

    spill_beside(0);

    // Bursts of the marked source, with other requests in flight and refused
    bench.block_sources[0]  = 16'h0001;
    bench.req_ready_percent = 60;
    fork
      for (int i = 0; i < 24; i++) begin
        void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
        if (i % 6 == 5) begin
          for (int k = 0; k < 4; k++)
            void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
        end
        wait_cycles(6);
      end
      for (int i = 0; i < 20; i++) begin
        other.push_back(bench.queue_new(rng, model, 0, NET_REQ, 8));
        if (i % 4 == 3)
          bench.block_serials[other[other.size() - 1].serial] = 1;
        wait_cycles(12);
      end
    join
    wait_cycles(200);
    bench.block_sources[0]  = '0;
    bench.req_ready_percent = 100;
    drain(6000);

    // Refilled requests refused once each
    bench.refill_block_count = 1;
    bench.block_sources[0]   = 16'h0001;
    bench.block_percent      = 30;
    stream(1, NET_REQ, 40, 40);
    for (int i = 0; i < 10; i++) begin
      void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
      wait_cycles(10);
    end
    wait_cycles(300);
    bench.block_sources[0] = '0;
    drain(6000);
    bench.block_percent      = 0;
    bench.refill_block_count = 0;
    refused_refills = 0;
    foreach (model.records[serial])
      refused_refills += (model.records[serial].refill_blocks > 0);
    $display("INFO %0d refilled requests refused", refused_refills);
    if (refused_refills == 0)
      model.error("no refilled request was refused");

    // Spill enable cleared while source 0 is marked
    bench.block_sources[0]  = 16'h0001;
    bench.read_latency_min  = 40;
    bench.read_latency_max  = 60;
    for (int i = 0; i < 6; i++)
      void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
    for (int i = 0; i < 800 && model.ring_in_use(0) < 2; i++)
      @(posedge clk);
    set_spill(0);
    for (int i = 0; i < 6; i++)
      late.push_back(bench.queue_new(rng, model, 0, NET_REQ, 0));
    wait_cycles(600);
    bench.block_sources[0] = '0;
    drain(8000);
    spilled_late = 0;
    foreach (late[i])
      spilled_late += late[i].spilled;
    $display("INFO %0d of 6 requests of a marked source spilled after the enable was cleared", spilled_late);
    if (spilled_late == 0)
      model.error("no request of the marked source spilled after the enable was cleared");

    // The same on other ports, then refilled requests refused to the limit
    set_spill(1);
    foreach (spill_ports[i]) begin
      set_ring(spill_ports[i], 32'h0002_0000 + 32'h1000 * spill_ports[i], 16);
      spill_beside(spill_ports[i]);
    end
    refill_naks(0);
    foreach (spill_ports[i])
      refill_naks(spill_ports[i]);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Full ring with younger requests of the same source
  // ------------------------------------------------------------------

  task automatic run_ring_full();
    power_on();
    wait_credits_full(600);
    set_retry(2, 2);
    set_ring(2, 32'h0003_0000, 2);
    set_spill(1);
    bench.read_latency_min   = 25;
    bench.read_latency_max   = 40;
    bench.block_sources[2]   = 16'h0004;
    bench.refill_block_count = 1;
    for (int i = 0; i < 30; i++) begin
      void'(bench.queue_new(rng, model, 2, NET_REQ, 2));
      if (i % 3 == 0)
        void'(bench.queue_new(rng, model, 2, NET_REQ, 10));
    end
    wait_cycles(600);
    bench.block_sources[2] = '0;

    // Refilled requests refused until their NAK
    bench.refill_block_count = 15;
    wait_cycles(400);
    bench.refill_block_count = 0;
    drain(20000);
    $display("INFO ring of 2: %0d spills, %0d refills, %0d NAKs", model.spill_count, model.refill_count,
             model.nak_count);
    if (model.spill_count < 4)
      model.error($sformatf("only %0d requests spilled into the ring of 2", model.spill_count));
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // AXI4 error responses
  // ------------------------------------------------------------------

  // Write errors (NAK) and read errors with wrong data on ports a and b
  task automatic axi_error_pair(int a, int b);
    mbm_record after [$];
    int        worst;
    int        write_naks;
    int        drops;
    int        writes;
    int        reads;
    int        expected_naks;
    int        expected_drops;
    int        write_errors [2];
    int        read_errors [4];
    int        ports [2];
    ports = '{a, b};
    set_retry(1, 2);
    set_ring(a, 32'h0004_0000 + 32'h1000 * a, 8);
    set_ring(b, 32'h0004_0000 + 32'h1000 * b, 8);
    set_spill(1);
    drops      = model.drop_count;
    write_naks = 0;
    foreach (model.records[serial])
      write_naks -= (model.records[serial].write_error && model.records[serial].state == FLIT_NAKED);
    writes = bench.writes_done;
    reads  = bench.reads_done;
    write_errors = '{3, 8};
    read_errors  = '{2, 6, 14, 19};
    foreach (write_errors[i])
      bench.write_error_at[writes + write_errors[i]] = 1;
    foreach (read_errors[i])
      bench.read_error_at[reads + read_errors[i]] = 1;
    bench.read_error_garbage = 1;
    foreach (ports[i]) begin
      bench.never_spill[ports[i]]   = '0;
      bench.block_sources[ports[i]] = 16'h0001 << ports[i];
    end
    for (int i = 0; i < 12; i++) begin
      foreach (ports[k]) begin
        void'(bench.queue_new(rng, model, ports[k], NET_REQ, ports[k]));
        if (i % 2 == 0)
          void'(bench.queue_new(rng, model, ports[k], NET_REQ, ports[k] + 8));
      end
      wait_cycles(5);
    end
    wait_cycles(500);
    foreach (ports[i])
      bench.block_sources[ports[i]] = '0;
    drain(8000);
    foreach (model.records[serial])
      write_naks += (model.records[serial].write_error && model.records[serial].state == FLIT_NAKED);
    $display("INFO ports %0d and %0d: %0d writes, %0d reads, %0d write-error NAKs, %0d dropped", a, b,
             bench.writes_done, bench.reads_done, write_naks, model.drop_count - drops);
    // Late read errors land where the source FIFO has wrapped past entry 8
    expected_naks  = 0;
    expected_drops = 0;
    foreach (write_errors[i])
      expected_naks += (writes + write_errors[i] <= bench.writes_done);
    foreach (read_errors[i])
      expected_drops += (reads + read_errors[i] <= bench.reads_done);
    if (write_naks != expected_naks || model.drop_count - drops != expected_drops || expected_drops < 3)
      model.error($sformatf("ports %0d and %0d: %0d write-error NAKs and %0d drops, expected %0d and %0d", a, b,
                            write_naks, model.drop_count - drops, expected_naks, expected_drops));
    apb_check(REG_STATUS, (32'h1 << STATUS_SPILL_WRITE_ERROR) | (32'h1 << STATUS_SPILL_READ_ERROR), 32'h7F);
    apb_write(REG_STATUS, (32'h1 << STATUS_SPILL_WRITE_ERROR) | (32'h1 << STATUS_SPILL_READ_ERROR));
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // Source counts are back at zero, so nothing spills any more
    set_spill(0);
    foreach (ports[i])
      bench.never_spill[ports[i]] = 16'hFFFF;
    for (int i = 0; i < 10; i++) begin
      foreach (ports[k])
        after.push_back(bench.queue_new(rng, model, ports[k], NET_REQ, ports[k]));
      wait_cycles(10);
    end
    drain(3000);
    worst = 0;
    foreach (after[i])
      worst = (latency_of(after[i]) > worst) ? latency_of(after[i]) : worst;
    if (worst > 12)
      model.error($sformatf("ports %0d and %0d: requests after the errors waited up to %0d cycles", a, b, worst));
    set_ring(a, 0, 0);
    set_ring(b, 0, 0);
    foreach (ports[i])
      bench.never_spill[ports[i]] = '0;
  endtask

  task automatic run_axi_errors();
    mbm_record after [$];
    mbm_record first;
    mbm_record second;
    int        reuses;
    power_on();
    wait_credits_full(600);
    axi_error_pair(0, 5);
    axi_error_pair(7, 2);
    axi_error_pair(6, 1);
    axi_error_pair(4, 3);

    // Write error while four refilled requests wait uncommitted
    set_retry(1, 2);
    set_ring(2, 32'h0005_4000, 8);
    set_spill(1);
    bench.req_ready_percent = 0;
    bench.block_sources[2]  = 16'h0004;
    bench.write_error_at[bench.writes_done + 5] = 1;
    for (int i = 0; i < 8; i++) begin
      void'(bench.queue_new(rng, model, 2, NET_REQ, 2));
      wait_cycles((i == 3) ? 200 : 4);
    end
    wait_cycles(300);
    bench.block_sources[2]  = '0;
    bench.req_ready_percent = 100;
    drain(3000);
    apb_write(REG_STATUS, 32'h1 << STATUS_SPILL_WRITE_ERROR);
    set_ring(2, 0, 0);

    // Ring of two written again after a write error, before its next read.
    // Slow write responses keep the next read behind the following write.
    reuses = model.skip_reuses;
    set_retry(1, 2);
    set_ring(0, 32'h0005_C000, 2);
    bench.write_latency_min = 10;
    bench.write_latency_max = 12;
    bench.block_sources[0]  = 16'h0001;
    bench.write_error_at[bench.writes_done + 2] = 1;
    for (int i = 0; i < 8; i++)
      void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
    wait_cycles(400);
    bench.block_sources[0]  = '0;
    drain(3000);
    bench.write_latency_min = 2;
    bench.write_latency_max = 6;
    if (model.skip_reuses == reuses)
      model.error("port 0 ring of 2 was not written again after its write error before the next read");
    apb_write(REG_STATUS, 32'h1 << STATUS_SPILL_WRITE_ERROR);
    set_ring(0, 0, 0);

    // Read error while an older refilled request of another source waits uncommitted
    set_retry(1, 4);
    set_ring(3, 32'h0005_8000, 4);
    set_spill(1);
    bench.read_error_at[bench.reads_done + 2] = 1;
    first  = bench.queue_new(rng, model, 3, NET_REQ, 3);
    second = bench.queue_new(rng, model, 3, NET_REQ, 11);
    bench.block_serials[first.serial]  = 1;
    bench.block_serials[second.serial] = 1;
    for (int i = 0; i < 1000 && !(first.spilled && second.spilled); i++)
      @(posedge clk);
    bench.req_ready_percent = 0;
    for (int i = 0; i < 1000 && !second.read_error; i++)
      @(posedge clk);
    wait_cycles(40);
    bench.req_ready_percent = 100;
    drain(2000);
    if (!first.spilled || !second.read_error || first.state != FLIT_DISPATCHED)
      model.error($sformatf("refill read error case: spilled %0d, read error %0d, first %s", first.spilled,
                            second.read_error, first.state.name()));
    set_spill(0);
    bench.never_spill[3] = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      after.push_back(bench.queue_new(rng, model, 3, NET_REQ, 3));
      after.push_back(bench.queue_new(rng, model, 3, NET_REQ, 11));
      wait_cycles(10);
    end
    drain(2000);
    apb_write(REG_STATUS, 32'h1 << STATUS_SPILL_READ_ERROR);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Core reset alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] data;
    bit          error;
    longint      released;
    power_on();
    wait_cycles(300);
    set_retry(2, 4);
    set_ring(0, 32'h0006_0000, 8);
    set_spill(1);
    bench.block_sources[0] = 16'h0001;
    bench.block_percent    = 5;
    bench.read_latency_min = 60;
    bench.read_latency_max = 90;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 1000000, 60);
      stream(p, NET_FWD, 1000000, 30);
    end
    wait_cycles(700);
    $display("INFO core reset at cycle %0d with %0d ring entries and %0d messages open", cycle,
             model.rings_in_use(), model.open_count);

    // APB access while the core is held in reset
    fork
      core_reset(120);
      begin
        wait_cycles(40);
        apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1);
      end
    join
    released = cycle;

    // Straight after the release the access is refused or reads the default
    apb_read(REG_CTRL, data, error);
    if (!error && data != 32'h0)
      model.error($sformatf("CTRL reads %h right after the core reset", data));
    for (int i = 0; i < 100 && bench.request_credit_cycles[1].size() == 0; i++)
      @(posedge clk);
    $display("INFO first request credit %0d cycles after the release", bench.request_credit_cycles[1].size() > 0 ?
             bench.request_credit_cycles[1][0] - released : -1);
    wait_cycles(60);
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_RETRY, 32'h0000_1003);
    apb_check(reg_ring_size(0), 32'h0);
    apb_check(reg_ring_base(0), 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'h7F);

    // Traffic goes on, and source 0 is now NAKed with the ring off
    wait_cycles(600);
    bench.block_sources[0] = '0;
    bench.block_percent    = 0;
    bench.stop_generation();
    drain(8000);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // APB reset alone in mid-traffic
  // ------------------------------------------------------------------

  task automatic run_apb_reset();
    power_on();
    wait_credits_full(600);
    set_retry(2, 6);
    set_ring(3, 32'h0007_0000, 8);
    set_spill(1);
    bench.block_percent    = 10;
    bench.read_latency_min = 5;
    bench.read_latency_max = 15;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 300, 50);
      stream(p, NET_FWD, 200, 30);
    end
    wait_cycles(400);

    #3.1ns;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3ns;
    presetn = 1'b1;

    // First pclk cycle after the release; the registers kept their values
    apb_check(REG_RETRY, 32'h0000_0602);
    apb_check(REG_CTRL, 32'h1);
    apb_check(reg_ring_size(3), 32'd8);
    apb_check(reg_ring_base(3), 32'h0007_0000);
    wait_cycles(300);
    drain(10000);
    bench.block_percent = 0;
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Register access
  // ------------------------------------------------------------------

  task automatic run_registers();
    logic [31:0] data;
    bit          error;
    bench.ready_delay[3] = 600;
    power_on();

    // Flit errors: no credit yet on port 3, network 3 on port 5
    wait_cycles(30);
    bench.bogus[3].push_back(model.create_bogus(rng, 3, int'(NET_FWD), 3));
    bench.bogus[5].push_back(model.create_bogus(rng, 5, int'(NET_ERR), 5));
    wait_cycles(30);

    // Defaults
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_RETRY, 32'h0000_1003);
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR);
    apb_check(REG_RING_BUSY, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      apb_check(reg_ring_base(p), 32'h0);
      apb_check(reg_ring_size(p), 32'h0);
    end

    // Write and read back
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_check(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_check(REG_CTRL, 32'h0);
    apb_write(REG_RETRY, 32'hFFFF_FFFF);
    apb_check(REG_RETRY, 32'h0000_FF0F);
    apb_write(REG_RETRY, 32'h0000_0A05);
    apb_check(REG_RETRY, 32'h0000_0A05);
    apb_write(reg_ring_base(2), 32'h1234_5678);
    apb_check(reg_ring_base(2), 32'h1234_5670);
    apb_write(reg_ring_base(7), 32'hFFFF_FFFF);
    apb_check(reg_ring_base(7), 32'hFFFF_FFF0);
    apb_check(reg_ring_base(6), 32'h0);
    apb_write(reg_ring_size(2), 32'd100);
    apb_check(reg_ring_size(2), 32'd64);
    apb_write(reg_ring_size(2), 32'h7F);
    apb_check(reg_ring_size(2), 32'd64);
    apb_write(reg_ring_size(2), 32'd33);
    apb_check(reg_ring_size(2), 32'd33);
    apb_write(reg_ring_size(2), 32'd0);
    apb_check(reg_ring_size(2), 32'd0);
    apb_write(reg_ring_base(7), 32'h0);
    apb_write(REG_RETRY, 32'h0000_1003);

    // Unmapped addresses
    apb_check(12'h014, 32'h0, 32'h0, 1);
    apb_check(12'h0FC, 32'h0, 32'h0, 1);
    apb_check(12'h140, 32'h0, 32'h0, 1);
    apb_check(12'hFFC, 32'h0, 32'h0, 1);
    apb_write(12'h020, 32'h1, 1);
    apb_write(12'h200, 32'h1, 1);
    apb_check(REG_CTRL, 32'h0);

    // Sticky flit error and its clear
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'h7F);
    apb_write(REG_STATUS, 32'h0);
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'h7F);
    apb_write(REG_STATUS, ~(32'h1 << STATUS_FLIT_ERROR));
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'h7F);
    apb_write(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR);
    apb_check(REG_STATUS, 32'h0, 32'h7F);
    bench.bogus[5].push_back(model.create_bogus(rng, 5, int'(NET_ERR), 13));
    wait_cycles(40);
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'h7F);
    apb_write(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR);
    wait_credits_full(1500);

    // Ring registers refused while a ring is in use
    set_retry(1, 2);
    set_ring(0, 32'h0008_0000, 4);
    set_ring(1, 32'h0009_0000, 4);
    set_spill(1);
    bench.aw_ready_percent = 0;
    bench.block_sources[0] = 16'h0001;
    void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
    void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
    data = 0;
    for (int i = 0; i < 40 && data[0] == 1'b0; i++)
      apb_read(REG_RING_BUSY, data, error);
    if (data[7:0] != 8'h01)
      model.error($sformatf("RING_BUSY reads %h with port 0 spilling", data));
    apb_write(reg_ring_base(1), 32'h000A_0000, 1);
    apb_check(reg_ring_base(1), 32'h0009_0000);
    apb_write(reg_ring_size(0), 32'd5, 1);
    apb_check(reg_ring_size(0), 32'd4);
    bench.aw_ready_percent = 100;
    bench.block_sources[0] = '0;
    drain(4000);
    apb_write(reg_ring_base(1), 32'h000A_0000);
    apb_check(reg_ring_base(1), 32'h000A_0000);
    model.ring_base[1] = 32'h000A_0000;
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Random mix
  // ------------------------------------------------------------------

  task automatic run_random();
    int limit;
    int backoff;
    power_on();
    wait_credits_full(600);
    limit   = rng.range(2, 1);
    backoff = rng.range(20);
    set_retry(limit, backoff);
    for (int p = 0; p < PORTS; p++)
      set_ring(p, 32'h0010_0000 + 32'h1000 * p, rng.range(16, 2));
    set_spill(1);
    bench.req_ready_percent  = 70;
    bench.rsp_ready_percent  = 80;
    bench.block_percent      = 8;
    bench.release_percent    = 25;
    bench.reply_delay_max    = 12;
    bench.aw_ready_percent   = 70;
    bench.write_latency_max  = 15;
    bench.read_latency_max   = 15;
    bench.write_error_at[rng.range(20, 5)] = 1;
    bench.read_error_at[rng.range(20, 5)]  = 1;
    for (int p = 0; p < PORTS; p++) begin
      bench.egress_return_delay[p] = rng.range(20);
      bench.send_percent[p]        = rng.range(100, 70);
      stream(p, NET_REQ, 120, 40);
      stream(p, NET_FWD, 80, 30);
    end
    wait_cycles(1500);
    set_spill(0);
    wait_cycles(400);
    set_spill(1);
    drain(20000);
    bench.block_percent = 0;
    check_idle(32'h0, 32'h67);
  endtask

  // ------------------------------------------------------------------
  // Two streams from the store: requests of port 0, replies on port 4
  // ------------------------------------------------------------------

  task automatic two_stream(int req_port, int rsp_port);
    real rate;
    bench.reply_port               = rsp_port;
    bench.reply_delay_max          = 0;
    bench.generate_queue[req_port] = 4;
    bench.measured_cycles          = 0;
    bench.measured_flits           = 0;
    bench.measured_replies         = 0;

    // The request port takes its quota, then both channels stall to build a backlog
    bench.hold_replies = 1;
    stream(req_port, NET_REQ, 1000000, 100);
    wait_held(SLOT_QUOTA, 600);
    bench.req_ready_percent = 0;
    bench.rsp_ready_percent = 0;
    bench.hold_replies      = 0;
    bench.release_held(rng, SLOT_QUOTA, 0, cycle);
    wait_cycles(150);
    bench.req_ready_percent = 100;
    bench.rsp_ready_percent = 100;
    wait_cycles(100);

    bench.measuring = 1;
    wait_cycles(600);
    bench.measuring = 0;
    rate = real'(bench.measured_flits) / real'(bench.measured_cycles);
    $display("INFO two-stream dispatch %0.3f flits per cycle (%0d replies in %0d cycles) at look-ahead depth %0d, requests of port %0d, replies on port %0d",
             rate, bench.measured_replies, bench.measured_cycles, LOOKAHEAD_DEPTH, req_port, rsp_port);
    if (rate < DISPATCH_RATE_MIN)
      model.error($sformatf("two-stream dispatch %0.3f flits per cycle, below %0.2f, requests of port %0d, replies on port %0d",
                            rate, DISPATCH_RATE_MIN, req_port, rsp_port));
    bench.stop_generation();
    drain(3000);
    bench.reply_port               = -1;
    bench.generate_queue[req_port] = 2;
  endtask

  task automatic forward_stream(int port);
    longint flits;
    bench.generate_queue[port] = 4;
    bench.measured_cycles      = 0;
    bench.measured_flits       = 0;
    bench.measured_replies     = 0;
    bench.req_ready_percent    = 0;
    stream(port, NET_FWD, 1000000, 100);
    wait_cycles(150);
    bench.req_ready_percent = 100;
    wait_cycles(100);

    bench.measuring = 1;
    wait_cycles(400);
    bench.measuring = 0;
    flits = bench.measured_flits - bench.measured_replies;
    if (real'(flits) < 0.995 * real'(bench.measured_cycles))
      model.error($sformatf("port %0d forwards fed from the store: %0d in %0d cycles", port, flits,
                            bench.measured_cycles));
    bench.stop_generation();
    drain(3000);
    bench.generate_queue[port] = 2;
  endtask

  task automatic run_two_stream();
    power_on();
    wait_credits_full(600);
    two_stream(0, 4);
    forward_stream(0);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  initial begin
    model = new();
    bench = new();
    rst_n   = 1'b0;
    presetn = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = run_seed();
    rng  = new(seed, STREAM_TEST);
    if (!$value$plusargs("trace=%d", model.trace_port))
      model.trace_port = -2;
    $display("BENCH run %s seed %0d period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   run_workload();
      "latency":    run_latency();
      "credits":    run_credits();
      "block":      run_block();
      "spill":      run_spill();
      "ring_full":  run_ring_full();
      "axi_errors": run_axi_errors();
      "core_reset": run_core_reset();
      "apb_reset":  run_apb_reset();
      "registers":  run_registers();
      "random":     run_random();
      "two_stream": run_two_stream();
      default:      model.error($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
