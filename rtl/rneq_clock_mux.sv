// ============================================================================
// rneq_clock_mux.sv: static 2:1 clock select from kit cells
// ============================================================================

module rneq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Kit cells are instantiated so that synthesis keeps one known gate in
  // the clock path. The library has no 2:1 multiplexer, so an AO22 with an
  // inverted select stands in. The select must be static while either
  // clock runs, because the AO22 form can glitch when it changes.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
