// ============================================================================
// rneq_slice_weight_facts.sv: weight copies of mutant 103 and the frozen slice
// ============================================================================

// The facts are asserted where the mutant's weight module stands beside the
// frozen slice and assumed where two whole slices are compared, so that both
// proofs use one text.
module rneq_slice_weight_facts #(
  parameter int GROUPS = 3,
  parameter int STEPS  = 13
) (
  input  logic                                  clk,
  input  logic                                  check,
  input  logic                                  rst_q,
  input  logic                                  write,
  input  logic                                  write_bank,
  input  logic [4:0]                            write_addr,
  input  logic [2*STEPS-2:0]                    valid,
  input  logic [2*STEPS-2:0]                    bank,
  input  logic [GROUPS-1:0][1:0][2:0][4:0][5:0] frozen_booth,
  input  logic [GROUPS-1:0][1:0][2:0][10:0]     frozen_offset,
  input  logic [1:0][2:0][5:0]                  frozen_output_booth,
  input  logic [1:0][9:0]                       frozen_output_offset,
  input  logic [GROUPS-1:0][1:0][2:0][4:0][5:0] mutant_booth,
  input  logic [GROUPS-1:0][1:0][2:0][10:0]     mutant_offset,
  input  logic [1:0][2:0][5:0]                  mutant_output_booth,
  input  logic [1:0][9:0]                       mutant_output_offset
);

  // --------------------------------------------------------------------------
  // Unit 1 of bank 0 since reset
  // --------------------------------------------------------------------------

  // Weights 6 to 11 hold unit 1. A reset can cut a load and leave its last
  // words to land after it, so a write to bank 0 alone does not end this.
  logic untouched;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      untouched <= 1'b1;
    end else if (write && !write_bank && write_addr >= 5'd6 && write_addr <= 5'd11) begin
      untouched <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Copies of both modules
  // --------------------------------------------------------------------------

  // Copies alike but for the digits of weight 15 in bank 0, and the offset
  // of unit 2 in bank 0, which differs by the correction of those digits.
  logic [GROUPS-1:0] group_differs;
  logic [GROUPS-1:0] group_related;
  logic [GROUPS-1:0] unit1_zero;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [5:0]  frozen_digits;
    logic [5:0]  mutant_digits;
    logic [10:0] frozen_correction;
    logic [10:0] mutant_correction;

    assign frozen_digits     = frozen_booth[g][0][2][3];
    assign mutant_digits     = mutant_booth[g][0][2][3];
    assign frozen_correction = ({11{frozen_digits[2]}} & 11'd31) + ({11{frozen_digits[5]}} & 11'd124);
    assign mutant_correction = ({11{mutant_digits[2]}} & 11'd31) + ({11{mutant_digits[5]}} & 11'd124);

    assign group_differs[g] = frozen_booth[g] != mutant_booth[g] || frozen_offset[g] != mutant_offset[g];
    assign group_related[g] = frozen_booth[g][1] == mutant_booth[g][1] &&
                              frozen_offset[g][1] == mutant_offset[g][1] &&
                              frozen_booth[g][0][1:0] == mutant_booth[g][0][1:0] &&
                              frozen_offset[g][0][1:0] == mutant_offset[g][0][1:0] &&
                              frozen_booth[g][0][2][2:0] == mutant_booth[g][0][2][2:0] &&
                              frozen_booth[g][0][2][4] == mutant_booth[g][0][2][4] &&
                              mutant_offset[g][0][2] == frozen_offset[g][0][2] + frozen_correction - mutant_correction;

    // zero digits, and the offset 1408 (-640) of a zero bias
    assign unit1_zero[g] = frozen_booth[g][0][1] == '0 && frozen_offset[g][0][1] == 11'd1408;
  end

  // --------------------------------------------------------------------------
  // Facts
  // --------------------------------------------------------------------------

  // Step t reads the copies of group t/6 while its window is at index 2t.
  always_comb begin
    if (check) begin
`ifdef FACTS_ASSUMED
      assume (frozen_output_booth == mutant_output_booth && frozen_output_offset == mutant_output_offset);
      assume (group_related == '1);
`else
      assert (frozen_output_booth == mutant_output_booth && frozen_output_offset == mutant_output_offset);
      assert (group_related == '1);
`endif
    end
  end

  for (genvar t = 0; t < STEPS; t++) begin : g_step
    always_comb begin
      if (check && rst_q && valid[2*t] && !bank[2*t]) begin
`ifdef FACTS_ASSUMED
        assume (!group_differs[t/6] || untouched);
        assume (!untouched || unit1_zero[t/6]);
`else
        assert (!group_differs[t/6] || untouched);
        assert (!untouched || unit1_zero[t/6]);
`endif
      end
    end
  end

endmodule
