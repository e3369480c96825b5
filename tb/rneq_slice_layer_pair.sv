// ============================================================================
// rneq_slice_layer_pair.sv: two output layers under the equal input relation
// ============================================================================

module rneq_slice_layer_pair (
  input  logic                 clk,
  input  logic [1:0][2:0][3:0] state,
  input  logic [1:0][2:0][5:0] booth,
  input  logic [1:0][9:0]      offset
);

  logic [1:0][9:0] soft_value;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    rneq_output u_output (
      .clk        (clk),
      .state      (state[c]),
      .booth      (booth[c]),
      .offset     (offset[c]),
      .soft_value (soft_value[c])
    );
  end

  rneq_slice_layer_relation u_relation (
    .clk        (clk),
    .state      (state),
    .booth      (booth),
    .offset     (offset),
    .soft_value (soft_value)
  );

  // --------------------------------------------------------------------------
  // Value about to be registered
  // --------------------------------------------------------------------------

  // The relation is checked on the value that the layer is about to
  // register, in the same cycle, because a check one edge later is far
  // slower to solve.
  logic [1:0][9:0] next_value;
  logic [1:0][9:0] value_q;
  logic            known;

  for (genvar c = 0; c < 2; c++) begin : g_next
    assign next_value[c] = g_copy[c].u_output.sum_4 + g_copy[c].u_output.carry_4;
  end

  initial known = 1'b0;

  always_ff @(posedge clk) begin
    value_q <= next_value;
    known   <= 1'b1;
  end

  always_comb begin
    if (!known)
      assume (soft_value[0] == soft_value[1]);
    if (known)
      assert (soft_value == value_q);
    if (u_relation.alike)
      assert (next_value[0] == next_value[1]);
  end

endmodule
