// ------------------------------------------------------------------
// xprop_port_tb.sv : partition control outputs known after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_port_tb;

  localparam real PERIOD_NS     = 1.111;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  IDLE_CYCLES   = 1000;
  localparam int  SLOT_QUOTA    = 24;
  localparam int  REPORT_LIMIT  = 20;

  logic tb_clock = 1'b0;
  always #(PERIOD_NS / 2) tb_clock = ~tb_clock;

  `include "dut.svh"

  int cycle;
  int checked;
  int unknown;
  int misses;
  int start_unknown;
  int known_from;

  task automatic check(string name, logic [31:0] value, bit counted);
    if ($isunknown(value)) begin
      unknown++;
      if (counted) begin
        misses++;
        if (misses <= REPORT_LIMIT)
          $display("MISS cycle %0d: %s is %b", cycle, name, value);
      end
    end
    checked += counted;
  endtask

  task automatic sample(bit counted);
    unknown = 0;
    check("link_rx_credit", link_rx_credit, counted);
    check("link_tx_valid", link_tx_valid, counted);
    check("head_req_valid", head_req_valid, counted);
    check("head_req_next_valid", head_req_next_valid, counted);
    check("head_req_epoch", head_req_epoch, counted);
    check("head_fwd_valid", head_fwd_valid, counted);
    check("head_fwd_next_valid", head_fwd_next_valid, counted);
    check("head_rsp_valid", head_rsp_valid, counted);
    check("head_rsp_next_valid", head_rsp_next_valid, counted);
    check("spill_valid", spill_valid, counted);
    check("refill_credit", refill_credit, counted);
    check("slot_used", slot_used, counted);
    check("slot_return", slot_return, counted);
    check("status_flit_error", status_flit_error, counted);
    check("status_ring_busy", status_ring_busy, counted);
    check("spare_out", spare_out, counted);
  endtask

  // Idle inputs
  // Register defaults: RETRY 0x1003 (limit 3, backoff 16), rings of size 0
  initial begin
    rst              = 1'b1;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    link_rx_flit     = '0;
    link_rx_valid    = 1'b0;
    link_rx_ready    = 1'b0;
    link_tx_credit   = 1'b0;
    grant_req        = 1'b0;
    grant_fwd        = 1'b0;
    grant_rsp        = 1'b0;
    outcome_valid    = 1'b0;
    outcome_block    = 1'b0;
    spill_grant      = 1'b0;
    refill_valid     = 1'b0;
    refill_kind      = '0;
    refill_flit      = '0;
    slot_grant       = 1'b0;
    cfg_spill_enable = 1'b0;
    spare_in         = '0;
    cfg_retry_limit  = 4'd3;
    cfg_backoff      = 8'd16;
    cfg_ring_size    = '0;
  end

  // Reset and traffic-free run
  // Cycles count from the start of the reset. After it the top hands the
  // port its slot quota, one per cycle, and the link layer raises its
  // ready, so credits are returned.
  initial begin
    checked = 0;
    misses = 0;
    known_from = -1;
    #(PERIOD_NS / 4);
    cycle = 0;
    sample(1'b0);
    start_unknown = unknown;

    for (cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge tb_clock);
      sample(cycle > RESET_CYCLES + SETTLE_CYCLES);
      if (unknown != 0)
        known_from = -1;
      else if (known_from < 0)
        known_from = cycle;
      rst = (cycle < RESET_CYCLES);
      link_rx_ready = !rst;
      slot_grant = (cycle > RESET_CYCLES) && (cycle <= RESET_CYCLES + SLOT_QUOTA);
    end

    $display("control outputs: %0d unknown at the start, all known from cycle %0d (-1: never), reset released at cycle %0d",
             start_unknown, known_from, RESET_CYCLES);
    if (start_unknown == 0)
      $error("XPROP FAIL: no control output started unknown, so the run proves nothing");
    else if (misses != 0 || checked == 0)
      $error("XPROP FAIL: %0d unknown of %0d output samples", misses, checked);
    else
      $display("XPROP PASS: %0d output samples known over %0d cycles after reset", checked, IDLE_CYCLES - SETTLE_CYCLES);
    $finish;
  end

endmodule
