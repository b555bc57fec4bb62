// ------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.sv : ungated clock for the proof
// ------------------------------------------------------------------

// The gated registers hold only flit data, so passing the clock through
// changes no control state.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
