// ============================================================================
// rneq_slice_read_b_rule.sv: read rule of capture memory B
// ============================================================================

// The rule is asserted where the top drives the read pins and assumed where
// the capture port is checked, so that both proofs use one text. It watches
// the capture port and the BIST collar of memory B, one cycle after the
// slice's pin registers.
module rneq_slice_read_b_rule (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_q,
  input  logic       select_q,
  input  logic [7:0] read_addr_q,
  input  logic       write,
  input  logic       bist_enable,
  input  logic       bist_access,
  output logic       started,
  output logic       primed,
  output logic [7:0] primed_addr
);

  // --------------------------------------------------------------------------
  // Last enable of memory B in mutant 101
  // --------------------------------------------------------------------------

  // primed is set by a cycle that enables memory B for a read only in the
  // mutant (select_q high, no read, no write, collar not enabled), and
  // cleared by every write and BIST access. It is not reset by rst_n,
  // because the macro output is not either.
  initial started = 1'b0;
  initial primed  = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_enable) begin
      if (bist_access) begin
        primed <= 1'b0;
      end
    end else if (write) begin
      primed <= 1'b0;
    end else if (select_q && !read_q) begin
      primed      <= 1'b1;
      primed_addr <= read_addr_q;
    end
  end

  // --------------------------------------------------------------------------
  // Rule
  // --------------------------------------------------------------------------

  // A read of memory B after the first reset meets no write and no enabled
  // collar, and memory B was last enabled by such a cycle at its address.
  logic read_primed;

  assign read_primed = !(started && read_q && select_q) ||
                       (!write && !bist_enable && primed && primed_addr == read_addr_q);

  always_comb begin
`ifdef RULE_ASSUMED
    assume (read_primed);
`else
    assert (read_primed);
`endif
  end

endmodule
