// ============================================================================
// rneq_slice_bus_rules.sv: rules of the weight bus and window bank tags
// ============================================================================

// The rules are asserted where the top logic drives the slice pins and
// assumed where the slice is checked, so that both proofs use one text.
module rneq_slice_bus_rules #(
  parameter int SETTLE = 32,
  parameter int LEAD   = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       check,
  input  logic       wgt_write,
  input  logic       wgt_bank,
  input  logic [4:0] wgt_addr,
  input  logic       win_valid,
  input  logic       win_bank
);

  // --------------------------------------------------------------------------
  // History since reset
  // --------------------------------------------------------------------------

  logic       written0;
  logic [5:0] since_write [2];
  logic [5:0] since_valid [2];
  logic       previous_write;
  logic       previous_bank;
  logic [4:0] previous_addr;
  logic       previous_rst_n;

  always_ff @(posedge clk) begin
    previous_write <= wgt_write;
    previous_bank  <= wgt_bank;
    previous_addr  <= wgt_addr;
    previous_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written0 <= 1'b0;
    end else if (wgt_write && !wgt_bank) begin
      written0 <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        since_write[b] <= '1;
        since_valid[b] <= '1;
      end else begin
        if (wgt_write && wgt_bank == b[0]) begin
          since_write[b] <= '0;
        end else if (since_write[b] != '1) begin
          since_write[b] <= since_write[b] + 6'd1;
        end
        if (win_valid && win_bank == b[0]) begin
          since_valid[b] <= '0;
        end else if (since_valid[b] != '1) begin
          since_valid[b] <= since_valid[b] + 6'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rules
  // --------------------------------------------------------------------------

  // Loads write addresses 0 to 21 of one bank on consecutive cycles, and
  // only a reset cuts them.
  logic burst_order;
  logic burst_whole;

  assign burst_order = !(rst_n && wgt_write && wgt_addr != 5'd0) ||
                       (previous_write && previous_bank == wgt_bank && previous_addr + 5'd1 == wgt_addr);
  assign burst_whole = !(rst_n && previous_rst_n && previous_write && previous_addr < 5'd21) ||
                       (wgt_write && wgt_bank == previous_bank && wgt_addr == previous_addr + 5'd1);

  // The bus stays at bank 0, weight 15 without a write only after a reset
  // that cut a load there, before the next write to bank 0.
  logic cut_at_weight15;

  assign cut_at_weight15 = !(rst_n && !wgt_write && !wgt_bank && wgt_addr == 5'd15 && written0);

  // A bank is written only while no valid window of that bank has been sent
  // for SETTLE cycles, and a valid window follows its bank's last write by
  // LEAD cycles or more.
  logic load_clear;
  logic issue_clear;

  assign load_clear  = !(rst_n && wgt_write && since_valid[wgt_bank] < 6'(SETTLE));
  assign issue_clear = !(rst_n && win_valid && since_write[win_bank] < 6'(LEAD));

  always_comb begin
    if (check) begin
`ifdef RULES_ASSUMED
      assume (burst_order);
      assume (burst_whole);
      assume (cut_at_weight15);
      assume (load_clear);
      assume (issue_clear);
`else
      assert (burst_order);
      assert (burst_whole);
      assert (cut_at_weight15);
      assert (load_clear);
      assert (issue_clear);
`endif
    end
  end

endmodule
