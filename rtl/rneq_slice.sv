// ============================================================================
// rneq_slice.sv: equalizer slice for eight symbols
// ============================================================================

// The slice is hardened, so its instances take no parameter override: the
// depth of a build is set here and in rneq_top by one define
`ifndef RNEQ_WARMUP_STEPS
`define RNEQ_WARMUP_STEPS 5
`endif

module rneq_slice #(
  parameter int WARMUP_STEPS = `RNEQ_WARMUP_STEPS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,
  input  logic                          win_valid,
  input  logic                          win_bank,
  input  logic                          win_capture,
  input  logic                          win_first,
  input  logic [6*(WARMUP_STEPS+9)-1:0] win_data,
  output logic                          soft_valid,
  output logic                          soft_capture,
  output logic                          soft_first,
  output logic [79:0]                   soft_data,
  input  logic                          wgt_write,
  input  logic                          wgt_bank,
  input  logic [4:0]                    wgt_addr,
  input  logic [3:0]                    wgt_data,
  input  logic [2:0]                    wgt_scale,
  input  logic                          cap_read,
  input  logic                          cap_select,
  input  logic [7:0]                    cap_addr,
  output logic [63:0]                   cap_rdata,
  input  logic                          bist_enable,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic                          bist_data,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_clear,
  output logic [1:0]                    bist_fail
);

  localparam int STEPS         = WARMUP_STEPS + 8;
  localparam int STEP_GROUPS   = (STEPS + 5) / 6;
  localparam int OUTPUT_GROUPS = 2;

  // Tag pipeline index at which the aligned states of a window are ready,
  // and at which its soft values leave
  localparam int ALIGNED = 2 * WARMUP_STEPS + 16;
  localparam int LAST    = 2 * WARMUP_STEPS + 18;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic       rst_q;
  logic [2:0] scale_q;
  logic       wgt_write_q;
  logic       wgt_bank_q;
  logic [4:0] wgt_addr_q;
  logic [3:0] wgt_data_q;
  logic       cap_read_q;
  logic       cap_select_q;
  logic [7:0] cap_addr_q;
  logic       bist_enable_q;
  logic       bist_write_q;
  logic       bist_read_q;
  logic       bist_clear_q;
  logic       bist_data_q;
  logic [7:0] bist_addr_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wgt_write_q   <= 1'b0;
      cap_read_q    <= 1'b0;
      bist_enable_q <= 1'b0;
      bist_write_q  <= 1'b0;
      bist_read_q   <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      wgt_write_q   <= wgt_write;
      cap_read_q    <= cap_read;
      bist_enable_q <= bist_enable;
      bist_write_q  <= bist_write;
      bist_read_q   <= bist_read;
      bist_clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    scale_q      <= wgt_scale;
    wgt_bank_q   <= wgt_bank;
    wgt_addr_q   <= wgt_addr;
    wgt_data_q   <= wgt_data;
    cap_select_q <= cap_select;
    cap_addr_q   <= cap_addr;
    bist_data_q  <= bist_data;
    bist_addr_q  <= bist_addr;
  end

  // --------------------------------------------------------------------------
  // Window tags
  // --------------------------------------------------------------------------

  // Index 0 is the pin register, index k holds the tags of the window
  // sampled k cycles earlier.
  logic [LAST:0]      valid_pipe;
  logic [LAST:0]      capture_pipe;
  logic [LAST:0]      first_pipe;
  logic [ALIGNED-1:0] bank_pipe;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_pipe   <= '0;
      capture_pipe <= '0;
      first_pipe   <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[LAST-1:0], win_valid};
      capture_pipe <= {capture_pipe[LAST-1:0], win_capture};
      first_pipe   <= {first_pipe[LAST-1:0], win_first};
    end
  end

  always_ff @(posedge clk) begin
    bank_pipe <= {bank_pipe[ALIGNED-2:0], win_bank};
  end

  assign soft_valid   = valid_pipe[LAST];
  assign soft_capture = capture_pipe[LAST];
  assign soft_first   = first_pipe[LAST];

  // --------------------------------------------------------------------------
  // Sample delay lines
  // --------------------------------------------------------------------------

  // Step t reads samples t and t+1, 2t cycles after the pin register.
  logic [5:0] sample_now  [STEPS];
  logic [5:0] sample_next [STEPS];

  for (genvar i = 0; i <= STEPS; i++) begin : g_sample
    localparam int DEPTH = 2 * ((i < STEPS) ? i : STEPS - 1);

    logic [5:0] line [0:DEPTH];

    always_ff @(posedge clk) begin
      line[0] <= win_data[6*i+5:6*i];
      for (int k = 1; k <= DEPTH; k++) begin
        line[k] <= line[k-1];
      end
    end

    if (i < STEPS) begin : g_now
      assign sample_now[i] = line[2*i];
    end

    if (i > 0) begin : g_next
      assign sample_next[i-1] = line[2*(i-1)];
    end
  end

  // --------------------------------------------------------------------------
  // Weights
  // --------------------------------------------------------------------------

  logic [STEP_GROUPS-1:0][1:0][2:0][4:0][5:0] step_booth;
  logic [STEP_GROUPS-1:0][1:0][2:0][10:0]     step_offset;
  logic [OUTPUT_GROUPS-1:0][2:0][5:0]         output_booth;
  logic [OUTPUT_GROUPS-1:0][9:0]              output_offset;

  rneq_slice_weights #(
    .STEP_GROUPS   (STEP_GROUPS),
    .OUTPUT_GROUPS (OUTPUT_GROUPS)
  ) u_weights (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .write         (wgt_write_q),
    .write_bank    (wgt_bank_q),
    .write_addr    (wgt_addr_q),
    .write_data    (wgt_data_q),
    .output_bank   (bank_pipe[ALIGNED-1]),
    .step_booth    (step_booth),
    .step_offset   (step_offset),
    .output_booth  (output_booth),
    .output_offset (output_offset)
  );

  // --------------------------------------------------------------------------
  // Recursion
  // --------------------------------------------------------------------------

  logic [2:0][3:0] state [STEPS];
  logic [2:0]      clamp [STEPS];

  for (genvar t = 0; t < STEPS; t++) begin : g_step
    logic [2:0][3:0] state_in;

    if (t == 0) begin : g_first
      assign state_in = '0;
    end else begin : g_next
      assign state_in = state[t-1];
    end

    rneq_step u_step (
      .clk         (clk),
      .sample_now  (sample_now[t]),
      .sample_next (sample_next[t]),
      .state_in    (state_in),
      .bank        (bank_pipe[2*t]),
      .booth       (step_booth[t/6]),
      .offset      (step_offset[t/6]),
      .scale       (scale_q),
      .state_out   (state[t]),
      .clamp       (clamp[t])
    );
  end

  // --------------------------------------------------------------------------
  // Capture and state alignment
  // --------------------------------------------------------------------------

  logic [7:0][2:0][3:0] output_state;
  logic [7:0][2:0]      output_clamp;
  logic [7:0][2:0][3:0] aligned_state;
  logic [1:0]           ram_ce;
  logic                 ram_we;
  logic [7:0]           ram_addr;
  logic [1:0][63:0]     ram_wdata;
  logic [1:0][63:0]     ram_rdata;

  for (genvar j = 0; j < 8; j++) begin : g_output_step
    assign output_state[j] = state[WARMUP_STEPS+j];
    assign output_clamp[j] = clamp[WARMUP_STEPS+j];
  end

  rneq_slice_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .state         (output_state),
    .clamp         (output_clamp),
    .capture_tag   (capture_pipe[ALIGNED:ALIGNED-14]),
    .window_valid  (valid_pipe[ALIGNED]),
    .window_first  (first_pipe[ALIGNED]),
    .aligned_state (aligned_state),
    .read          (cap_read_q),
    .read_select   (cap_select_q),
    .read_addr     (cap_addr_q),
    .read_data     (cap_rdata),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata)
  );

  // Memory A holds h[0] and h[1], memory B h[2] and the clamp flags
  for (genvar m = 0; m < 2; m++) begin : g_memory
    rneq_sram u_sram (
      .clk         (clk),
      .rst_n       (rst_q),
      .ce          (ram_ce[m]),
      .we          (ram_we),
      .addr        (ram_addr),
      .wdata       (ram_wdata[m]),
      .rdata       (ram_rdata[m]),
      .bist_enable (bist_enable_q),
      .bist_write  (bist_write_q),
      .bist_read   (bist_read_q),
      .bist_data   (bist_data_q),
      .bist_addr   (bist_addr_q),
      .bist_clear  (bist_clear_q),
      .bist_fail   (bist_fail[m])
    );
  end

  // --------------------------------------------------------------------------
  // Output layers and soft values
  // --------------------------------------------------------------------------

  logic [7:0][9:0] layer_soft;

  for (genvar j = 0; j < 8; j++) begin : g_layer
    rneq_output u_output (
      .clk        (clk),
      .state      (aligned_state[j]),
      .booth      (output_booth[j/4]),
      .offset     (output_offset[j/4]),
      .soft_value (layer_soft[j])
    );
  end

  always_ff @(posedge clk) begin
    soft_data <= layer_soft;
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are empty until scan insertion. test_mode has no load in the
  // slice, and the pin is kept for the chains' integration at the top.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_test_mode;
  assign unused_test_mode = test_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 4; i++) begin : g_chain
    rneq_lockup u_lockup (
      .clk (clk),
      .d   (scan_in[i]),
      .q   (scan_out[i])
    );
  end

endmodule
