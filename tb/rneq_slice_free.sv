// ============================================================================
// rneq_slice_free.sv: free steps, layers and memory macro for slice pairs
// ============================================================================

// Read as plain Verilog, because only that front end takes $anyseq. The
// step and the output layer keep the register stages of the RTL, and the
// slice pair assumes what the pair proofs show of their values.
module rneq_step (
  input              clk,
  input      [5:0]   sample_now,
  input      [5:0]   sample_next,
  input      [11:0]  state_in,
  input              bank,
  input      [179:0] booth,
  input      [65:0]  offset,
  input      [2:0]   scale,
  output     [11:0]  state_out,
  output     [2:0]   clamp
);

  wire [11:0] free_state = $anyseq;
  wire [2:0]  free_clamp = $anyseq;
  reg  [11:0] state_q;
  reg  [2:0]  clamp_q;

  always @(posedge clk) begin
    state_q <= free_state;
    clamp_q <= free_clamp;
  end

  assign state_out = state_q;
  assign clamp     = clamp_q;

endmodule

module rneq_output (
  input         clk,
  input  [11:0] state,
  input  [17:0] booth,
  input  [9:0]  offset,
  output [9:0]  soft_value
);

  wire [9:0] free_value = $anyseq;
  reg  [9:0] value_q;

  always @(posedge clk) begin
    value_q <= free_value;
  end

  assign soft_value = value_q;

endmodule

// The slice pair ties the reads of its two macros while they have had the
// same commands.
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  assign rd_out = $anyseq;

endmodule
