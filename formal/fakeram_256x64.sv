// ------------------------------------------------------------------
// fakeram_256x64.sv : SRAM macro with free read data
// ------------------------------------------------------------------

// The read data is left undriven, so the proof takes it as a free value
// in every cycle. No control register of the queue store reads it.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

endmodule
