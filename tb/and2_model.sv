// ------------------------------------------------------------------
// and2_model.sv : behavioural ASAP7 AND gate for local runs
// ------------------------------------------------------------------

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule
