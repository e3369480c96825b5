// ============================================================================
// rneq_slice_macro_pair.sv: two memory macro models under the same commands
// ============================================================================

// The contents are compared at one free address that stays fixed, and the
// reads after an access there. Because the address is free, this covers
// every word and every read.
module rneq_slice_macro_pair (
  input  logic             clk,
  input  logic [1:0]       ce,
  input  logic [1:0]       we,
  input  logic [1:0][7:0]  addr,
  input  logic [1:0][63:0] wdata,
  input  logic [7:0]       probe
);

  logic [1:0][63:0] rdata;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    fakeram_256x64 u_ram (
      .rd_out  (rdata[c]),
      .addr_in (addr[c]),
      .we_in   (we[c]),
      .wd_in   (wdata[c]),
      .clk     (clk),
      .ce_in   (ce[c])
    );
  end

  rneq_slice_macro_relation u_relation (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  // --------------------------------------------------------------------------
  // Reads since power-up
  // --------------------------------------------------------------------------

  logic       known;
  logic       read_any;
  logic       read_probe;
  logic [7:0] probe_q;

  initial begin
    known    = 1'b0;
    read_any = 1'b0;
  end

  always_ff @(posedge clk) begin
    known   <= 1'b1;
    probe_q <= probe;
    if (ce[0]) begin
      read_any   <= 1'b1;
      read_probe <= addr[0] == probe;
    end
  end

  always_comb begin
    if (known)
      assume (probe == probe_q);
    if (!known)
      assume (rdata[0] == rdata[1] && g_copy[0].u_ram.memory[probe] == g_copy[1].u_ram.memory[probe]);
    if (u_relation.alike) begin
      assert (g_copy[0].u_ram.memory[probe] == g_copy[1].u_ram.memory[probe]);
      if (!read_any || read_probe)
        assert (rdata[0] == rdata[1]);
    end
  end

endmodule
