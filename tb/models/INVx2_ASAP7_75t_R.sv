// ============================================================================
// INVx2_ASAP7_75t_R.sv : inverter of the ASAP7 kit
// ============================================================================

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
