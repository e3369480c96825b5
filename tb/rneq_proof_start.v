// ============================================================================
// rneq_proof_start.v: first step of a proof
// ============================================================================

// Read as plain Verilog, because only that front end takes $initstate.
module rneq_proof_start (
  output first
);

  assign first = $initstate;

endmodule
