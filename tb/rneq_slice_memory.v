// ============================================================================
// rneq_slice_memory.v: free memory outputs for the slice proofs
// ============================================================================

// Read as plain Verilog, because only that front end takes $anyseq. The
// proof ties the outputs of the two slices' memories together.
module rneq_sram (
  input         clk,
  input         rst_n,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata,
  input         bist_enable,
  input         bist_write,
  input         bist_read,
  input         bist_data,
  input  [7:0]  bist_addr,
  input         bist_clear,
  output        bist_fail
);

  assign rdata     = $anyseq;
  assign bist_fail = $anyseq;

endmodule
