// ============================================================================
// rneq_slice_read_b_port.sv: capture port with mutant 101 beside it
// ============================================================================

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

// Read as a black box here and replaced by the Verilog model
module rneq_proof_clock (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] edges
);
endmodule

// The macro model keeps only the word at one address, watch, which is free
// and fixed for the whole run. A read elsewhere returns other, a free word
// of its own. The claims below are made for reads at watch, so they hold at
// every address. other is a register that keeps its start value, because
// an undriven net would be read as x and folded away before it is made free.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [7:0]  watch;
  logic [63:0] word;
  logic [63:0] other;

  always_ff @(posedge clk) begin
    watch <= watch;
    other <= other;
    if (ce_in) begin
      rd_out <= (addr_in == watch) ? word : other;
      if (we_in && addr_in == watch) begin
        word <= wd_in;
      end
    end
  end

endmodule

module rneq_slice_read_b_port (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0][2:0][3:0] state,
  input  logic [7:0][2:0]      clamp,
  input  logic [14:0]          capture_tag,
  input  logic                 window_valid,
  input  logic                 window_first,
  input  logic                 read,
  input  logic                 read_select,
  input  logic [7:0]           read_addr,
  input  logic                 bist_enable,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic                 bist_data,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_clear
);

  // ==========================================================================
  // Frozen and mutated capture ports
  // ==========================================================================

  logic [7:0][2:0][3:0] frozen_aligned;
  logic [63:0]          frozen_read_data;
  logic [1:0]           frozen_ce;
  logic                 frozen_we;
  logic [7:0]           frozen_addr;
  logic [1:0][63:0]     frozen_wdata;
  logic [7:0][2:0][3:0] mutant_aligned;
  logic [63:0]          mutant_read_data;
  logic [1:0]           mutant_ce;
  logic                 mutant_we;
  logic [7:0]           mutant_addr;
  logic [1:0][63:0]     mutant_wdata;
  logic [63:0]          rdata_a;
  logic [63:0]          frozen_rdata_b;
  logic [63:0]          mutant_rdata_b;

  rneq_slice_capture u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .state         (state),
    .clamp         (clamp),
    .capture_tag   (capture_tag),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .aligned_state (frozen_aligned),
    .read          (read),
    .read_select   (read_select),
    .read_addr     (read_addr),
    .read_data     (frozen_read_data),
    .ram_ce        (frozen_ce),
    .ram_we        (frozen_we),
    .ram_addr      (frozen_addr),
    .ram_wdata     (frozen_wdata),
    .ram_rdata     ({frozen_rdata_b, rdata_a})
  );

  rneq_slice_capture_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .state         (state),
    .clamp         (clamp),
    .capture_tag   (capture_tag),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .aligned_state (mutant_aligned),
    .read          (read),
    .read_select   (read_select),
    .read_addr     (read_addr),
    .read_data     (mutant_read_data),
    .ram_ce        (mutant_ce),
    .ram_we        (mutant_we),
    .ram_addr      (mutant_addr),
    .ram_wdata     (mutant_wdata),
    .ram_rdata     ({mutant_rdata_b, rdata_a})
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Memory A gets the same inputs from both ports, which is asserted below,
  // so one macro serves both. Memory B has a macro on each side.
  logic unused_fail_a;
  logic frozen_fail_b;
  logic mutant_fail_b;

  rneq_sram u_memory_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (frozen_ce[0]),
    .we          (frozen_we),
    .addr        (frozen_addr),
    .wdata       (frozen_wdata[0]),
    .rdata       (rdata_a),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (unused_fail_a)
  );

  rneq_sram u_frozen_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (frozen_ce[1]),
    .we          (frozen_we),
    .addr        (frozen_addr),
    .wdata       (frozen_wdata[1]),
    .rdata       (frozen_rdata_b),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (frozen_fail_b)
  );

  rneq_sram u_mutant_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (mutant_ce[1]),
    .we          (mutant_we),
    .addr        (mutant_addr),
    .wdata       (mutant_wdata[1]),
    .rdata       (mutant_rdata_b),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (mutant_fail_b)
  );

  // ==========================================================================
  // Rule, clock and watched address
  // ==========================================================================

  logic       started;
  logic       primed;
  logic [7:0] primed_addr;
  logic [1:0] edges;
  logic [7:0] watch;

  rneq_slice_read_b_rule u_rule (
    .clk         (clk),
    .rst_n       (rst_n),
    .read_q      (u_frozen.read_q),
    .select_q    (u_frozen.select_q),
    .read_addr_q (u_frozen.read_addr_q),
    .write       (u_frozen.write),
    .bist_enable (u_frozen_b.enable_q),
    .bist_access (u_frozen_b.write_q | u_frozen_b.read_q),
    .started     (started),
    .primed      (primed),
    .primed_addr (primed_addr)
  );

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  assign watch = u_memory_a.u_ram.watch;

  always_comb begin
    assume (u_frozen_b.u_ram.watch == watch && u_mutant_b.u_ram.watch == watch);
  end

  // ==========================================================================
  // State of the two sides
  // ==========================================================================

  // Both sides start from the same state, as two copies of one chip would.
  logic lines_equal;
  logic port_equal;
  logic collar_equal;

  logic [6:0] line_equal;

  for (genvar j = 0; j < 7; j++) begin : g_line
    always_comb begin
      line_equal[j] = 1'b1;
      for (int k = 1; k <= 14 - 2 * j; k++) begin
        line_equal[j] &= u_frozen.g_align[j].state_line[k] == u_mutant.g_align[j].state_line[k] &&
                         u_frozen.g_align[j].clamp_line[k] == u_mutant.g_align[j].clamp_line[k];
      end
    end
  end

  assign lines_equal = &line_equal;

  assign port_equal = u_frozen.next_addr == u_mutant.next_addr &&
                      u_frozen.read_q == u_mutant.read_q &&
                      u_frozen.read_done == u_mutant.read_done &&
                      u_frozen.select_q == u_mutant.select_q &&
                      u_frozen.select_done == u_mutant.select_done &&
                      u_frozen.read_addr_q == u_mutant.read_addr_q;

  assign collar_equal = u_frozen_b.enable_q == u_mutant_b.enable_q &&
                        u_frozen_b.write_q == u_mutant_b.write_q &&
                        u_frozen_b.read_q == u_mutant_b.read_q &&
                        u_frozen_b.clear_q == u_mutant_b.clear_q &&
                        u_frozen_b.data_q == u_mutant_b.data_q &&
                        u_frozen_b.addr_q == u_mutant_b.addr_q &&
                        u_frozen_b.check == u_mutant_b.check &&
                        u_frozen_b.expected == u_mutant_b.expected &&
                        u_frozen_b.u_ram.word == u_mutant_b.u_ram.word;

  always_comb begin
    if (edges == 2'd0) begin
      assume (lines_equal && port_equal && collar_equal);
    end
  end

  // ==========================================================================
  // Claims
  // ==========================================================================

  // Reads and BIST reads of memory B at watch, seen a cycle later
  logic read_at_watch;
  logic returned_checked;
  logic bist_read_at_watch;

  initial returned_checked   = 1'b0;
  initial bist_read_at_watch = 1'b0;

  always_ff @(posedge clk) begin
    read_at_watch      <= u_frozen.read_q && (!u_frozen.select_q || u_frozen.read_addr_q == watch);
    returned_checked   <= started && u_frozen.read_done && read_at_watch;
    bist_read_at_watch <= u_frozen_b.enable_q && u_frozen_b.read_q && u_frozen_b.addr_q == watch;
  end

  always_comb begin
    // every word that a read returns
    if (returned_checked) begin
      assert (frozen_read_data == mutant_read_data);
    end

    // the BIST compare input
    if (bist_read_at_watch) begin
      assert (frozen_rdata_b == mutant_rdata_b);
    end

    // write port, alignment and memory A inputs
    assert (frozen_aligned == mutant_aligned && frozen_ce[0] == mutant_ce[0] &&
            frozen_we == mutant_we && frozen_addr == mutant_addr && frozen_wdata == mutant_wdata);

`ifndef CLAIMS_ONLY
    // invariants
    assert (lines_equal && port_equal && collar_equal);
    if (started && u_frozen.read_done && read_at_watch && u_frozen.select_done) begin
      assert (frozen_rdata_b == mutant_rdata_b);
    end
    if (primed && primed_addr == watch) begin
      assert (mutant_rdata_b == u_mutant_b.u_ram.word);
    end
`endif
  end

endmodule
