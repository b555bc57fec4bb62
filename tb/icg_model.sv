// ------------------------------------------------------------------
// icg_model.sv : behavioural ASAP7 clock gate for local runs
// ------------------------------------------------------------------

module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // The latch takes a non-blocking assignment. With a blocking one the
  // two-state simulator let gated registers load on the next cycle's enable.
  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
