// ============================================================================
// rneq_slice_step_pair.sv: step outputs alike under the weight 15 relation
// ============================================================================

// Two frozen steps get the same samples, states, bank and scale. Their
// weights are equal but for the Booth digits of weight 15 (unit 2, state 1)
// in bank 0 and the offset of unit 2 in bank 0, which differs by the
// correction of those digits. When the step of bank 0 sees a zero state 1,
// both must give the same states and clamp flags two edges later.
module rneq_slice_step_pair (
  input  logic                      clk,
  input  logic [5:0]                sample_now,
  input  logic [5:0]                sample_next,
  input  logic [2:0][3:0]           state_in,
  input  logic                      bank,
  input  logic [1:0][2:0][4:0][5:0] booth,
  input  logic [1:0][2:0][10:0]     offset,
  input  logic [5:0]                other_digits,
  input  logic [2:0]                scale
);

  logic [1:0][2:0][4:0][5:0] other_booth;
  logic [1:0][2:0][10:0]     other_offset;
  logic [10:0]               correction;
  logic [10:0]               other_correction;

  assign correction       = ({11{booth[0][2][3][2]}} & 11'd31) + ({11{booth[0][2][3][5]}} & 11'd124);
  assign other_correction = ({11{other_digits[2]}} & 11'd31) + ({11{other_digits[5]}} & 11'd124);

  always_comb begin
    other_booth          = booth;
    other_booth[0][2][3] = other_digits;
    other_offset         = offset;
    other_offset[0][2]   = offset[0][2] + correction - other_correction;
  end

  logic [2:0][3:0] frozen_state;
  logic [2:0]      frozen_clamp;
  logic [2:0][3:0] other_state;
  logic [2:0]      other_clamp;

  rneq_step u_frozen (
    .clk         (clk),
    .sample_now  (sample_now),
    .sample_next (sample_next),
    .state_in    (state_in),
    .bank        (bank),
    .booth       (booth),
    .offset      (offset),
    .scale       (scale),
    .state_out   (frozen_state),
    .clamp       (frozen_clamp)
  );

  rneq_step u_other (
    .clk         (clk),
    .sample_now  (sample_now),
    .sample_next (sample_next),
    .state_in    (state_in),
    .bank        (bank),
    .booth       (other_booth),
    .offset      (other_offset),
    .scale       (scale),
    .state_out   (other_state),
    .clamp       (other_clamp)
  );

  // premise of the last two edges
  logic [1:0] premise;

  initial premise = 2'b00;

  // The negative control drops the zero state.
  always_ff @(posedge clk) begin
`ifdef STATE1_FREE
    premise <= {premise[0], 1'b1};
`else
    premise <= {premise[0], bank || state_in[1] == 4'd0};
`endif
  end

  always_comb begin
    if (premise[1])
      assert (frozen_state == other_state && frozen_clamp == other_clamp);
  end

  // sums of the first stage
  for (genvar u = 0; u < 3; u++) begin : g_unit
    always_comb begin
      if (premise[0])
        assert (u_frozen.g_unit[u].partial_sum + {u_frozen.g_unit[u].partial_carry, 2'b00} ==
                u_other.g_unit[u].partial_sum + {u_other.g_unit[u].partial_carry, 2'b00});
    end
  end

endmodule
