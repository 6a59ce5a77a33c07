// ============================================================================
// ktr_clock_mux.sv : static test clock select from kit cells
// ============================================================================

module ktr_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // Kit cells are instantiated by hand to keep the output pin name for the
  // constraints. The select is static in every mode and needs no glitch-free
  // switch.
  logic select_functional;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (select_test),
    .B1 (clk_functional),
    .B2 (select_functional),
    .Y  (clk_out)
  );

endmodule
