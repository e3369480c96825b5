// ============================================================================
// rneq_step.sv: recursion step of the three hidden units
// ============================================================================

module rneq_step (
  input  logic                      clk,
  input  logic [5:0]                sample_now,
  input  logic [5:0]                sample_next,
  input  logic [2:0][3:0]           state_in,
  input  logic                      bank,
  input  logic [1:0][2:0][4:0][5:0] booth,
  input  logic [1:0][2:0][10:0]     offset,
  input  logic [2:0]                scale,
  output logic [2:0][3:0]           state_out,
  output logic [2:0]                clamp
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each weight arrives as two radix-4 Booth digits {negative, two, one}, the
  // low digit in bits 2:0. A negated row is only inverted here. Its +1, the
  // inverted sign bit of the sample rows and the sign of the state rows are
  // already summed into the offset, which leaves 11 rows for each unit.

  function automatic logic [6:0] sample_row(input logic [5:0] sample, input logic [2:0] digit);
    logic [6:0] chosen;
    logic [6:0] flipped;
    chosen  = ({7{digit[0]}} & {sample[5], sample}) | ({7{digit[1]}} & {sample, 1'b0});
    flipped = chosen ^ {7{digit[2]}};
    return {~flipped[6], flipped[5:0]};
  endfunction

  function automatic logic [4:0] state_row(input logic [3:0] state, input logic [2:0] digit);
    logic [4:0] chosen;
    chosen = ({5{digit[0]}} & {1'b0, state}) | ({5{digit[1]}} & {state, 1'b0});
    return chosen ^ {5{digit[2]}};
  endfunction

  function automatic logic [10:0] save_sum(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [10:0] save_carry(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Bank of this window
  logic [2:0][4:0][5:0] unit_booth;
  logic [2:0][10:0]     unit_offset;

  assign unit_booth  = booth[bank];
  assign unit_offset = offset[bank];

  // Bits of the sum that exceed 15 after the shift
  logic [5:0] high_mask;

  assign high_mask = 6'b111111 << scale;

  for (genvar u = 0; u < 3; u++) begin : g_unit

    // ------------------------------------------------------------------------
    // Stage 1: rows and carry-save sum
    // ------------------------------------------------------------------------

    logic [10:0] row [11];

    assign row[0]  = {4'b0000, sample_row(sample_now, unit_booth[u][0][2:0])};
    assign row[1]  = {2'b00, sample_row(sample_now, unit_booth[u][0][5:3]), 2'b00};
    assign row[2]  = {4'b0000, sample_row(sample_next, unit_booth[u][1][2:0])};
    assign row[3]  = {2'b00, sample_row(sample_next, unit_booth[u][1][5:3]), 2'b00};
    assign row[4]  = {6'b000000, state_row(state_in[0], unit_booth[u][2][2:0])};
    assign row[5]  = {4'b0000, state_row(state_in[0], unit_booth[u][2][5:3]), 2'b00};
    assign row[6]  = {6'b000000, state_row(state_in[1], unit_booth[u][3][2:0])};
    assign row[7]  = {4'b0000, state_row(state_in[1], unit_booth[u][3][5:3]), 2'b00};
    assign row[8]  = {6'b000000, state_row(state_in[2], unit_booth[u][4][2:0])};
    assign row[9]  = {4'b0000, state_row(state_in[2], unit_booth[u][4][5:3]), 2'b00};
    assign row[10] = unit_offset[u];

    // Eleven rows to two
    logic [10:0] sum_1a;
    logic [10:0] carry_1a;
    logic [10:0] sum_1b;
    logic [10:0] carry_1b;
    logic [10:0] sum_1c;
    logic [10:0] carry_1c;
    logic [10:0] sum_2a;
    logic [10:0] carry_2a;
    logic [10:0] sum_2b;
    logic [10:0] carry_2b;
    logic [10:0] sum_3a;
    logic [10:0] carry_3a;
    logic [10:0] sum_3b;
    logic [10:0] carry_3b;
    logic [10:0] sum_4;
    logic [10:0] carry_4;

    assign sum_1a   = save_sum(row[0], row[1], row[2]);
    assign carry_1a = save_carry(row[0], row[1], row[2]);
    assign sum_1b   = save_sum(row[3], row[4], row[5]);
    assign carry_1b = save_carry(row[3], row[4], row[5]);
    assign sum_1c   = save_sum(row[6], row[7], row[8]);
    assign carry_1c = save_carry(row[6], row[7], row[8]);

    assign sum_2a   = save_sum(sum_1a, carry_1a, sum_1b);
    assign carry_2a = save_carry(sum_1a, carry_1a, sum_1b);
    assign sum_2b   = save_sum(carry_1b, sum_1c, carry_1c);
    assign carry_2b = save_carry(carry_1b, sum_1c, carry_1c);

    assign sum_3a   = save_sum(sum_2a, carry_2a, sum_2b);
    assign carry_3a = save_carry(sum_2a, carry_2a, sum_2b);
    assign sum_3b   = save_sum(carry_2b, row[9], row[10]);
    assign carry_3b = save_carry(carry_2b, row[9], row[10]);

    assign sum_4    = save_sum(sum_3a, carry_3a, sum_3b);
    assign carry_4  = save_carry(sum_3a, carry_3a, sum_3b);

    // Bits 1:0 of the last carry row are always zero and are not registered
    logic [10:0] partial_sum;
    logic [10:2] partial_carry;

    always_ff @(posedge clk) begin
      partial_sum   <= save_sum(sum_4, carry_4, carry_3b);
      partial_carry <= (sum_4[9:1] & carry_4[9:1]) | (sum_4[9:1] & carry_3b[9:1]) | (carry_4[9:1] & carry_3b[9:1]);
    end

    // ------------------------------------------------------------------------
    // Stage 2: add, shift and clamp
    // ------------------------------------------------------------------------

    logic [10:0] total;
    logic [3:0]  shifted;
    logic        negative;
    logic        overflow;

    assign total    = partial_sum + {partial_carry, 2'b00};
    assign shifted  = total[{1'b0, scale}+:4];
    assign negative = total[10];
    assign overflow = |(total[9:4] & high_mask);

    logic [3:0] state_q;
    logic       clamp_q;

    always_ff @(posedge clk) begin
      state_q <= negative ? 4'd0 : (overflow ? 4'd15 : shifted);
      clamp_q <= negative | overflow;
    end

    assign state_out[u] = state_q;
    assign clamp[u]     = clamp_q;

  end

endmodule
