// ============================================================================
// rneq_proof_clock.v: clock and start-up reset of multiclock proofs
// ============================================================================

// The proofs run with multiclock on, where every solver step is half a clock
// period. This module is read as plain Verilog, because only that front end
// takes $global_clock.
module rneq_proof_clock (
  input            clk,
  input            rst_n,
  output reg [1:0] edges
);

  reg past_clk;

  initial edges = 2'd0;
  initial past_clk = 1'b1;

  // rising edges of clk, counted up to three
  always @($global_clock) begin
    past_clk <= clk;
    if (clk && !past_clk && edges != 2'd3)
      edges <= edges + 2'd1;
  end

  // clk starts low and toggles on every step. rst_n is held low up to the
  // first rising edge only, because the test-mode reset bypass can give a
  // reset of one edge.
  always @* begin
    assume (clk != past_clk);
    if (edges == 2'd0 && !clk)
      assume (!rst_n);
  end

endmodule
