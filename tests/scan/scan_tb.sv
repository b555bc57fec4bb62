// ------------------------------------------------------------------
// scan_tb.sv : shift simulation through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD_NS    = 10.0;
  localparam int  PATTERN_BITS = 256;
  localparam int  REPORT_LIMIT = 20;

  // Every clock input follows tb_clock, which falls first so that the
  // first scan bit is set up ahead of the first rising edge.
  logic tb_clock = 1'b1;
  always #(PERIOD_NS / 2) tb_clock = ~tb_clock;

  `include "dut.svh"

  // Pattern
  // A hash of chain and cycle gives each chain its own irregular stream.
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] value;
    value = 32'h9e3779b9 * (chain + 1) ^ 32'h85ebca6b * (cycle + 7);
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  int longest;
  int cycles;
  int compared [CHAINS];
  int ones [CHAINS];
  int misses;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
      compared[chain] = 0;
      ones[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;
    misses = 0;

    scan_en   = 1'b1;
    test_mode = 1'b1;

    // Shift
    // At falling edge n the chain output shows the bit driven at falling
    // edge n - length, inverted where the chain inverts.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge tb_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          automatic bit expected = pattern(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          ones[chain] += expected;
          if (scan_out[chain] !== expected) begin
            misses++;
            if (misses <= REPORT_LIMIT)
              $display("MISS chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        if (cycle < cycles)
          scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Result
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverts %0d, %0d bits compared, %0d ones",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain], compared[chain], ones[chain]);
      if (compared[chain] < PATTERN_BITS || ones[chain] == 0 || ones[chain] == compared[chain]) begin
        misses++;
        $display("MISS chain %0d: the pattern did not pass", chain);
      end
    end
    if (misses != 0) begin
      $error("SCAN FAIL: %0d misses over %0d shift cycles", misses, cycles);
    end else begin
      $display("SCAN PASS: %0d chains over %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
