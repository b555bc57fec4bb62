// ------------------------------------------------------------------
// xprop_top_tb.sv : top control outputs known after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_top_tb;

  localparam real CLK_PERIOD_NS  = 1.111;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.7;
  localparam int  RESET_CYCLES   = 16;
  localparam int  PRESET_CYCLES  = 4;
  localparam int  SETTLE_CYCLES  = 10;
  localparam int  PSETTLE_CYCLES = 4;
  localparam int  IDLE_CYCLES    = 2000;
  localparam int  REPORT_LIMIT   = 20;

  // The APB clock starts on an odd offset so that its edges drift against clk
  logic tb_clock = 1'b0;
  logic tb_pclock = 1'b0;
  always #(CLK_PERIOD_NS / 2) tb_clock = ~tb_clock;
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) tb_pclock = ~tb_pclock;
  end

  `include "dut.svh"

  int  cycle;
  int  pcycle;
  int  checked;
  int  unknown;
  int  misses;
  int  start_unknown;
  int  known_from;
  int  pknown_from;
  bit  done;

  task automatic check(string name, logic [31:0] value, bit counted, int at);
    if ($isunknown(value)) begin
      unknown++;
      if (counted) begin
        misses++;
        if (misses <= REPORT_LIMIT)
          $display("MISS cycle %0d: %s is %b", at, name, value);
      end
    end
    checked += counted;
  endtask

  // Outputs on clk
  task automatic sample_core(bit counted);
    check("link0_rx_credit", link0_rx_credit, counted, cycle);
    check("link1_rx_credit", link1_rx_credit, counted, cycle);
    check("link2_rx_credit", link2_rx_credit, counted, cycle);
    check("link3_rx_credit", link3_rx_credit, counted, cycle);
    check("link4_rx_credit", link4_rx_credit, counted, cycle);
    check("link5_rx_credit", link5_rx_credit, counted, cycle);
    check("link6_rx_credit", link6_rx_credit, counted, cycle);
    check("link7_rx_credit", link7_rx_credit, counted, cycle);
    check("link0_tx_valid", link0_tx_valid, counted, cycle);
    check("link1_tx_valid", link1_tx_valid, counted, cycle);
    check("link2_tx_valid", link2_tx_valid, counted, cycle);
    check("link3_tx_valid", link3_tx_valid, counted, cycle);
    check("link4_tx_valid", link4_tx_valid, counted, cycle);
    check("link5_tx_valid", link5_tx_valid, counted, cycle);
    check("link6_tx_valid", link6_tx_valid, counted, cycle);
    check("link7_tx_valid", link7_tx_valid, counted, cycle);
    check("dispatch_req_valid", dispatch_req_valid, counted, cycle);
    check("dispatch_rsp_valid", dispatch_rsp_valid, counted, cycle);
    check("axi_awvalid", axi_awvalid, counted, cycle);
    check("axi_wvalid", axi_wvalid, counted, cycle);
    check("axi_bready", axi_bready, counted, cycle);
    check("axi_arvalid", axi_arvalid, counted, cycle);
    check("axi_rready", axi_rready, counted, cycle);
    check("axi_awid", axi_awid, counted, cycle);
    check("axi_awlen", axi_awlen, counted, cycle);
    check("axi_awsize", axi_awsize, counted, cycle);
    check("axi_awburst", axi_awburst, counted, cycle);
    check("axi_wstrb", axi_wstrb, counted, cycle);
    check("axi_wlast", axi_wlast, counted, cycle);
    check("axi_arid", axi_arid, counted, cycle);
    check("axi_arlen", axi_arlen, counted, cycle);
    check("axi_arsize", axi_arsize, counted, cycle);
    check("axi_arburst", axi_arburst, counted, cycle);
  endtask

  // Outputs on pclk
  task automatic sample_apb(bit counted);
    check("apb_pready", apb_pready, counted, pcycle);
    check("apb_pslverr", apb_pslverr, counted, pcycle);
  endtask

  // Idle inputs
  initial begin
    rst_n                 = 1'b0;
    presetn               = 1'b0;
    scan_en               = 1'b0;
    test_mode             = 1'b0;
    scan_in               = '0;
    link0_rx_ready        = 1'b0;
    link1_rx_ready        = 1'b0;
    link2_rx_ready        = 1'b0;
    link3_rx_ready        = 1'b0;
    link4_rx_ready        = 1'b0;
    link5_rx_ready        = 1'b0;
    link6_rx_ready        = 1'b0;
    link7_rx_ready        = 1'b0;
    dispatch_req_ready    = 1'b1;
    dispatch_req_block    = 1'b0;
    dispatch_slot_release = 1'b0;
    dispatch_rsp_ready    = 1'b1;
    axi_awready           = 1'b1;
    axi_wready            = 1'b1;
    axi_arready           = 1'b1;
    axi_bvalid            = 1'b0;
    axi_rvalid            = 1'b0;
    apb_psel              = 1'b0;
    apb_penable           = 1'b0;
    apb_pwrite            = 1'b0;
  end

  // Start state
  initial begin
    checked = 0;
    misses = 0;
    done = 1'b0;
    #(CLK_PERIOD_NS / 4);
    cycle = 0;
    pcycle = 0;
    unknown = 0;
    sample_core(1'b0);
    sample_apb(1'b0);
    start_unknown = unknown;
  end

  // Core reset and idle run
  // Cycles count from the start of the reset. The link partners leave
  // reset with the MBM and raise their ready.
  initial begin
    known_from = -1;
    #(CLK_PERIOD_NS / 2);
    for (cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge tb_clock);
      unknown = 0;
      sample_core(cycle > RESET_CYCLES + SETTLE_CYCLES);
      if (unknown != 0)
        known_from = -1;
      else if (known_from < 0)
        known_from = cycle;
      rst_n = (cycle >= RESET_CYCLES);
      link0_rx_ready = rst_n;
      link1_rx_ready = rst_n;
      link2_rx_ready = rst_n;
      link3_rx_ready = rst_n;
      link4_rx_ready = rst_n;
      link5_rx_ready = rst_n;
      link6_rx_ready = rst_n;
      link7_rx_ready = rst_n;
    end
    done = 1'b1;
  end

  // APB reset and idle run
  initial begin
    pknown_from = -1;
    #(CLK_PERIOD_NS / 2);
    for (pcycle = 1; !done; pcycle++) begin
      @(negedge tb_pclock);
      unknown = 0;
      sample_apb(pcycle > PRESET_CYCLES + PSETTLE_CYCLES);
      if (unknown != 0)
        pknown_from = -1;
      else if (pknown_from < 0)
        pknown_from = pcycle;
      presetn = (pcycle >= PRESET_CYCLES);
    end
  end

  // Result
  initial begin
    wait (done);
    $display("control outputs: %0d unknown at the start, clk outputs known from cycle %0d (rst_n released at %0d), pclk outputs known from cycle %0d (presetn released at %0d), -1 for never",
             start_unknown, known_from, RESET_CYCLES, pknown_from, PRESET_CYCLES);
    if (start_unknown == 0)
      $error("XPROP FAIL: no control output started unknown, so the run proves nothing");
    else if (misses != 0 || checked == 0 || known_from < 0 || pknown_from < 0)
      $error("XPROP FAIL: %0d unknown of %0d output samples", misses, checked);
    else
      $display("XPROP PASS: %0d output samples known over %0d clk cycles after reset", checked, IDLE_CYCLES - SETTLE_CYCLES);
    $finish;
  end

endmodule
