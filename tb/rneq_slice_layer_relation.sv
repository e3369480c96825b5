// ============================================================================
// rneq_slice_layer_relation.sv: output layer pair with equal inputs
// ============================================================================

// The fact is asserted on two output layers of the RTL and assumed on the
// free layers of the slice pair, so that both proofs use one text.
module rneq_slice_layer_relation (
  input  logic                 clk,
  input  logic [1:0][2:0][3:0] state,
  input  logic [1:0][2:0][5:0] booth,
  input  logic [1:0][9:0]      offset,
  input  logic [1:0][9:0]      soft_value
);

  logic alike;
  logic alike_out;

`ifdef OFFSET_FREE
  assign alike = state[0] == state[1] && booth[0] == booth[1];
`else
  assign alike = state[0] == state[1] && booth[0] == booth[1] && offset[0] == offset[1];
`endif

  // Both layers start from the same state.
  initial alike_out = 1'b1;

  always_ff @(posedge clk) begin
    alike_out <= alike;
  end

  always_comb begin
    if (alike_out)
`ifdef LAYER_ASSUMED
      assume (soft_value[0] == soft_value[1]);
`else
      assert (soft_value[0] == soft_value[1]);
`endif
  end

endmodule
