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

  localparam real DISPATCH_RATE_MIN  = 1.99;
  localparam int  LATENCY_LIMIT      = 6;
  localparam int  SLOT_RETURN_LIMIT  = 6;
  localparam int  GRANT_TO_DISPATCH  = 2;
  localparam int  WATCHDOG_CYCLES    = 150000;
  // The credit overrun checks run while the partners wait this long for
  // link_rx_ready. Their APB accesses take a fixed time, so the window is
  // set in ns and counted in cycles of the run's core clock.
  localparam real OVERRUN_WINDOW_NS  = 66660.0;
  localparam int  FULL_BACKOFF       = 226;

  // A queue head waits for at most the 15 older heads of the request channel
  // and the flits in the dispatch FIFO. From the look-ahead it reaches the
  // pins within the empty-queue latency, and a head read from the store may
  // lose its bank once for each look-ahead entry first.
  localparam int  HEAD_WAIT_LIMIT    = LATENCY_LIMIT + 2 * PORTS - 1 + DISPATCH_DEPTH + LOOKAHEAD_DEPTH;

  localparam logic [31:0] STATUS_CREDIT_DROP = (32'h1 << STATUS_FLIT_ERROR) | (32'h1 << STATUS_CREDIT_OVERRUN);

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

  // Valid, ready and credit outputs that must be 0 while rst_n is 0
  localparam int RESET_OUTPUTS = 9;

  function automatic string reset_output_name(int index);
    case (index)
      0:       return "dispatch_req_valid";
      1:       return "dispatch_rsp_valid";
      2:       return "axi_awvalid";
      3:       return "axi_wvalid";
      4:       return "axi_arvalid";
      5:       return "axi_bready";
      6:       return "axi_rready";
      7:       return "link_tx_valid";
      default: return "link_rx_credit";
    endcase
  endfunction

  // Bit set where an output is not 0, unknown values included
  function automatic logic [RESET_OUTPUTS-1:0] reset_outputs_active();
    logic [RESET_OUTPUTS-1:0] active;
    active[0] = dispatch_req_valid !== 1'b0;
    active[1] = dispatch_rsp_valid !== 1'b0;
    active[2] = axi_awvalid !== 1'b0;
    active[3] = axi_wvalid !== 1'b0;
    active[4] = axi_arvalid !== 1'b0;
    active[5] = axi_bready !== 1'b0;
    active[6] = axi_rready !== 1'b0;
    active[7] = 1'b0;
    active[8] = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      active[7] |= link_tx_valid[p] !== 1'b0;
      active[8] |= link_rx_credit[p] !== 3'b000;
    end
    return active;
  endfunction

  function automatic string reset_output_text(logic [RESET_OUTPUTS-1:0] active);
    string text;
    text = "";
    for (int i = 0; i < RESET_OUTPUTS; i++) begin
      if (active[i])
        text = {text, (text == "") ? "" : ", ", reset_output_name(i)};
    end
    return text;
  endfunction

  // Outputs at rest at every clk edge while rst_n is low, the first one after
  // its fall included
  always @(posedge clk) begin
    logic [RESET_OUTPUTS-1:0] active;
    if (!rst_n) begin
      reset_cycles++;
      active = reset_outputs_active();
      if (model != null && active != '0)
        model.error($sformatf("cycle %0d: %s not 0 at clk edge %0d after rst_n fell", cycle,
                              reset_output_text(active), reset_cycles));
    end else begin
      reset_cycles = 0;
    end
  end

  // Ports behind the two link entries of the reset outputs
  function automatic string link_outputs_text();
    string text;
    text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (link_tx_valid[p] !== 1'b0)
        text = {text, $sformatf(" link%0d_tx_valid", p)};
      if (link_rx_credit[p] !== 3'b000)
        text = {text, $sformatf(" link%0d_rx_credit=%b", p, link_rx_credit[p])};
    end
    return text;
  endfunction

  // Outputs at rest after the rise of rst_n. Their enable rises with the
  // fall of the root stage of the reset tree, which the release reaches
  // through the two synchronizer stages (MBM Specification, section 5.2),
  // so all of them are 0 at the first three edges after the rise.
  // axi_bready and axi_rready may rise at any later edge, once the internal
  // reset has ended. The others need traffic,
  // which cannot start before link_rx_ready rises, so a run that holds it
  // low for longer checks them over release_check_edges.
  localparam int                       RELEASE_HOLD_EDGES = 3;
  localparam logic [RESET_OUTPUTS-1:0] READY_OUTPUTS      = 9'h060;

  int release_check_edges;
  int release_edges;

  initial begin
    release_check_edges = 0;
    release_edges       = 0;
  end

  always @(negedge rst_n)
    release_edges = 0;

  always @(posedge clk) begin
    logic [RESET_OUTPUTS-1:0] active;
    if (rst_n === 1'b1) begin
      release_edges++;
      active = reset_outputs_active();
      if (release_edges > RELEASE_HOLD_EDGES)
        active &= ~READY_OUTPUTS;
      if (model != null && release_edges <= release_check_edges && active != '0)
        model.error($sformatf("cycle %0d (%0.3f ns): %s not 0 at clk edge %0d after rst_n rose%s", cycle,
                              $realtime, reset_output_text(active), release_edges, link_outputs_text()));
    end
  end

  // Cycle of the last slot release at the pins
  longint release_seen;

  initial begin
    release_seen = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && dispatch_slot_release === 1'b1)
      release_seen = cycle;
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
  // resumes in the test phase of the next clk cycle, so that the models
  // never see a setting change in the same time step as their own edges.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    u_apb.access(1'b0, address, 32'h0, data, error, done);
    next_cycle();
    if (!done)
      model.error($sformatf("APB read of %h never completed", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] unused;
    bit          error;
    bit          done;
    u_apb.access(1'b1, address, data, unused, error, done);
    next_cycle();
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

  // The test thread acts a quarter period after the rising edge of clk,
  // where no model runs. Settings written at the edge itself raced the
  // models, and the simulators ordered them differently.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.25ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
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
  // Both reset edges fall between the test phase and the falling edge of
  // clk, where the engine model decides.
  task automatic core_reset(int low_cycles);
    #0.1ns;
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
      next_cycle();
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
      next_cycle();
      quiet = drained() ? quiet + 1 : 0;
    end
    if (quiet < 60)
      model.error($sformatf("cycle %0d: traffic not drained: %0d queued, %0d open, %0d held, %0d ring entries",
                            cycle, bench.pending_total(), model.open_count, bench.held_requests.size(),
                            model.rings_in_use()));
  endtask

  // Idle: every credit back at the link partners, every slot back in the pool
  task automatic check_idle(logic [31:0] status_expected, logic [31:0] status_mask = 32'hFF);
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
      next_cycle();
    if (bench.held_requests.size() < count)
      model.error($sformatf("cycle %0d: %0d requests accepted and held, expected %0d", cycle,
                            bench.held_requests.size(), count));
  endtask

  task automatic wait_presented(mbm_record record, int timeout);
    for (int i = 0; i < timeout && record.presented_cycle < 0; i++)
      next_cycle();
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
      next_cycle();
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
            next_cycle();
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
      next_cycle();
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

    // One forward arrives as a backlog's last forward lands from the store
    for (int p = 0; p < PORTS; p++)
      forward_after_backlog(p);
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
    apb_check(REG_STATUS, 32'h0, 32'hFF);

    // Releases up to a full pool
    bench.extra_releases = REPLY_SLOTS - 1;
    wait_cycles(REPLY_SLOTS + 20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, 32'h0, 32'hFF);

    // A release and then a reply that find it full
    bench.extra_releases = 1;
    wait_cycles(20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, 32'h1 << STATUS_RELEASE_NO_SLOT, 32'hFF);
    model.slots_in_use++;
    reply = bench.queue_new(rng, model, 5, NET_RSP);
    wait_presented(reply, 200);
    wait_cycles(20);
    apb_check(REG_POOL, REPLY_SLOTS, 32'hFF);
    apb_check(REG_STATUS, both, 32'hFF);
    apb_write(REG_STATUS, both);
    apb_check(REG_STATUS, 32'h0, 32'hFF);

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
    apb_check(REG_STATUS, 32'h0, 32'hFF);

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

    // Two sources on one schedule, so that draws and queue order are fixed
    for (int c = 0; c < 16 * 8; c++) begin
      if (c % 8 == 0)
        void'(bench.queue_new(rng, model, port, NET_REQ, port));
      if (c % 11 == 0 && c < 12 * 11)
        other.push_back(bench.queue_new(rng, model, port, NET_REQ, port + 8));
      next_cycle();
    end
    wait_cycles(12 * 11 - 16 * 8);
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
    for (int c = 0; c < 20 * 12; c++) begin
      if (c % 6 == 0 && c < 24 * 6) begin
        void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
        if (c % 36 == 30) begin
          for (int k = 0; k < 4; k++)
            void'(bench.queue_new(rng, model, 0, NET_REQ, 0));
        end
      end
      if (c % 12 == 0) begin
        other.push_back(bench.queue_new(rng, model, 0, NET_REQ, 8));
        if (c % 48 == 36)
          bench.block_serials[other[other.size() - 1].serial] = 1;
      end
      next_cycle();
    end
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
      next_cycle();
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
    apb_check(REG_STATUS, (32'h1 << STATUS_SPILL_WRITE_ERROR) | (32'h1 << STATUS_SPILL_READ_ERROR), 32'hFF);
    apb_write(REG_STATUS, (32'h1 << STATUS_SPILL_WRITE_ERROR) | (32'h1 << STATUS_SPILL_READ_ERROR));
    apb_check(REG_STATUS, 32'h0, 32'hFF);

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
      next_cycle();
    bench.req_ready_percent = 0;
    for (int i = 0; i < 1000 && !second.read_error; i++)
      next_cycle();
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
      next_cycle();
    $display("INFO first request credit %0d cycles after the release", bench.request_credit_cycles[1].size() > 0 ?
             bench.request_credit_cycles[1][0] - released : -1);
    wait_cycles(60);
    apb_check(REG_CTRL, 32'h0);
    apb_check(REG_RETRY, 32'h0000_1003);
    apb_check(reg_ring_size(0), 32'h0);
    apb_check(reg_ring_base(0), 32'h0);
    apb_check(REG_STATUS, 32'h0, 32'hFF);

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
    apb_check(REG_STATUS, STATUS_CREDIT_DROP);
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
    apb_check(REG_STATUS, STATUS_CREDIT_DROP, 32'hFF);
    apb_write(REG_STATUS, 32'h0);
    apb_check(REG_STATUS, STATUS_CREDIT_DROP, 32'hFF);
    apb_write(REG_STATUS, ~(32'h1 << STATUS_FLIT_ERROR));
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'hFF);
    apb_write(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR);
    apb_check(REG_STATUS, 32'h0, 32'hFF);
    bench.bogus[5].push_back(model.create_bogus(rng, 5, int'(NET_ERR), 13));
    wait_cycles(40);
    apb_check(REG_STATUS, 32'h1 << STATUS_FLIT_ERROR, 32'hFF);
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

    check_credit_overruns();
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Credit overruns
  // ------------------------------------------------------------------

  task automatic status_check();
    apb_check(REG_STATUS, {24'h0, model.drop_status});
  endtask

  task automatic status_clear(logic [31:0] bits);
    apb_write(REG_STATUS, bits);
    model.status_written(bits);
  endtask

  task automatic send_dropped(int port, int net);
    bench.bogus[port].push_back(model.create_bogus(rng, port, net, port));
    wait_cycles(10);
  endtask

  task automatic apb_reset_pulse();
    #3.1ns;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.3ns;
    presetn = 1'b1;
  endtask

  // FLIT_ERROR and CREDIT_OVERRUN must load on one clk edge. Each trial moves
  // the drop one cycle against back-to-back reads of STATUS, so that some
  // read samples the edge where both load. Because pclk drifts against clk,
  // a read now and then starts one cycle earlier or later than the last, and
  // a sweep that moves the drop the same way as the drift can skip an offset.
  // The sweep therefore runs in both directions, each over one and a half
  // read periods.
  task automatic overrun_read_sweep(int period);
    logic [31:0] data;
    bit          error;
    bit          both;
    int          steps;
    steps = period + period / 2;
    for (int trial = 0; trial < 2 * steps; trial++) begin
      mbm_record flit;
      int        offset;
      int        port;
      offset = (trial < steps) ? trial : 2 * steps - 1 - trial;
      port   = trial % PORTS;
      flit   = model.create_bogus(rng, port, trial % NETWORKS, port);
      both   = 0;
      fork
        begin
          @(posedge pclk);
          wait_cycles(offset + 1);
          bench.bogus[port].push_back(flit);
        end
        for (int i = 0; i < 10 && !both; i++) begin
          apb_read(REG_STATUS, data, error);
          if (error || (data !== 32'h0 && data !== STATUS_CREDIT_DROP))
            model.error($sformatf("cycle %0d: STATUS reads %h (pslverr %0d) after a credit drop on port %0d, offset %0d",
                                  cycle, data, error, port, offset));
          both = data[STATUS_FLIT_ERROR] && data[STATUS_CREDIT_OVERRUN];
        end
      join
      if (!both)
        model.error($sformatf("cycle %0d: credit drop on port %0d never set STATUS bits 2 and 7", cycle, port));
      status_clear(STATUS_CREDIT_DROP);
      status_check();
    end
  endtask

  // The partners hold no credit until link_rx_ready rises, so every flit of
  // networks 0 to 2 sent before then is a credit drop.
  task automatic check_credit_overruns();
    logic [31:0] data;
    bit          error;
    longint      opened;
    longint      start;
    int          period;
    int          window;
    window = int'(OVERRUN_WINDOW_NS / period_ns);
    for (int p = 0; p < PORTS; p++)
      bench.ready_delay[p] = window;
    core_reset(20);
    opened = cycle;
    wait_cycles(60);
    apb_check(REG_STATUS, 32'h0);

    // Every partition route to bit 7, and network 3 on every port
    for (int p = 0; p < PORTS; p++) begin
      send_dropped(p, p % NETWORKS);
      status_check();
      status_clear(32'h1 << STATUS_CREDIT_OVERRUN);
      status_check();
      status_clear(32'h1 << STATUS_FLIT_ERROR);
      status_check();
      send_dropped(p, NET_ERR);
      status_check();
      status_clear(32'h1 << STATUS_FLIT_ERROR);
    end

    // A clear of bit 2 leaves bit 7
    send_dropped(4, NET_FWD);
    status_clear(32'h1 << STATUS_FLIT_ERROR);
    status_check();
    status_clear(32'h1 << STATUS_CREDIT_OVERRUN);
    status_check();

    // Back-to-back reads while a credit drop lands
    apb_read(REG_STATUS, data, error);
    start = cycle;
    apb_read(REG_STATUS, data, error);
    period = int'(cycle - start);
    $display("INFO STATUS read period %0d cycles", period);
    overrun_read_sweep(period);

    // Kept over an APB reset, cleared by a core reset
    send_dropped(7, NET_REQ);
    apb_reset_pulse();
    status_check();
    if (cycle - opened >= window)
      model.error($sformatf("cycle %0d: credit overrun checks ran past link_rx_ready", cycle));
    for (int p = 0; p < PORTS; p++)
      bench.ready_delay[p] = 0;
    core_reset(20);
    wait_cycles(60);
    apb_check(REG_STATUS, 32'h0);
    status_check();
    wait_credits_full(1500);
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
    check_idle(32'h0, 32'hE7);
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

  // A forward that finds the store empty while the last stored forward is
  // still on its way to the look-ahead must queue behind it. A backlog of
  // 21 fills the look-ahead and the dispatch FIFO and leaves about nine
  // forwards in the store. The arrival is swept over the cycles after the
  // release of dispatch, and the second pass puts the last stored forward
  // in the other bank.
  task automatic forward_after_backlog(int port);
    for (int pass = 0; pass < 2; pass++) begin
      for (int delay = 0; delay <= 20; delay++) begin
        bench.req_ready_percent = 0;
        stream(port, NET_FWD, 21, 100);
        wait_cycles(30);
        bench.req_ready_percent = 100;
        wait_cycles(delay);
        void'(bench.queue_new(rng, model, port, NET_FWD));
        drain(400);
      end
      void'(bench.queue_new(rng, model, port, NET_FWD));
      drain(400);
    end
  endtask

  task automatic run_two_stream();
    power_on();
    wait_credits_full(600);
    two_stream(0, 4);
    forward_stream(0);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Request sent next to its credit pulse
  // ------------------------------------------------------------------

  // The partner of the port holds no request credit and the pool is empty,
  // so one release comes back as one request credit pulse, `delta` cycles
  // after the release at the pins. A request sent `lead` cycles before that
  // pulse is a credit overrun, and one sent in the cycle of the pulse uses
  // its credit.
  task automatic pulse_trial(int port, int delta, int lead);
    mbm_record flit;
    longint    released;
    longint    pulse;

    bench.request_credit_cycles[port].delete();
    bench.release_held(rng, 1, 1, cycle);
    released = cycle + 1;
    wait_cycles(delta - lead);
    if (lead > 0) begin
      flit = model.create_bogus(rng, port, int'(NET_REQ), port);
      bench.bogus[port].push_back(flit);
    end else begin
      flit = model.create(rng, port, int'(NET_REQ), port, 0, 0);
      bench.with_pulse[port].push_back(flit);
    end
    for (int i = 0; i < 40 && bench.request_credit_cycles[port].size() == 0; i++)
      next_cycle();
    if (bench.request_credit_cycles[port].size() == 0) begin
      model.error($sformatf("cycle %0d: port %0d no request credit after the release of cycle %0d", cycle, port,
                            released));
      return;
    end
    pulse = bench.request_credit_cycles[port][0];
    if (release_seen != released || pulse != released + delta || flit.sent_cycle != pulse - lead)
      model.error($sformatf("port %0d: release in cycle %0d, pulse in %0d, request in %0d, expected %0d, %0d and %0d",
                            port, release_seen, pulse, flit.sent_cycle, released, released + delta,
                            released + delta - lead));
    wait_cycles(10);

    // Dropped: the pulse's credit covers the next request
    if (lead > 0) begin
      status_check();
      status_clear(STATUS_CREDIT_DROP);
      void'(bench.queue_new(rng, model, port, NET_REQ));
    end
    wait_held(SLOT_QUOTA, 200);
    status_check();
    if (model.credits[port][NET_REQ] != 0)
      model.error($sformatf("cycle %0d: port %0d partner holds %0d request credits after the trial %0d cycles ahead of the pulse",
                            cycle, port, model.credits[port][NET_REQ], lead));
  endtask

  task automatic credit_pulse_port(int port);
    int delta;

    // Partner out of request credits, pool empty
    bench.hold_replies = 1;
    stream(port, NET_REQ, SLOT_QUOTA, 100);
    wait_held(SLOT_QUOTA, 600);
    wait_cycles(40);
    if (model.credits[port][NET_REQ] != 0)
      model.error($sformatf("port %0d holds %0d request credits with its quota in use", port,
                            model.credits[port][NET_REQ]));
    apb_check(REG_POOL, 32'h0, 32'hFF);

    // Release to pulse, measured once
    bench.request_credit_cycles[port].delete();
    bench.release_held(rng, 1, 1, cycle);
    for (int i = 0; i < 40 && bench.request_credit_cycles[port].size() == 0; i++)
      next_cycle();
    if (bench.request_credit_cycles[port].size() == 0) begin
      model.error($sformatf("cycle %0d: port %0d got no request credit for a release", cycle, port));
      return;
    end
    delta = int'(bench.request_credit_cycles[port][0] - release_seen);
    $display("INFO port %0d: request credit pulse %0d cycles after the release", port, delta);
    if (delta < 3) begin
      model.error($sformatf("port %0d: request credit pulse %0d cycles after the release", port, delta));
      return;
    end
    void'(bench.queue_new(rng, model, port, NET_REQ));
    wait_held(SLOT_QUOTA, 200);

    for (int lead = 3; lead >= 0; lead--)
      pulse_trial(port, delta, lead);

    bench.hold_replies = 0;
    bench.release_held(rng, REPLY_SLOTS, 0, cycle);
    drain(2000);
    check_idle(32'h0);
  endtask

  task automatic run_credit_pulse();
    power_on();
    wait_credits_full(600);
    for (int p = 0; p < PORTS; p++)
      credit_pulse_port(p);
  endtask

  // ------------------------------------------------------------------
  // Outputs at every edge of core resets in mid-traffic
  // ------------------------------------------------------------------

  // rst_n falls `fall` periods after a rising edge of clk. A fall after the
  // test phase waits for a cycle in which output `target` is active. The
  // outputs are sampled just before the fall, so that the run can show that
  // each one was active as some reset began.
  task automatic core_reset_at(real fall, int target, int low_cycles, output logic [RESET_OUTPUTS-1:0] active);
    if (fall < 0.3) begin
      @(posedge clk);
      #(period_ns * fall * 1ns);
    end else begin
      active = reset_outputs_active();
      for (int i = 0; i < 1000 && !active[target]; i++) begin
        next_cycle();
        active = reset_outputs_active();
      end
      #(period_ns * (fall - 0.25) * 1ns);
    end
    active         = reset_outputs_active();
    rst_n          = 1'b0;
    bench.in_reset = 1;
    model.clear_state();
    bench.clear_traffic();

    // Refusals stop with the reset, because RETRY is written again after it
    bench.block_percent = 0;
    wait_cycles(low_cycles);
    #0.2ns;
    rst_n          = 1'b1;
    bench.in_reset = 0;
  endtask

  // RETRY and the rings must be written while no request is refused, so
  // refusals start again only after the writes.
  task automatic reset_edges_setup();
    set_retry(1, 4);
    for (int p = 0; p < PORTS; p += 2)
      set_ring(p, 32'h000B_0000 + 32'h1000 * p, 16);
    set_spill(1);
    bench.block_percent = 20;
  endtask

  task automatic run_reset_edges();
    logic [RESET_OUTPUTS-1:0] active;
    int                       seen [RESET_OUTPUTS];
    int                       targets [12];
    targets = '{0, 0, 0, 0, 1, 2, 3, 4, 7, 8, 7, 1};
    power_on();
    wait_cycles(60);
    reset_edges_setup();
    bench.req_ready_percent = 60;
    bench.rsp_ready_percent = 60;
    bench.aw_ready_percent  = 30;
    bench.read_latency_min  = 20;
    bench.read_latency_max  = 40;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 1000000, 60);
      stream(p, NET_FWD, 1000000, 30);
    end
    foreach (seen[i])
      seen[i] = 0;

    // rst_n falls at twelve points of the clk period and stays low for 6 to 20
    // cycles. The later falls each wait for one of the outputs to be active.
    for (int trial = 0; trial < 12; trial++) begin
      wait_cycles(300);
      core_reset_at(0.05 + 0.075 * trial, targets[trial], 6 + (5 * trial) % 15, active);
      for (int i = 0; i < RESET_OUTPUTS; i++)
        seen[i] += active[i];
      wait_cycles(60);
      reset_edges_setup();
    end
    for (int i = 0; i < RESET_OUTPUTS; i++) begin
      $display("INFO %s active as rst_n fell in %0d of 12 resets", reset_output_name(i), seen[i]);
      if (seen[i] == 0)
        model.error($sformatf("%s was never active as rst_n fell", reset_output_name(i)));
    end

    bench.stop_generation();
    bench.block_percent = 0;
    drain(8000);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Core reset pulses of zero to two clk edges
  // ------------------------------------------------------------------

  localparam int PULSES = 10;

  // Every request of the port spills, refusals on the other ports end as NAKs
  task automatic reset_pulse_setup(int port);
    set_retry(1, 4);
    set_ring(port, 32'h000D_0000 + 32'h1000 * port, 16);
    set_spill(1);
    bench.block_sources[port] = 16'hFFFF;
    bench.block_percent       = 5;
  endtask

  function automatic bit credit_pulse_out();
    for (int p = 0; p < PORTS; p++) begin
      if (link_rx_credit[p] !== 3'b000)
        return 1;
    end
    return 0;
  endfunction

  // Every port must dispatch flits sent after the release again
  function automatic void check_resumed(int pulse, longint released);
    int dispatched [PORTS];
    foreach (dispatched[p])
      dispatched[p] = 0;
    foreach (model.records[serial]) begin
      if (model.records[serial].sent_cycle > released && model.records[serial].dispatched_cycle > released)
        dispatched[model.records[serial].port]++;
    end
    foreach (dispatched[p]) begin
      if (dispatched[p] == 0)
        model.error($sformatf("cycle %0d: port %0d dispatched nothing after reset pulse %0d released in cycle %0d",
                              cycle, p, pulse, released));
    end
  endfunction

  // The engine stalls both channels, and rst_n falls `fall` periods after a
  // rising edge of clk, in the first cycle from the 20th to the 60th of the
  // stall in which both channels hold a flit, a credit pulse is out and
  // spilled requests are in flight. It is low at exactly `edges` rising
  // edges and rises `rise` periods after the last of them, or after the
  // fall when `edges` is 0.
  //
  // The outputs are sampled 1 ps after the edge, where they hold until the
  // next one, so that a fall early in the period can still be chosen.
  task automatic reset_pulse(int pulse, int edges, real fall, real rise, output longint released);
    logic [RESET_OUTPUTS-1:0] active;
    int                       tries;
    int                       first;
    int                       stall;
    bit                       found;
    int                       in_use;
    real                      fell_ns;
    real                      rose_ns;

    // Partners restart with link_rx_ready low for 20 to 40 cycles
    for (int p = 0; p < PORTS; p++)
      bench.ready_delay[p] = rng.range(40, 20);

    // Requests accepted before the stall are held. Four of them get their
    // replies as the stall begins, so that a reply waits on its channel, and
    // then one is released in each stall cycle from ten cycles before the
    // fall may come, so that request credit pulses go on while dispatch
    // stalls. A stall that never finds its cycle ends, and another follows.
    found = 0;
    for (tries = 1; tries <= 3 && !found; tries++) begin
      bench.req_ready_percent = 80;
      bench.rsp_ready_percent = 80;
      bench.hold_replies      = 1;
      wait_cycles(40);
      bench.hold_replies      = 0;
      bench.req_ready_percent = 0;
      bench.rsp_ready_percent = 0;
      bench.release_held(rng, 4, 0, cycle);
      first = rng.range(40, 20);
      stall = 0;
      while (stall < 60 && !found) begin
        @(posedge clk);
        #1ps;
        stall++;
        if (stall >= first - 10)
          bench.release_held(rng, 1, 1, cycle);
        found = stall >= first && dispatch_req_valid === 1'b1 && dispatch_rsp_valid === 1'b1
                && credit_pulse_out() && model.rings_in_use() > 0;
      end
    end
    if (!found)
      model.error($sformatf("cycle %0d: pulse %0d found no cycle with both channels held, a credit pulse and a spill in flight",
                            cycle, pulse));

    // Fall, with the models and the reference reset with the core
    #(period_ns * fall * 1ns - 1ps);
    active  = reset_outputs_active();
    in_use  = model.rings_in_use();
    fell_ns = $realtime;
    rst_n          = 1'b0;
    bench.in_reset = 1;
    model.clear_state();
    bench.clear_traffic();
    bench.block_percent = 0;
    bench.block_sources = '{default: '0};

    // A pulse between two edges resets the models at the next edge, as a
    // partner reset by the same rst_n would be
    if (edges == 0) begin
      #(period_ns * (rise - fall) * 1ns);
      rst_n   = 1'b1;
      rose_ns = $realtime;
      @(posedge clk);
      #(period_ns * 0.25ns);
      bench.in_reset = 0;
      released       = cycle;
    end else begin
      repeat (edges) @(posedge clk);
      #(period_ns * rise * 1ns);
      rst_n          = 1'b1;
      rose_ns        = $realtime;
      bench.in_reset = 0;
      released       = cycle;
      next_cycle();
    end
    $display("INFO pulse %0d: rst_n low at %0d clk edges from %0.3f to %0.3f ns, cycle %0d of stall %0d, %0d ring entries, active at the fall: %s%s",
             pulse, edges, fell_ns, rose_ns, stall, tries - 1, in_use, reset_output_text(active), link_outputs_text());
    bench.req_ready_percent = 80;
    bench.rsp_ready_percent = 80;
  endtask

  task automatic run_reset_pulse();
    int     edges [PULSES];
    real    fall [PULSES];
    real    rise [PULSES];
    longint released;
    edges = '{1, 2, 1, 2, 1, 2, 1, 2, 0, 0};
    fall  = '{0.04, 0.12, 0.30, 0.42, 0.58, 0.66, 0.81, 0.95, 0.20, 0.62};
    rise  = '{0.40, 0.55, 0.90, 0.08, 0.22, 0.75, 0.60, 0.33, 0.45, 0.97};
    power_on();
    wait_credits_full(600);
    bench.req_ready_percent = 80;
    bench.rsp_ready_percent = 80;
    bench.aw_ready_percent  = 30;
    bench.read_latency_min  = 60;
    bench.read_latency_max  = 100;
    bench.release_percent   = 50;
    bench.release_delay_max = 40;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, NET_REQ, 1000000, 60);
      stream(p, NET_FWD, 1000000, 30);
    end

    // The outputs that need traffic are checked over the 8 cycles that the
    // internal reset may last after the rise, and two more
    release_check_edges = 10;
    reset_pulse_setup(0);
    wait_cycles(50);
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      reset_pulse(pulse, edges[pulse], fall[pulse], rise[pulse], released);

      // APB accesses complete normally from 4 pclk cycles after the rise
      wait_cycles(40);
      reset_pulse_setup((pulse + 1) % PORTS);
      wait_cycles(50);
      check_resumed(pulse, released);
    end
    release_check_edges = 0;

    bench.stop_generation();
    bench.block_percent = 0;
    bench.block_sources = '{default: '0};
    drain(8000);
    bench.release_percent   = 0;
    bench.release_delay_max = 0;
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Blocked head of a full request region
  // ------------------------------------------------------------------

  // Every request of port 7 is refused, and the other ports' requests are
  // accepted and released. The returned slots go to port 7, whose requests
  // stay stored, until its request region holds all 192 entries. The head
  // refused then must come back after its backoff, or end as a NAK at its
  // limit with the next request of the port presented.
  task automatic full_request_block(int limit);
    mbm_record head;
    longint    full;
    longint    blocked;
    longint    due;
    bit        presented;
    bit        own;

    set_retry(limit, FULL_BACKOFF);
    bench.block_sources[7] = 16'hFFFF;
    bench.release_percent  = 100;
    for (int p = 0; p < PORTS; p++)
      stream(p, NET_REQ, 1000000, 100);
    for (int i = 0; i < 8000 && model.in_port[7][NET_REQ] < REQ_REGION; i++)
      next_cycle();
    full = cycle;
    if (model.in_port[7][NET_REQ] < REQ_REGION)
      model.error($sformatf("cycle %0d: port 7 holds only %0d requests", cycle, model.in_port[7][NET_REQ]));

    // First refusal with the region full
    for (int i = 0; i < 4 * FULL_BACKOFF
                    && (model.last_blocked[7] == null || model.last_blocked[7].last_block_cycle < full); i++)
      next_cycle();
    head = model.last_blocked[7];
    if (head == null || head.last_block_cycle < full) begin
      model.error($sformatf("cycle %0d: port 7 head never refused with %0d requests stored", cycle,
                            model.in_port[7][NET_REQ]));
    end else begin
      blocked = head.last_block_cycle;
      $display("INFO retry limit %0d: port 7 head refused in cycle %0d with %0d requests stored, %0d refusals",
               limit, blocked, model.in_port[7][NET_REQ], head.fresh_blocks);

      // A request of port 7 on the pins again, and the head at its limit NAKed
      due       = blocked + FULL_BACKOFF + HEAD_WAIT_LIMIT;
      presented = 0;
      own       = 0;
      while (cycle <= due && !presented) begin
        next_cycle();
        if (dispatch_req_valid === 1'b1 && flit_net(dispatch_req_flit) == NET_REQ
            && flit_port(dispatch_req_flit) == 7) begin
          presented = 1;
          own       = flit_serial(dispatch_req_flit) == head.serial;
        end
      end
      if (!presented)
        model.error($sformatf("cycle %0d: port 7 presented no request within %0d cycles of the refusal in cycle %0d, backoff %0d",
                              cycle, FULL_BACKOFF + HEAD_WAIT_LIMIT, blocked, FULL_BACKOFF));
      else if (head.fresh_blocks < model.attempt_limit() && !own)
        model.error($sformatf("cycle %0d: port 7 presented another request before its refused head", cycle));
      if (head.fresh_blocks >= model.attempt_limit() && head.state != FLIT_NAKED)
        model.error($sformatf("cycle %0d: port 7 head at its limit of %0d refusals not NAKed (%s)", cycle,
                              limit, head.state.name()));
    end

    // The port's requests follow once they are accepted
    bench.block_sources[7] = '0;
    bench.stop_generation();
    drain(6000);
    bench.release_percent = 0;
    check_idle(32'h0);
  endtask

  task automatic run_full_request_block();
    power_on();
    wait_credits_full(600);
    full_request_block(15);
    full_request_block(1);
  endtask

  // ------------------------------------------------------------------
  // Forward waits at the head of their queue
  // ------------------------------------------------------------------

  // Every flit of the port and network created from `first` on must leave
  // within HEAD_WAIT_LIMIT cycles of reaching the head of its queue, which is
  // the last of the cycle in which the flit before it left, its own cycle on
  // the link and the start of the window. A flit still stored counts up to
  // now.
  function automatic void check_head_waits(int port, int unsigned first, longint from, int net = NET_FWD);
    mbm_record flits [$];
    longint    taken;
    longint    start;
    longint    finish;
    longint    sent;
    longint    longest;
    int        over;
    string     kind;
    collect(port, net, first, flits);
    kind    = (net == int'(NET_RSP)) ? "reply" : (net == int'(NET_REQ)) ? "request" : "forward";
    taken   = from;
    sent    = -1;
    longest = 0;
    over    = 0;
    foreach (flits[i]) begin
      if (flits[i].sent_cycle < 0)
        continue;
      if (flits[i].sent_cycle < sent)
        model.error($sformatf("port %0d %s serial %0d sent before the one created ahead of it", port, kind,
                              flits[i].serial));
      sent   = flits[i].sent_cycle;
      start  = (sent > taken) ? sent : taken;
      finish = (flits[i].dispatched_cycle >= 0) ? flits[i].dispatched_cycle : cycle;
      if (finish - start > longest)
        longest = finish - start;
      if (finish - start > HEAD_WAIT_LIMIT) begin
        if (over < 5)
          model.error($sformatf("port %0d %s serial %0d waited %0d cycles at the head of its queue from cycle %0d, limit %0d",
                                port, kind, flits[i].serial, finish - start, start, HEAD_WAIT_LIMIT));
        over++;
      end
      taken = finish;
    end
    $display("INFO port %0d: %0d %s flits, longest wait at the head %0d cycles (limit %0d), %0d over",
             port, flits.size(), kind, longest, HEAD_WAIT_LIMIT, over);
  endfunction

  // ------------------------------------------------------------------
  // Full forward region with the port's requests arriving
  // ------------------------------------------------------------------

  task automatic run_full_forward();
    int unsigned first;
    longint      from;
    int          quiet;
    power_on();
    wait_credits_full(600);

    // Port 5 fills its forward region while dispatch is stalled
    first = model.created;
    bench.req_ready_percent = 0;
    bench.release_percent   = 100;
    bench.release_delay_max = 1;
    stream(5, NET_FWD, 1000000, 100);
    stream(5, NET_REQ, 1000000, 100);
    quiet = 0;
    for (int i = 0; i < 3000 && quiet < 40; i++) begin
      next_cycle();
      quiet = (model.credits[5][NET_FWD] == 0 && model.in_port[5][NET_FWD] >= FWD_REGION) ? quiet + 1 : 0;
    end
    $display("INFO port 5 holds %0d forwards and %0d requests", model.in_port[5][NET_FWD],
             model.in_port[5][NET_REQ]);
    if (quiet < 40)
      model.error($sformatf("cycle %0d: port 5 forward region not full: %0d forwards, %0d credits", cycle,
                            model.in_port[5][NET_FWD], model.credits[5][NET_FWD]));

    // Dispatch ready every cycle while both keep arriving
    from = cycle;
    bench.req_ready_percent = 100;
    wait_cycles(1500);
    bench.stop_generation();
    drain(4000);
    bench.release_percent   = 0;
    bench.release_delay_max = 0;
    check_head_waits(5, first, from);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Stored forwards while the port's requests stream
  // ------------------------------------------------------------------

  // The requests of the port stream from the store, and the partner never
  // runs out of credit, so one must be accepted in every cycle of the window
  function automatic void stream_rate(int port, int unsigned first, longint start, longint finish);
    mbm_record requests [$];
    int        accepted;
    collect(port, NET_REQ, first, requests);
    accepted = 0;
    foreach (requests[i]) begin
      if (requests[i].dispatched_cycle >= start && requests[i].dispatched_cycle < finish)
        accepted++;
    end
    $display("INFO port %0d: %0d requests accepted in the %0d cycles from cycle %0d", port, accepted,
             finish - start, start);
    if (accepted != finish - start)
      model.error($sformatf("port %0d: %0d requests accepted in the %0d cycles from cycle %0d, expected one per cycle",
                            port, accepted, finish - start, start));
  endfunction

  // The port stores `forwards` forwards and `requests` requests while
  // dispatch is stalled. Then its partner sends a request in every cycle in
  // which it holds a credit, and forwards too if `more` is set, and each
  // request's slot is released on acceptance.
  //
  // With `refuse` set, the oldest stored request is refused once with a
  // backoff of 1 cycle. The rewind reads every stored request again while a
  // new request is written in every cycle, so request reads and writes take
  // both banks, and the forwards in the look-ahead leave meanwhile. The
  // requests then stream at one per cycle with the forward look-ahead empty,
  // and the stored forwards must still win a bank. A core reset first puts
  // every region pointer at 0, because the bank of each pointer decides
  // whether this state is reached.
  task automatic forward_wait_trial(int port, int forwards, int requests, bit more, bit refuse = 0);
    mbm_record   stored [$];
    int unsigned first;
    longint      from;
    if (refuse) begin
      core_reset(10);
      wait_credits_full(600);
      set_retry(3, 1);
    end
    first = model.created;
    bench.req_ready_percent = 0;
    bench.release_percent   = 100;
    bench.release_delay_max = 1;
    stream(port, NET_FWD, forwards, 100);
    stream(port, NET_REQ, requests, 100);
    for (int i = 0; i < 600 && (bench.generate_left[port][NET_FWD] != 0 || bench.generate_left[port][NET_REQ] != 0
                                || bench.pending[bench.lane(port, NET_FWD)].size() != 0
                                || bench.pending[bench.lane(port, NET_REQ)].size() != 0); i++)
      next_cycle();
    wait_cycles(20);
    if (refuse) begin
      collect(port, NET_REQ, first, stored);
      stored.sort() with (item.order);
      bench.block_serials[stored[0].serial] = 1;
    end

    from = cycle;
    bench.req_ready_percent = 100;
    stream(port, NET_REQ, 1000000, 100);
    if (more)
      stream(port, NET_FWD, 1000000, 100);
    wait_cycles(1500);
    bench.stop_generation();
    drain(3000);
    bench.release_percent   = 0;
    bench.release_delay_max = 0;
    if (refuse) begin
      set_retry(3, 16);
      stream_rate(port, first, from + 300, from + 1300);
    end
    check_head_waits(port, first, from);
  endtask

  // The port stores flits of `net` behind a stalled request channel, 20
  // forwards or 24 requests, and 98 replies then enter it while its reply
  // channel stalls for 20 cycles. With both channels ready, a reply is
  // written and another read in every cycle, and each read of `net` must
  // still win its bank in turn.
  task automatic reply_stream_trial(int port, int net);
    int unsigned first;
    longint      from;
    int          delay_max;

    // Replies owed to held requests of the other ports
    bench.hold_replies = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (p != port)
        stream(p, NET_REQ, 14, 100);
    end
    wait_held(14 * (PORTS - 1), 2000);
    bench.hold_replies = 0;

    // Flits behind the stalled request channel
    first = model.created;
    bench.req_ready_percent = 0;
    bench.release_percent   = 100;
    stream(port, net, (net == int'(NET_REQ)) ? SLOT_QUOTA : 20, 100);
    for (int i = 0; i < 600 && (bench.generate_left[port][net] != 0
                                || bench.pending[bench.lane(port, net)].size() != 0); i++)
      next_cycle();

    // Reply backlog in the store, then both channels ready
    delay_max               = bench.reply_delay_max;
    bench.rsp_ready_percent = 0;
    bench.reply_port        = port;
    bench.reply_delay_max   = 0;
    bench.release_held(rng, 14 * (PORTS - 1), 0, cycle);
    wait_cycles(20);
    bench.rsp_ready_percent = 100;
    from = cycle;
    bench.req_ready_percent = 100;
    drain(3000);
    bench.reply_port      = -1;
    bench.reply_delay_max = delay_max;
    bench.release_percent = 0;
    check_head_waits(port, first, from, net);
  endtask

  // The port stores 96 replies and uses its forward credits while both
  // dispatch channels stall. Once they are ready, its partner sends a forward
  // in every cycle, so a forward is written and another read in every cycle,
  // and each reply read must still win its bank in turn.
  task automatic forward_stream_trial(int port);
    int unsigned first;
    longint      from;
    int          delay_max;

    // Replies owed to held requests of every port
    bench.hold_replies = 1;
    for (int p = 0; p < PORTS; p++)
      stream(p, NET_REQ, 12, 100);
    wait_held(12 * PORTS, 2000);
    bench.hold_replies = 0;

    // Replies and forwards stored behind both stalled channels
    first                   = model.created;
    delay_max               = bench.reply_delay_max;
    bench.req_ready_percent = 0;
    bench.rsp_ready_percent = 0;
    bench.reply_port        = port;
    bench.reply_delay_max   = 0;
    bench.release_held(rng, 12 * PORTS, 0, cycle);
    stream(port, NET_FWD, 1000000, 100);
    for (int i = 0; i < 1000 && (bench.reply_jobs.size() != 0 || model.credits[port][NET_FWD] != 0
                                 || bench.pending[bench.lane(port, NET_RSP)].size() != 0); i++)
      next_cycle();
    wait_cycles(20);

    // Forwards stream through the store while the replies wait
    from = cycle;
    bench.req_ready_percent = 100;
    bench.rsp_ready_percent = 100;
    wait_cycles(400);
    bench.stop_generation();
    drain(3000);
    bench.reply_port      = -1;
    bench.reply_delay_max = delay_max;
    check_head_waits(port, first, from, NET_RSP);
  endtask

  task automatic run_forward_wait();
    power_on();
    wait_credits_full(600);
    forward_wait_trial(1, 17, 8, 0);
    forward_wait_trial(1, 17, 9, 0);
    forward_wait_trial(1, 17, 8, 1);
    forward_wait_trial(1, 17, 9, 1);
    forward_wait_trial(1, 17, 6, 0, 1);
    forward_wait_trial(0, 17, 6, 0, 1);

    // The partition-level mutants are placed in port 0
    reply_stream_trial(0, NET_FWD);
    reply_stream_trial(7, NET_FWD);
    reply_stream_trial(0, NET_REQ);
    reply_stream_trial(7, NET_REQ);
    forward_stream_trial(0);
    forward_stream_trial(7);
    check_idle(32'h0);
  endtask

  // ------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------

  string runs [$];
  int    start;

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

    // A list of runs goes one after another, each from its own power-on
    runs = {};
    start = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        runs.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (runs[i]) begin
      if (i > 0) begin
        $display("BENCH next run %s at cycle %0d", runs[i], cycle);
        model.clear_state();
        bench.clear_traffic();
        bench.set_defaults();
      end
      case (runs[i])
        "workload":           run_workload();
        "latency":            run_latency();
        "credits":            run_credits();
        "block":              run_block();
        "spill":              run_spill();
        "ring_full":          run_ring_full();
        "axi_errors":         run_axi_errors();
        "core_reset":         run_core_reset();
        "apb_reset":          run_apb_reset();
        "registers":          run_registers();
        "random":             run_random();
        "two_stream":         run_two_stream();
        "credit_pulse":       run_credit_pulse();
        "reset_edges":        run_reset_edges();
        "full_request_block": run_full_request_block();
        "full_forward":       run_full_forward();
        "forward_wait":       run_forward_wait();
        "reset_pulse":        run_reset_pulse();
        default:              model.error($sformatf("unknown run %s", runs[i]));
      endcase
    end
    finish_run();
  end

endmodule
