// ============================================================================
// fakeram_256x64_memory5.v: SRAM model with a faulty memory 5
// ============================================================================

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

  // This model is wrong on purpose in one instance. Memory 5, memory B of
  // slice 0, returns bit 0 of every word inverted while faulty is set, so
  // March C- must fail that memory alone. The testbench can clear faulty
  // between runs to give a run without a failing memory.
  localparam string PLACE = "u_slice0.g_memory[1].u_sram.u_ram";

  reg     faulty;
  integer i;

  initial begin : find_place
    string path;
    path = $sformatf("%m");
    faulty = 1'b0;
    for (i = 0; i + PLACE.len() <= path.len(); i = i + 1) begin
      if (path.substr(i, i + PLACE.len() - 1) == PLACE) begin
        faulty = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in] ^ {63'd0, faulty};
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
