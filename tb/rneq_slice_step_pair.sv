// ============================================================================
// rneq_slice_step_pair.sv: two recursion steps under the pair relation
// ============================================================================

// In a cycle with pick high, the second copy takes the inputs of the first,
// but for free digits of weight 15 in bank 0 and the offset of unit 2 in
// bank 0 that makes up for them. Every related pair is such a pair. In any
// other cycle it takes free inputs that are not related. Both copies have
// their own scale.
module rneq_slice_step_pair (
  input  logic                           clk,
  input  logic                           pick,
  input  logic [1:0][5:0]                sample_now,
  input  logic [1:0][5:0]                sample_next,
  input  logic [1:0][2:0][3:0]           state_in,
  input  logic [1:0]                     bank,
  input  logic [1:0][1:0][2:0][4:0][5:0] booth,
  input  logic [1:0][1:0][2:0][10:0]     offset,
  input  logic [5:0]                     other_digits,
  input  logic [1:0][2:0]                scale
);

  logic [1:0][5:0]                pair_now;
  logic [1:0][5:0]                pair_next;
  logic [1:0][2:0][3:0]           pair_state;
  logic [1:0]                     pair_bank;
  logic [1:0][1:0][2:0][4:0][5:0] pair_booth;
  logic [1:0][1:0][2:0][10:0]     pair_offset;
  logic [10:0]                    correction;
  logic [10:0]                    other_correction;

  assign correction       = ({11{booth[0][0][2][3][2]}} & 11'd31) + ({11{booth[0][0][2][3][5]}} & 11'd124);
  assign other_correction = ({11{other_digits[2]}} & 11'd31) + ({11{other_digits[5]}} & 11'd124);

  always_comb begin
    pair_now    = sample_now;
    pair_next   = sample_next;
    pair_state  = state_in;
    pair_bank   = bank;
    pair_booth  = booth;
    pair_offset = offset;
    if (pick) begin
      pair_now[1]             = sample_now[0];
      pair_next[1]            = sample_next[0];
      pair_state[1]           = state_in[0];
      pair_bank[1]            = bank[0];
      pair_booth[1]           = booth[0];
      pair_booth[1][0][2][3]  = other_digits;
      pair_offset[1]          = offset[0];
      pair_offset[1][0][2]    = offset[0][0][2] + correction - other_correction;
    end
  end

  logic [1:0][2:0][3:0] state_out;
  logic [1:0][2:0]      clamp;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    rneq_step u_step (
      .clk         (clk),
      .sample_now  (pair_now[c]),
      .sample_next (pair_next[c]),
      .state_in    (pair_state[c]),
      .bank        (pair_bank[c]),
      .booth       (pair_booth[c]),
      .offset      (pair_offset[c]),
      .scale       (scale[c]),
      .state_out   (state_out[c]),
      .clamp       (clamp[c])
    );
  end

  rneq_slice_step_relation u_relation (
    .clk         (clk),
    .sample_now  (pair_now),
    .sample_next (pair_next),
    .state_in    (pair_state),
    .bank        (pair_bank),
    .booth       (pair_booth),
    .offset      (pair_offset),
    .scale       (scale),
    .state_out   (state_out),
    .clamp       (clamp)
  );

  always_comb begin
    if (u_relation.related)
      assume (pick);
  end

  // Both steps start from the same state.
  logic known;

  initial known = 1'b0;

  always_ff @(posedge clk) begin
    known <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sums of the first stage
  // --------------------------------------------------------------------------

  // The relation is checked on the sum that the first stage is about to
  // register, in the same cycle, because a check one edge later is far
  // slower to solve.
  for (genvar u = 0; u < 3; u++) begin : g_unit
    logic [1:0][10:0] next_sum;
    logic [1:0][10:2] next_carry;
    logic [1:0][10:0] next_total;
    logic [1:0][10:0] sum_q;
    logic [1:0][10:2] carry_q;

    for (genvar c = 0; c < 2; c++) begin : g_total
      logic [10:0] sum_4;
      logic [10:0] carry_4;
      logic [10:0] carry_3b;

      assign sum_4    = g_copy[c].u_step.g_unit[u].sum_4;
      assign carry_4  = g_copy[c].u_step.g_unit[u].carry_4;
      assign carry_3b = g_copy[c].u_step.g_unit[u].carry_3b;

      assign next_sum[c]   = sum_4 ^ carry_4 ^ carry_3b;
      assign next_carry[c] = (sum_4[9:1] & carry_4[9:1]) | (sum_4[9:1] & carry_3b[9:1]) | (carry_4[9:1] & carry_3b[9:1]);
      assign next_total[c] = next_sum[c] + {next_carry[c], 2'b00};

      always_ff @(posedge clk) begin
        sum_q[c]   <= next_sum[c];
        carry_q[c] <= next_carry[c];
      end
    end

    always_comb begin
      if (!known)
        assume (g_copy[0].u_step.g_unit[u].partial_sum == g_copy[1].u_step.g_unit[u].partial_sum &&
                g_copy[0].u_step.g_unit[u].partial_carry == g_copy[1].u_step.g_unit[u].partial_carry &&
                g_copy[0].u_step.g_unit[u].state_q == g_copy[1].u_step.g_unit[u].state_q &&
                g_copy[0].u_step.g_unit[u].clamp_q == g_copy[1].u_step.g_unit[u].clamp_q);
      if (known)
        assert (g_copy[0].u_step.g_unit[u].partial_sum == sum_q[0] && g_copy[0].u_step.g_unit[u].partial_carry == carry_q[0] &&
                g_copy[1].u_step.g_unit[u].partial_sum == sum_q[1] && g_copy[1].u_step.g_unit[u].partial_carry == carry_q[1]);
      if (u == 2 ? u_relation.unit2_alike : u_relation.related)
        assert (next_total[0] == next_total[1]);
      if (u_relation.alike_sum[u])
        assert (g_copy[0].u_step.g_unit[u].total == g_copy[1].u_step.g_unit[u].total);
      if (u_relation.zero_sum[u])
        assert (g_copy[0].u_step.g_unit[u].total == 11'd0);
      if (u_relation.zero[u])
        assert (next_total[0] == 11'd0);
    end
  end

endmodule
