// ============================================================================
// rneq_slice_refresh.sv: proof that slice mutant 107 changes nothing
// ============================================================================

// Mutant 107 holds refresh of the weight banks at one, so the bank clock
// gate opens on every edge. The frozen weight module and the mutated copy
// (module rneq_slice_weights_mutant, made from the RTL by the proof script)
// run side by side on the same inputs, which are free on every half cycle.
// Their outputs must agree from the second clk edge on. The last three
// assertions are the invariants that make this inductive: equal banks, the
// frozen copies equal to the coded banks whenever no refresh is pending,
// and a mutant refresh that stays high.

// The gate is modelled as the kit's cell works: a latch that is transparent
// while CLK is low and holds ENA | SE, and GCLK = CLK & latch. With
// multiclock on, the solver steps every half period and clk toggles on each
// step, so an enable that changes in either phase is covered.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

// Read as a black box here and replaced by the Verilog model
module rneq_proof_clock (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] edges
);
endmodule

module rneq_slice_refresh (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write,
  input  logic       write_bank,
  input  logic [4:0] write_addr,
  input  logic [3:0] write_data,
  input  logic       output_bank
);

  // Groups of the default WARMUP_STEPS of 5
  localparam int STEP_GROUPS   = 3;
  localparam int OUTPUT_GROUPS = 2;

  logic [STEP_GROUPS-1:0][1:0][2:0][4:0][5:0] frozen_step_booth;
  logic [STEP_GROUPS-1:0][1:0][2:0][10:0]     frozen_step_offset;
  logic [OUTPUT_GROUPS-1:0][2:0][5:0]         frozen_output_booth;
  logic [OUTPUT_GROUPS-1:0][9:0]              frozen_output_offset;
  logic [STEP_GROUPS-1:0][1:0][2:0][4:0][5:0] mutant_step_booth;
  logic [STEP_GROUPS-1:0][1:0][2:0][10:0]     mutant_step_offset;
  logic [OUTPUT_GROUPS-1:0][2:0][5:0]         mutant_output_booth;
  logic [OUTPUT_GROUPS-1:0][9:0]              mutant_output_offset;

  rneq_slice_weights #(
    .STEP_GROUPS   (STEP_GROUPS),
    .OUTPUT_GROUPS (OUTPUT_GROUPS)
  ) u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (write),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .output_bank   (output_bank),
    .step_booth    (frozen_step_booth),
    .step_offset   (frozen_step_offset),
    .output_booth  (frozen_output_booth),
    .output_offset (frozen_output_offset)
  );

  rneq_slice_weights_mutant #(
    .STEP_GROUPS   (STEP_GROUPS),
    .OUTPUT_GROUPS (OUTPUT_GROUPS)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (write),
    .write_bank    (write_bank),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .output_bank   (output_bank),
    .step_booth    (mutant_step_booth),
    .step_offset   (mutant_step_offset),
    .output_booth  (mutant_output_booth),
    .output_offset (mutant_output_offset)
  );

  logic [1:0] edges;

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  // frozen copies against the coded banks
  logic frozen_copies_current;

  always_comb begin
    frozen_copies_current = 1'b1;
    for (int g = 0; g < STEP_GROUPS; g++)
      frozen_copies_current &= (frozen_step_booth[g] == u_frozen.hidden_booth) &&
                               (frozen_step_offset[g] == u_frozen.hidden_sum);
  end

  always_comb begin
    if (edges >= 2'd2) begin
      assert (frozen_step_booth == mutant_step_booth && frozen_step_offset == mutant_step_offset &&
              frozen_output_booth == mutant_output_booth && frozen_output_offset == mutant_output_offset);
      assert (u_frozen.weight == u_mutant.weight);
      assert (u_frozen.refresh || frozen_copies_current);
`ifdef MUTANT_107
      assert (u_mutant.refresh);
`endif
    end
  end

endmodule
