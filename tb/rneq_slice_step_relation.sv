// ============================================================================
// rneq_slice_step_relation.sv: step pair relation and zero unit
// ============================================================================

// Index 0 is the frozen step and index 1 the other. The facts are asserted
// on two steps of the RTL and assumed on the free steps of the slice pair,
// so that both proofs use one text.
module rneq_slice_step_relation (
  input  logic                           clk,
  input  logic [1:0][5:0]                sample_now,
  input  logic [1:0][5:0]                sample_next,
  input  logic [1:0][2:0][3:0]           state_in,
  input  logic [1:0]                     bank,
  input  logic [1:0][1:0][2:0][4:0][5:0] booth,
  input  logic [1:0][1:0][2:0][10:0]     offset,
  input  logic [1:0][2:0]                scale,
  input  logic [1:0][2:0][3:0]           state_out,
  input  logic [1:0][2:0]                clamp
);

  // --------------------------------------------------------------------------
  // Inputs of the first stage
  // --------------------------------------------------------------------------

  // The copies may differ only in the digits of weight 15 (unit 2, state 1)
  // of bank 0 and in the offset of unit 2 of bank 0, which makes up for the
  // correction of those digits.
  logic        common;
  logic [10:0] correction;
  logic [10:0] other_correction;
  logic        related;
  logic        unit2_alike;
  logic [2:0]  zero;

  assign common = sample_now[0] == sample_now[1] && sample_next[0] == sample_next[1] &&
                  state_in[0] == state_in[1] && bank[0] == bank[1];

  assign correction       = ({11{booth[0][0][2][3][2]}} & 11'd31) + ({11{booth[0][0][2][3][5]}} & 11'd124);
  assign other_correction = ({11{booth[1][0][2][3][2]}} & 11'd31) + ({11{booth[1][0][2][3][5]}} & 11'd124);

  assign related = common &&
                   booth[0][1] == booth[1][1] && offset[0][1] == offset[1][1] &&
                   booth[0][0][1:0] == booth[1][0][1:0] && offset[0][0][1:0] == offset[1][0][1:0] &&
                   booth[0][0][2][2:0] == booth[1][0][2][2:0] && booth[0][0][2][4] == booth[1][0][2][4] &&
                   offset[1][0][2] == offset[0][0][2] + correction - other_correction;

`ifdef STATE1_FREE
  assign unit2_alike = related;
`else
  assign unit2_alike = related && (bank[0] || state_in[0][1] == 4'd0 || booth[0][0][2][3] == booth[1][0][2][3]);
`endif

  // A unit with zero digits sums 640 from the inverted sign bits of its
  // sample rows, which an offset of 1408 (-640) cancels.
  for (genvar u = 0; u < 3; u++) begin : g_unit
`ifdef BIAS_FREE
    assign zero[u] = booth[0][bank[0]][u] == '0;
`else
    assign zero[u] = booth[0][bank[0]][u] == '0 && offset[0][bank[0]][u] == 11'd1408;
`endif
  end

  // --------------------------------------------------------------------------
  // Outputs two edges later
  // --------------------------------------------------------------------------

  logic [2:0] alike_sum;
  logic [2:0] alike_out;
  logic [2:0] zero_sum;
  logic [2:0] zero_out;

  // Both steps start from the same state.
  initial begin
    alike_sum = '1;
    alike_out = '1;
    zero_sum  = '0;
    zero_out  = '0;
  end

  // The second stage reads the scale one edge after the first.
  always_ff @(posedge clk) begin
    alike_sum <= {unit2_alike, related, related};
    alike_out <= alike_sum & {3{scale[0] == scale[1]}};
    zero_sum  <= zero;
    zero_out  <= zero_sum;
  end

  for (genvar u = 0; u < 3; u++) begin : g_check
    always_comb begin
`ifdef STEP_ASSUMED
      if (alike_out[u])
        assume (state_out[0][u] == state_out[1][u] && clamp[0][u] == clamp[1][u]);
`ifndef ZERO_FREE
      if (zero_out[u])
        assume (state_out[0][u] == 4'd0 && !clamp[0][u]);
`endif
`else
      if (alike_out[u])
        assert (state_out[0][u] == state_out[1][u] && clamp[0][u] == clamp[1][u]);
      if (zero_out[u])
        assert (state_out[0][u] == 4'd0 && !clamp[0][u]);
`endif
    end
  end

endmodule
