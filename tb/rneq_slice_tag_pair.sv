// ============================================================================
// rneq_slice_tag_pair.sv: soft_valid of two slices after the first reset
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

module rneq_slice_tag_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       test_mode,
  input  logic [1:0]       scan_en,
  input  logic [1:0][3:0]  scan_in,
  input  logic [1:0]       win_valid,
  input  logic [1:0]       win_bank,
  input  logic [1:0]       win_capture,
  input  logic [1:0]       win_first,
  input  logic [1:0][83:0] win_data,
  input  logic [1:0]       wgt_write,
  input  logic [1:0]       wgt_bank,
  input  logic [1:0][4:0]  wgt_addr,
  input  logic [1:0][3:0]  wgt_data,
  input  logic [1:0][2:0]  wgt_scale,
  input  logic [1:0]       cap_read,
  input  logic [1:0]       cap_select,
  input  logic [1:0][7:0]  cap_addr,
  input  logic [1:0]       bist_enable,
  input  logic [1:0]       bist_write,
  input  logic [1:0]       bist_read,
  input  logic [1:0]       bist_data,
  input  logic [1:0][7:0]  bist_addr,
  input  logic [1:0]       bist_clear
);

  // --------------------------------------------------------------------------
  // Two slices of the top
  // --------------------------------------------------------------------------

  // The slices start in any state and share only rst_n and the valid tags,
  // which the control gives each slice on its own.
  logic [1:0] soft_valid;

  for (genvar c = 0; c < 2; c++) begin : g_slice
    rneq_slice u_slice (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode[c]),
      .scan_en      (scan_en[c]),
      .scan_in      (scan_in[c]),
      .scan_out     (),
      .win_valid    (win_valid[c]),
      .win_bank     (win_bank[c]),
      .win_capture  (win_capture[c]),
      .win_first    (win_first[c]),
      .win_data     (win_data[c]),
      .soft_valid   (soft_valid[c]),
      .soft_capture (),
      .soft_first   (),
      .soft_data    (),
      .wgt_write    (wgt_write[c]),
      .wgt_bank     (wgt_bank[c]),
      .wgt_addr     (wgt_addr[c]),
      .wgt_data     (wgt_data[c]),
      .wgt_scale    (wgt_scale[c]),
      .cap_read     (cap_read[c]),
      .cap_select   (cap_select[c]),
      .cap_addr     (cap_addr[c]),
      .cap_rdata    (),
      .bist_enable  (bist_enable[c]),
      .bist_write   (bist_write[c]),
      .bist_read    (bist_read[c]),
      .bist_data    (bist_data[c]),
      .bist_addr    (bist_addr[c]),
      .bist_clear   (bist_clear[c]),
      .bist_fail    ()
    );
  end

  logic [1:0] edges;

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  always_comb begin
`ifndef TAGS_APART
    assume (win_valid[0] == win_valid[1]);
`endif
    if (edges == 2'd3) begin
      assert (soft_valid[0] == soft_valid[1]);
      assert (g_slice[0].u_slice.rst_q == g_slice[1].u_slice.rst_q &&
              g_slice[0].u_slice.valid_pipe == g_slice[1].u_slice.valid_pipe);
    end
  end

endmodule
