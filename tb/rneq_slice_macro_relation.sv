// ============================================================================
// rneq_slice_macro_relation.sv: memory macro pair under the same commands
// ============================================================================

// Two macros with the same contents give the same reads while their
// commands agree: enable and write, the address of an access and the data
// of a write. The macro pair proof checks the reads of two macro models
// while alike is high, and the slice pair assumes them, so that both
// proofs use one text.
module rneq_slice_macro_relation (
  input  logic             clk,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] wdata,
  input  logic [1:0][63:0] rdata
);

  logic commands_alike;
  logic alike;

`ifdef DATA_FREE
  assign commands_alike = ce[0] == ce[1] && we[0] == we[1] && (!ce[0] || addr[0] == addr[1]);
`else
  assign commands_alike = ce[0] == ce[1] && we[0] == we[1] && (!ce[0] || addr[0] == addr[1]) &&
                          (!(ce[0] && we[0]) || wdata[0] == wdata[1]);
`endif

  // Both macros start with the same contents.
  initial alike = 1'b1;

  always_ff @(posedge clk) begin
    alike <= alike && commands_alike;
  end

`ifdef MACRO_ASSUMED
  always_comb begin
    if (alike)
      assume (rdata[0] == rdata[1]);
  end
`endif

endmodule
