// ============================================================================
// rneq_lockup.sv: scan lockup latch, transparent while clk is low
// ============================================================================

module rneq_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The kit latch is placed by hand because Verilator gives an always_latch
  // the new value at the clock edge, where the cell keeps the old one.
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
