// ============================================================================
// rneq_slice_mutant_pair.sv: frozen slice against the slice with mutant 103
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
endmodule

module rneq_output (
  input  logic            clk,
  input  logic [2:0][3:0] state,
  input  logic [2:0][5:0] booth,
  input  logic [9:0]      offset,
  output logic [9:0]      soft_value
);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module rneq_slice_mutant_pair (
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
  localparam int LAST    = 28;

  // --------------------------------------------------------------------------
  // Two slices on the same pins
  // --------------------------------------------------------------------------

  logic [1:0][3:0]  scan_out;
  logic [1:0]       soft_valid;
  logic [1:0]       soft_capture;
  logic [1:0]       soft_first;
  logic [1:0][79:0] soft_data;
  logic [1:0][63:0] cap_rdata;
  logic [1:0][1:0]  bist_fail;

  rneq_slice u_frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out[0]),
    .win_valid    (win_valid),
    .win_bank     (win_bank),
    .win_capture  (win_capture),
    .win_first    (win_first),
    .win_data     (win_data),
    .soft_valid   (soft_valid[0]),
    .soft_capture (soft_capture[0]),
    .soft_first   (soft_first[0]),
    .soft_data    (soft_data[0]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (wgt_scale),
    .cap_read     (cap_read),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[0]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  rneq_slice_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out[1]),
    .win_valid    (win_valid),
    .win_bank     (win_bank),
    .win_capture  (win_capture),
    .win_first    (win_first),
    .win_data     (win_data),
    .soft_valid   (soft_valid[1]),
    .soft_capture (soft_capture[1]),
    .soft_first   (soft_first[1]),
    .soft_data    (soft_data[1]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (wgt_scale),
    .cap_read     (cap_read),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[1]),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  logic [1:0] edges;
  logic       start;

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  // The proof clock starts low, so only the first solver step has no edge.
  assign start = edges == 2'd0 && !clk;

  // --------------------------------------------------------------------------
  // Weight copies, as the weight module proof shows them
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
    .mutant_booth         (u_mutant.step_booth),
    .mutant_offset        (u_mutant.step_offset),
    .mutant_output_booth  (u_mutant.output_booth),
    .mutant_output_offset (u_mutant.output_offset)
  );

  // --------------------------------------------------------------------------
  // Steps, as the step pair proof shows them
  // --------------------------------------------------------------------------

  for (genvar t = 0; t < STEPS; t++) begin : g_step
    logic [1:0][2:0][3:0] state_in;

    if (t == 0) begin : g_first
      assign state_in = '0;
    end else begin : g_next
      assign state_in = {u_mutant.state[t-1], u_frozen.state[t-1]};
    end

    rneq_slice_step_relation u_relation (
      .clk         (clk),
      .sample_now  ({u_mutant.sample_now[t], u_frozen.sample_now[t]}),
      .sample_next ({u_mutant.sample_next[t], u_frozen.sample_next[t]}),
      .state_in    (state_in),
      .bank        ({u_mutant.bank_pipe[2*t], u_frozen.bank_pipe[2*t]}),
      .booth       ({u_mutant.step_booth[t/6], u_frozen.step_booth[t/6]}),
      .offset      ({u_mutant.step_offset[t/6], u_frozen.step_offset[t/6]}),
      .scale       ({u_mutant.scale_q, u_frozen.scale_q}),
      .state_out   ({u_mutant.state[t], u_frozen.state[t]}),
      .clamp       ({u_mutant.clamp[t], u_frozen.clamp[t]})
    );
  end

  // --------------------------------------------------------------------------
  // Output layers, as the layer pair proof shows them
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 8; j++) begin : g_output
    rneq_slice_layer_relation u_relation (
      .clk        (clk),
      .state      ({u_mutant.aligned_state[j], u_frozen.aligned_state[j]}),
      .booth      ({u_mutant.output_booth[j/4], u_frozen.output_booth[j/4]}),
      .offset     ({u_mutant.output_offset[j/4], u_frozen.output_offset[j/4]}),
      .soft_value ({u_mutant.layer_soft[j], u_frozen.layer_soft[j]})
    );
  end

  // --------------------------------------------------------------------------
  // Memory macros, as the macro pair proof shows them
  // --------------------------------------------------------------------------

  for (genvar m = 0; m < 2; m++) begin : g_macro
    rneq_slice_macro_relation u_relation (
      .clk   (clk),
      .ce    ({u_mutant.g_memory[m].u_sram.ram_ce, u_frozen.g_memory[m].u_sram.ram_ce}),
      .we    ({u_mutant.g_memory[m].u_sram.ram_we, u_frozen.g_memory[m].u_sram.ram_we}),
      .addr  ({u_mutant.g_memory[m].u_sram.ram_addr, u_frozen.g_memory[m].u_sram.ram_addr}),
      .wdata ({u_mutant.g_memory[m].u_sram.ram_wdata, u_frozen.g_memory[m].u_sram.ram_wdata}),
      .rdata ({u_mutant.g_memory[m].u_sram.rdata, u_frozen.g_memory[m].u_sram.rdata})
    );

    always_comb begin
      assert (u_relation.alike && u_relation.commands_alike);
    end
  end

  // --------------------------------------------------------------------------
  // Same state at power-up
  // --------------------------------------------------------------------------

  logic same_pins;
  logic same_tags;
  logic same_weights;
  logic same_capture;
  logic same_collars;
  logic same_latches;

  assign same_pins =
    u_frozen.rst_q == u_mutant.rst_q && u_frozen.scale_q == u_mutant.scale_q &&
    u_frozen.wgt_write_q == u_mutant.wgt_write_q && u_frozen.wgt_bank_q == u_mutant.wgt_bank_q &&
    u_frozen.wgt_addr_q == u_mutant.wgt_addr_q && u_frozen.wgt_data_q == u_mutant.wgt_data_q &&
    u_frozen.cap_read_q == u_mutant.cap_read_q && u_frozen.cap_select_q == u_mutant.cap_select_q &&
    u_frozen.cap_addr_q == u_mutant.cap_addr_q && u_frozen.bist_enable_q == u_mutant.bist_enable_q &&
    u_frozen.bist_write_q == u_mutant.bist_write_q && u_frozen.bist_read_q == u_mutant.bist_read_q &&
    u_frozen.bist_clear_q == u_mutant.bist_clear_q && u_frozen.bist_data_q == u_mutant.bist_data_q &&
    u_frozen.bist_addr_q == u_mutant.bist_addr_q;

  assign same_tags =
    u_frozen.valid_pipe == u_mutant.valid_pipe && u_frozen.capture_pipe == u_mutant.capture_pipe &&
    u_frozen.first_pipe == u_mutant.first_pipe && u_frozen.bank_pipe == u_mutant.bank_pipe;

  assign same_weights =
    u_frozen.u_weights.refresh == u_mutant.u_weights.refresh &&
    u_frozen.u_weights.u_bank_gate.u_icg.enabled == u_mutant.u_weights.u_bank_gate.u_icg.enabled;

  assign same_capture =
    u_frozen.u_capture.next_addr == u_mutant.u_capture.next_addr &&
    u_frozen.u_capture.read_q == u_mutant.u_capture.read_q &&
    u_frozen.u_capture.read_done == u_mutant.u_capture.read_done &&
    u_frozen.u_capture.select_q == u_mutant.u_capture.select_q &&
    u_frozen.u_capture.select_done == u_mutant.u_capture.select_done &&
    u_frozen.u_capture.read_addr_q == u_mutant.u_capture.read_addr_q &&
    u_frozen.u_capture.read_data == u_mutant.u_capture.read_data &&
    u_frozen.u_capture.u_clamp_gate.u_icg.enabled == u_mutant.u_capture.u_clamp_gate.u_icg.enabled &&
    u_frozen.u_capture.u_data_gate.u_icg.enabled == u_mutant.u_capture.u_data_gate.u_icg.enabled;

  logic [1:0] same_collar;

  for (genvar m = 0; m < 2; m++) begin : g_collar
    assign same_collar[m] =
      u_frozen.g_memory[m].u_sram.enable_q == u_mutant.g_memory[m].u_sram.enable_q &&
      u_frozen.g_memory[m].u_sram.write_q == u_mutant.g_memory[m].u_sram.write_q &&
      u_frozen.g_memory[m].u_sram.read_q == u_mutant.g_memory[m].u_sram.read_q &&
      u_frozen.g_memory[m].u_sram.clear_q == u_mutant.g_memory[m].u_sram.clear_q &&
      u_frozen.g_memory[m].u_sram.data_q == u_mutant.g_memory[m].u_sram.data_q &&
      u_frozen.g_memory[m].u_sram.addr_q == u_mutant.g_memory[m].u_sram.addr_q &&
      u_frozen.g_memory[m].u_sram.expected == u_mutant.g_memory[m].u_sram.expected &&
      u_frozen.g_memory[m].u_sram.check == u_mutant.g_memory[m].u_sram.check &&
      u_frozen.g_memory[m].u_sram.mismatch == u_mutant.g_memory[m].u_sram.mismatch &&
      u_frozen.g_memory[m].u_sram.bist_fail == u_mutant.g_memory[m].u_sram.bist_fail;
  end

  assign same_collars = same_collar == 2'b11;

  always_comb begin
    same_latches = 1'b1;
    for (int i = 0; i < 4; i++)
      same_latches &= scan_out[0][i] == scan_out[1][i];
  end

  // Registers that do not depend on the weights stay equal.
  always_comb begin
    if (start) begin
      assume (same_pins && same_tags && same_weights && same_capture && same_collars && same_latches);
      assume (u_frozen.u_weights.weight == u_mutant.u_weights.weight);
      assume (u_frozen.step_booth == u_mutant.step_booth && u_frozen.step_offset == u_mutant.step_offset);
      assume (u_frozen.output_booth == u_mutant.output_booth && u_frozen.output_offset == u_mutant.output_offset);
      assume (soft_data[0] == soft_data[1]);
    end
    assert (same_pins && same_tags && same_weights && same_capture && same_collars && same_latches);
  end

  for (genvar i = 0; i <= STEPS; i++) begin : g_sample
    localparam int DEPTH = 2 * ((i < STEPS) ? i : STEPS - 1);

    for (genvar k = 0; k <= DEPTH; k++) begin : g_line
      always_comb begin
        if (start)
          assume (u_frozen.g_sample[i].line[k] == u_mutant.g_sample[i].line[k]);
        assert (u_frozen.g_sample[i].line[k] == u_mutant.g_sample[i].line[k]);
      end
    end
  end

  for (genvar t = 0; t < STEPS; t++) begin : g_start_state
    always_comb begin
      if (start)
        assume (u_frozen.state[t] == u_mutant.state[t] && u_frozen.clamp[t] == u_mutant.clamp[t]);
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_start_line
    localparam int DEPTH = 14 - 2 * j;

    for (genvar k = 1; k <= DEPTH; k++) begin : g_line
      always_comb begin
        if (start)
          assume (u_frozen.u_capture.g_align[j].state_line[k] == u_mutant.u_capture.g_align[j].state_line[k] &&
                  u_frozen.u_capture.g_align[j].clamp_line[k] == u_mutant.u_capture.g_align[j].clamp_line[k]);
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_start_layer
    always_comb begin
      if (start)
        assume (u_frozen.layer_soft[j] == u_mutant.layer_soft[j]);
    end
  end

  // --------------------------------------------------------------------------
  // Windows through the steps
  // --------------------------------------------------------------------------

  logic [ALIGNED:0] tag_bank;
  logic [ALIGNED:0] valid;
  logic [ALIGNED:0] valid0;

  assign tag_bank[ALIGNED-1:0] = u_frozen.bank_pipe;

  always_ff @(posedge clk) begin
    tag_bank[ALIGNED] <= tag_bank[ALIGNED-1];
  end

  assign valid  = u_frozen.valid_pipe[ALIGNED:0];
  assign valid0 = valid & ~tag_bank;

  // A valid window meets related copies at each step, and with weight 15
  // apart only while unit 1 of bank 0 is untouched, where its state 1 is
  // zero. The control drops the zero state, so that it fails on a pair.
  for (genvar t = 0; t < STEPS; t++) begin : g_window
    always_comb begin
      if (edges == 2'd3) begin
        if (valid[2*t+1])
          assert (g_step[t].u_relation.alike_sum == 3'b111);
        if (valid[2*t+2])
          assert (g_step[t].u_relation.alike_out == 3'b111 &&
                  u_frozen.state[t] == u_mutant.state[t] && u_frozen.clamp[t] == u_mutant.clamp[t]);
`ifndef ZERO_FREE
        if (valid0[2*t+1] && u_facts.untouched)
          assert (g_step[t].u_relation.zero_sum[1]);
        if (valid0[2*t+2] && u_facts.untouched)
          assert (g_step[t].u_relation.zero_out[1] && u_frozen.state[t][1] == 4'd0);
`endif
      end
    end
  end

  // Reached where a valid window of bank 0 meets copies with weight 15
  // apart, which shows that the assumptions leave the mutant's case open.
  always_comb begin
    if (edges == 2'd3)
      cover (valid0[3] && u_facts.group_differs[0] && u_frozen.state[0] != '0 && u_frozen.state[1][2] != '0);
  end

  // --------------------------------------------------------------------------
  // Alignment, output layers and ports
  // --------------------------------------------------------------------------

  // Line k of output step j holds the window at index 12 + 2j + k. The clamp
  // lines shift only while a tagged window is on its way to the write.
  for (genvar j = 0; j < 7; j++) begin : g_align
    localparam int DEPTH = 14 - 2 * j;

    for (genvar k = 1; k <= DEPTH; k++) begin : g_line
      localparam int INDEX = 12 + 2 * j + k;

      always_comb begin
        if (edges == 2'd3) begin
          if (valid[INDEX])
            assert (u_frozen.u_capture.g_align[j].state_line[k] == u_mutant.u_capture.g_align[j].state_line[k]);
          if (valid[INDEX] && u_frozen.capture_pipe[INDEX])
            assert (u_frozen.u_capture.g_align[j].clamp_line[k] == u_mutant.u_capture.g_align[j].clamp_line[k]);
        end
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_layer
    always_comb begin
      if (edges == 2'd3 && u_frozen.valid_pipe[ALIGNED+1])
        assert (g_output[j].u_relation.alike_out && u_frozen.layer_soft[j] == u_mutant.layer_soft[j]);
    end
  end

  // The soft values of an empty cycle may differ only once the first reset
  // has cleared the tags. From then on the four slices of the top, which get
  // the same tags, have the same soft_valid.
  always_comb begin
    assert (scan_out[0] == scan_out[1]);
    assert (soft_valid[0] == soft_valid[1] && soft_capture[0] == soft_capture[1] && soft_first[0] == soft_first[1]);
    assert ((edges == 2'd3 && !soft_valid[0]) || soft_data[0] == soft_data[1]);
    assert (cap_rdata[0] == cap_rdata[1]);
    assert (bist_fail[0] == bist_fail[1]);
  end

endmodule
