// ============================================================================
// fakeram_256x64_orwrite.v: deliberately faulty SRAM model, OR-write
// ============================================================================

// This model is wrong on purpose. A write ORs the new data into the old word
// instead of replacing it, as the PDK's own macro model does, so March C-
// must report every memory as failing when it stands in for the real model.

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= memory[addr_in] | wd_in;
    end
  end

endmodule
