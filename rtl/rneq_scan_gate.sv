// ============================================================================
// rneq_scan_gate.sv: scan data gated by the scan enable
// ============================================================================

module rneq_scan_gate (
  input  logic scan_en,
  input  logic d,
  output logic q
);

  // A kit cell, so that scan stitching can find it and rewire its data input
  // while the gate itself stays as written.
  AND2x2_ASAP7_75t_R u_and (
    .A (scan_en),
    .B (d),
    .Y (q)
  );

endmodule
