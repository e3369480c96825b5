// ============================================================================
// rneq_sram_collar_pair.sv: BIST collars that compare the same words
// ============================================================================

// Read as a black box here and replaced by the Verilog model with a free
// output
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

module rneq_sram_collar_pair (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] wdata,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic             bist_data,
  input  logic [7:0]       bist_addr,
  input  logic             bist_clear
);

  // --------------------------------------------------------------------------
  // Two collars
  // --------------------------------------------------------------------------

  // The functional port differs between the copies, as it does between the
  // frozen and the mutated capture port of memory B.
  logic [1:0][63:0] rdata;
  logic [1:0]       bist_fail;

  for (genvar c = 0; c < 2; c++) begin : g_copy
`ifdef COMPARE_ALWAYS
    rneq_sram_mutant u_sram (
`else
    rneq_sram u_sram (
`endif
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (ce[c]),
      .we          (we[c]),
      .addr        (addr[c]),
      .wdata       (wdata[c]),
      .rdata       (rdata[c]),
      .bist_enable (bist_enable),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_data   (bist_data),
      .bist_addr   (bist_addr),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[c])
    );
  end

  // --------------------------------------------------------------------------
  // Registers and macro commands of the two copies
  // --------------------------------------------------------------------------

`define SAME(name) (g_copy[0].u_sram.name == g_copy[1].u_sram.name)

  logic collar_equal;
  logic command_equal;

  assign collar_equal = `SAME(enable_q) && `SAME(write_q) && `SAME(read_q) && `SAME(clear_q) &&
                        `SAME(data_q) && `SAME(addr_q) && `SAME(check) && `SAME(mismatch) &&
                        `SAME(bist_fail);

  assign command_equal = `SAME(ram_ce) && `SAME(ram_we) && `SAME(ram_addr) && `SAME(ram_wdata);

  // --------------------------------------------------------------------------
  // Reset, compared words and claims
  // --------------------------------------------------------------------------

  // The copies start in any states. expected takes data_q one edge late,
  // so it may still differ in the first cycle after the reset, where check
  // is low.
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b1;
  end

  always_comb begin
    if (g_copy[0].u_sram.check || g_copy[1].u_sram.check)
      assume (rdata[0] == rdata[1]);
    if (started) begin
      assert (bist_fail[0] == bist_fail[1]);
      assert (!g_copy[0].u_sram.enable_q || command_equal);
      assert (collar_equal);
      assert (!g_copy[0].u_sram.check || `SAME(expected));
    end
  end

endmodule
