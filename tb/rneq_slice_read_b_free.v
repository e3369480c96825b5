// ============================================================================
// rneq_slice_read_b_free.v: free synchronizer and macro outputs
// ============================================================================

// Read as plain Verilog, because only that front end takes $anyseq.
module rneq_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  assign q = $anyseq;

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule
