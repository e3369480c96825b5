// ============================================================================
// rneq_slice_decisions.sv: slicer outputs with soft values unused
// ============================================================================

// Two slicers get the same inputs, but for soft values that may differ in
// every cycle with soft_valid low. Slice 0's soft_valid stands for all four
// slices, which carry the same tags.
module rneq_slice_decisions (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  soft_valid,
  input  logic                  soft_capture,
  input  logic                  soft_first,
  input  logic [1:0][319:0]     soft_data,
  input  logic [9:0]            thresh_low,
  input  logic [9:0]            thresh_mid,
  input  logic [9:0]            thresh_high
);

  logic [1:0][63:0] sym_data;
  logic [1:0]       sym_valid;
  logic [1:0][63:0] decision_data;
  logic [1:0]       decision_write;
  logic [1:0]       decision_first;

  for (genvar c = 0; c < 2; c++) begin : g_copy
`ifdef SLICER_UNCLEAR
    rneq_slicer_mutant u_slicer (
`else
    rneq_slicer u_slicer (
`endif
      .clk            (clk),
      .rst_n          (rst_n),
      .soft_valid     (soft_valid),
      .soft_capture   (soft_capture),
      .soft_first     (soft_first),
      .soft_data      (soft_data[c]),
      .thresh_low     (thresh_low),
      .thresh_mid     (thresh_mid),
      .thresh_high    (thresh_high),
      .sym_data       (sym_data[c]),
      .sym_valid      (sym_valid[c]),
      .decision_data  (decision_data[c]),
      .decision_write (decision_write[c]),
      .decision_first (decision_first[c]),
      .output_rst_n   ()
    );
  end

  // Every output register loads on every edge, the reset copy after the
  // first and the registers that it resets after the second, so all agree
  // from then on.
  logic [1:0] known;

  initial known = 2'b00;

  always_ff @(posedge clk) begin
    known <= {known[0], 1'b1};
  end

  always_comb begin
    if (soft_valid)
      assume (soft_data[0] == soft_data[1]);
    if (known[1])
      assert (sym_data[0] == sym_data[1] && sym_valid[0] == sym_valid[1] &&
              decision_data[0] == decision_data[1] && decision_write[0] == decision_write[1] &&
              decision_first[0] == decision_first[1]);
  end

endmodule
