// ============================================================================
// rneq_slice_unit1.sv: mutant 103's weights beside the frozen slice
// ============================================================================

// Kit cells as they work: the gate latch is transparent while CLK is low
// and GCLK = CLK & latch, and the lockup latch is transparent while CLK is
// low.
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

module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK)
      Q = D;
  end

endmodule

// Read as black boxes here and replaced by the Verilog models
module rneq_proof_clock (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] edges
);
endmodule

module rneq_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule

module rneq_slice_unit1 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  input  logic        win_valid,
  input  logic        win_bank,
  input  logic        win_capture,
  input  logic        win_first,
  input  logic [83:0] win_data,
  input  logic        wgt_write,
  input  logic        wgt_bank,
  input  logic [4:0]  wgt_addr,
  input  logic [3:0]  wgt_data,
  input  logic [2:0]  wgt_scale,
  input  logic        cap_read,
  input  logic        cap_select,
  input  logic [7:0]  cap_addr,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear
);

  // Default WARMUP_STEPS of 5
  localparam int STEPS   = 13;
  localparam int GROUPS  = 3;
  localparam int ALIGNED = 26;

  // --------------------------------------------------------------------------
  // Frozen slice and the mutant's weight module
  // --------------------------------------------------------------------------

  rneq_slice u_frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .win_valid    (win_valid),
    .win_bank     (win_bank),
    .win_capture  (win_capture),
    .win_first    (win_first),
    .win_data     (win_data),
    .soft_valid   (),
    .soft_capture (),
    .soft_first   (),
    .soft_data    (),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (wgt_scale),
    .cap_read     (cap_read),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_clear   (bist_clear),
    .bist_fail    ()
  );

  // The mutated slice has the same pin registers, so its weight module
  // sees the frozen slice's.
  logic [GROUPS-1:0][1:0][2:0][4:0][5:0] mutant_booth;
  logic [GROUPS-1:0][1:0][2:0][10:0]     mutant_offset;
  logic [1:0][2:0][5:0]                  mutant_output_booth;
  logic [1:0][9:0]                       mutant_output_offset;

  rneq_slice_weights_mutant #(
    .STEP_GROUPS   (GROUPS),
    .OUTPUT_GROUPS (2)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (u_frozen.rst_q),
    .scan_en       (scan_en),
    .write         (u_frozen.wgt_write_q),
    .write_bank    (u_frozen.wgt_bank_q),
    .write_addr    (u_frozen.wgt_addr_q),
    .write_data    (u_frozen.wgt_data_q),
    .output_bank   (u_frozen.bank_pipe[ALIGNED-1]),
    .step_booth    (mutant_booth),
    .step_offset   (mutant_offset),
    .output_booth  (mutant_output_booth),
    .output_offset (mutant_output_offset)
  );

  logic [1:0] edges;

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  rneq_slice_bus_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .check     (edges != 2'd0),
    .wgt_write (wgt_write),
    .wgt_bank  (wgt_bank),
    .wgt_addr  (wgt_addr),
    .win_valid (win_valid),
    .win_bank  (win_bank)
  );

  // --------------------------------------------------------------------------
  // Facts
  // --------------------------------------------------------------------------

  rneq_slice_weight_facts #(
    .GROUPS (GROUPS),
    .STEPS  (STEPS)
  ) u_facts (
    .clk                  (clk),
    .check                (edges == 2'd3),
    .rst_q                (u_frozen.rst_q),
    .write                (u_frozen.wgt_write_q),
    .write_bank           (u_frozen.wgt_bank_q),
    .write_addr           (u_frozen.wgt_addr_q),
    .valid                (u_frozen.valid_pipe[2*STEPS-2:0]),
    .bank                 (u_frozen.bank_pipe[2*STEPS-2:0]),
    .frozen_booth         (u_frozen.step_booth),
    .frozen_offset        (u_frozen.step_offset),
    .frozen_output_booth  (u_frozen.output_booth),
    .frozen_output_offset (u_frozen.output_offset),
    .mutant_booth         (mutant_booth),
    .mutant_offset        (mutant_offset),
    .mutant_output_booth  (mutant_output_booth),
    .mutant_output_offset (mutant_output_offset)
  );

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic [1:0][21:0][3:0] frozen_weight;
  logic [1:0][21:0][3:0] mutant_weight;
  logic                  bank_differs;
  logic                  banks_alike;
  logic                  copies_current;
  logic                  differs;
  logic                  untouched;
  logic [ALIGNED-1:0]    valid0;

  assign frozen_weight = u_frozen.u_weights.weight;
  assign mutant_weight = u_mutant.weight;
  assign bank_differs  = frozen_weight[0][15] != mutant_weight[0][15];
  assign differs       = bank_differs || u_facts.group_differs != '0;
  assign untouched     = u_facts.untouched;
  assign valid0        = u_frozen.valid_pipe[ALIGNED-1:0] & ~u_frozen.bank_pipe;

  always_comb begin
    banks_alike = frozen_weight[1] == mutant_weight[1];
    for (int k = 0; k < 22; k++)
      if (k != 15)
        banks_alike &= frozen_weight[0][k] == mutant_weight[0][k];
  end

  // The frozen copies follow the coded banks whenever no refresh is
  // pending. The mutant's need not, because weight 15 can load on the
  // refresh edge itself.
  always_comb begin
    copies_current = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      copies_current &= u_frozen.step_booth[g] == u_frozen.u_weights.hidden_booth &&
                        u_frozen.step_offset[g] == u_frozen.u_weights.hidden_sum;
  end

  // The control drops them, so that it fails on a fact.
  always_comb begin
`ifndef WEIGHT6
    if (edges == 2'd3) begin
      assert (u_frozen.u_weights.refresh == u_mutant.refresh);
      assert (banks_alike);
      assert (u_frozen.u_weights.refresh || copies_current);
      assert (!untouched || frozen_weight[0][11:6] == '0);
      assert (u_rules.written0 || !u_frozen.rst_q || (untouched && frozen_weight[0] == '0));
      assert (!differs || untouched || !u_frozen.rst_q || (!bank_differs && u_frozen.u_weights.refresh) ||
              (u_frozen.wgt_write_q && !u_frozen.wgt_bank_q && u_frozen.wgt_addr_q <= 5'd16));
      assert (!differs || untouched || valid0 == '0 || !u_frozen.rst_q);
    end
`endif
  end

  // valid windows of bank 0 against the rules' count
  for (genvar i = 0; i < ALIGNED; i++) begin : g_age
    always_comb begin
`ifndef WEIGHT6
      if (edges == 2'd3 && valid0[i])
        assert (u_rules.since_valid[0] <= 6'(i) || !u_frozen.rst_q);
`endif
    end
  end

endmodule
