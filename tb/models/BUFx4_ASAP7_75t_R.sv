// ============================================================================
// BUFx4_ASAP7_75t_R.sv : buffer of the ASAP7 kit
// ============================================================================

module BUFx4_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule
