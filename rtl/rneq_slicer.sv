// ============================================================================
// rneq_slicer.sv: PAM4 decisions and the east output register
// ============================================================================

module rneq_slicer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             soft_valid,
  input  logic             soft_capture,
  input  logic             soft_first,
  input  logic [31:0][9:0] soft_data,
  input  logic [9:0]       thresh_low,
  input  logic [9:0]       thresh_mid,
  input  logic [9:0]       thresh_high,
  output logic [63:0]      sym_data,
  output logic             sym_valid,
  output logic [63:0]      decision_data,
  output logic             decision_write,
  output logic             decision_first,
  output logic             output_rst_n
);

  // --------------------------------------------------------------------------
  // Thresholds and Gray code
  // --------------------------------------------------------------------------

  logic [63:0] decisions;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic       above_low;
      logic       above_mid;
      logic       above_high;
      logic [1:0] level;

      above_low  = $signed(soft_data[i]) >= $signed(thresh_low);
      above_mid  = $signed(soft_data[i]) >= $signed(thresh_mid);
      above_high = $signed(soft_data[i]) >= $signed(thresh_high);
      level      = {1'b0, above_low} + {1'b0, above_mid} + {1'b0, above_high};

      decisions[2*i+1] = level[1];
      decisions[2*i]   = level[1] ^ level[0];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [63:0] data_q;
  logic        valid_q;
  logic        capture_q;
  logic        first_q;

  // The core reset asserts asynchronously. One register takes it at a clk
  // edge, and the output registers take that register's copy at the next
  // edge, all at once: a word leaves whole with sym_valid high, or both
  // outputs are zero. The copy is released one edge after the core reset.
  // The thresholds take the same copy, so that no word leaving before the
  // output registers reset is sliced with thresholds reset in part.
  always_ff @(posedge clk) begin
    output_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n || !soft_valid) begin
      data_q <= '0;
    end else begin
      data_q <= decisions;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      valid_q   <= 1'b0;
      capture_q <= 1'b0;
      first_q   <= 1'b0;
    end else begin
      valid_q   <= soft_valid;
      capture_q <= soft_valid & soft_capture;
      first_q   <= soft_valid & soft_first;
    end
  end

  // Straight from the flops: a reset gate here would put the whole reset
  // tree into the 500 ps output budget.
  assign sym_data  = data_q;
  assign sym_valid = valid_q;

  // Decision writer
  assign decision_data  = data_q;
  assign decision_write = capture_q;
  assign decision_first = first_q;

endmodule
