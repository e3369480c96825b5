// ============================================================================
// rneq_sram.sv: 256 x 64 SRAM macro with its BIST collar
// ============================================================================

module rneq_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // BIST command register
  // --------------------------------------------------------------------------

  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic       clear_q;
  logic       data_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
      clear_q  <= 1'b0;
    end else begin
      enable_q <= bist_enable;
      write_q  <= bist_write;
      read_q   <= bist_read;
      clear_q  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= bist_data;
    addr_q <= bist_addr;
  end

  // --------------------------------------------------------------------------
  // Macro and input select
  // --------------------------------------------------------------------------

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  assign ram_ce    = enable_q ? (write_q | read_q) : ce;
  assign ram_we    = enable_q ? write_q : we;
  assign ram_addr  = enable_q ? addr_q : addr;
  assign ram_wdata = enable_q ? {64{data_q}} : wdata;

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // --------------------------------------------------------------------------
  // Compare and sticky fail bit
  // --------------------------------------------------------------------------

  // The compare is split over two cycles, eight bytes and then their OR, to
  // keep the slow macro output off a long path. A failing read sets the fail
  // bit on the fourth clock edge after it is presented to the collar.
  logic       check;
  logic       expected;
  logic [7:0] mismatch;

  always_ff @(posedge clk) begin
    expected <= data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check     <= 1'b0;
      mismatch  <= 8'h00;
      bist_fail <= 1'b0;
    end else begin
      check <= enable_q & read_q;
      for (int i = 0; i < 8; i++) begin
        mismatch[i] <= check & |(rdata[8*i+:8] ^ {8{expected}});
      end
      bist_fail <= ~clear_q & (bist_fail | |mismatch);
    end
  end

endmodule
