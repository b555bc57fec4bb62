// ------------------------------------------------------------------
// cell_models.sv : behavioural ASAP7 gate and buffer for local runs
// ------------------------------------------------------------------

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule

module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
