// ------------------------------------------------------------------
// mbm_reset_gate.sv : output enable gate beside one load
// ------------------------------------------------------------------

module mbm_reset_gate (
  input  logic rst_n,
  input  logic reset_done,
  output logic enable
);

  // A kit cell, so that synthesis keeps one gate for each load and rst_n
  // reaches every load through a gate placed beside it.
  AND2x2_ASAP7_75t_R u_and (
    .A (rst_n),
    .B (reset_done),
    .Y (enable)
  );

endmodule
