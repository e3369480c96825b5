// ============================================================================
// bist_final_tb.sv: TAP-started BIST over all twelve memories
// ============================================================================

`timescale 1ns/1ps

module bist_final_tb;

  localparam real         CLK_HALF    = 0.5;
  localparam real         HCLK_HALF   = 1.0;
  localparam real         TCK_HALF    = 5.0;
  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  BIST_RUN    = 4'b0101;
  localparam logic [3:0]  BIST_STATUS = 4'b0110;
  localparam logic [11:0] REG_CONFIG  = 12'h004;
  localparam logic [11:0] REG_BIST    = 12'h030;
  localparam logic [27:0] IDCODE_PART = 28'hA5C0001;
  localparam int          WARMUP      = 5;
  localparam int          RUN_LIMIT   = 6000;
  localparam int          POLL_GAP    = 50;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic          clk           = 1'b0;
  logic          rst_n         = 1'b0;
  logic [191:0]  rx_data       = '0;
  logic          rx_valid      = 1'b0;
  logic [63:0]   sym_data;
  logic          sym_valid;
  logic          hclk          = 1'b0;
  logic          hresetn       = 1'b0;
  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = '0;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'd2;
  logic [2:0]    ahb_hburst    = '0;
  logic [3:0]    ahb_hprot     = '0;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata    = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          tck           = 1'b0;
  logic          trst_n        = 1'b0;
  logic          tms           = 1'b1;
  logic          tdi           = 1'b0;
  logic          tdo;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;
  logic          scan_en       = 1'b0;

  // Single-slave bus
  assign ahb_hready = ahb_hreadyout;

  rneq_top u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  function automatic string pad(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic judge(input string name, input bit good, input string seen);
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s%s  %s", pad(name, 27), good ? "PASS" : "FAIL", seen);
  endtask

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------

  // tms and tdi change on the falling edge, and tdo, launched on the falling
  // edge, is read on the rising edge.
  task automatic tap_bit(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    repeat (count) begin
      tap_bit(1'b0, 1'b0, unused);
    end
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic tap_shift(input bit instruction, input logic [31:0] data_in, input int length,
                           output logic [31:0] data_out);
    logic unused;
    logic out;

    tap_bit(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_bit(1'b1, 1'b0, unused);
    end
    tap_bit(1'b0, 1'b0, unused);
    tap_bit(1'b0, 1'b0, unused);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_bit(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_bit(1'b1, 1'b0, unused);
    tap_bit(1'b0, 1'b0, unused);
  endtask

  // --------------------------------------------------------------------------
  // AHB access
  // --------------------------------------------------------------------------

  // One read, with the address phase driven on the falling hclk edge and
  // hreadyout sampled on the next falling edge of each data-phase cycle.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 400) begin
      @(negedge hclk);
      waits++;
    end
    data  = ahb_hrdata;
    error = (ahb_hresp !== 1'b0) || (ahb_hreadyout !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Memory accesses
  // --------------------------------------------------------------------------

  // The counts are printed only and judge nothing. The enable at each macro
  // pin is sampled on the falling edge of clk, half a cycle before the macro
  // takes it.
  localparam int MEMORIES = 12;

  logic [MEMORIES-1:0] memory_enable;
  logic [MEMORIES-1:0] memory_write;
  int                  clk_cycle = 0;
  int                  accesses [MEMORIES];
  int                  writes   [MEMORIES];
  int                  first_access [MEMORIES];
  int                  last_access  [MEMORIES];
  string               memory_name  [MEMORIES] = '{
    "u_sram0.u_ram", "u_sram1.u_ram", "u_sram2.u_ram", "u_sram3.u_ram",
    "u_slice0.g_memory[0].u_sram.u_ram", "u_slice0.g_memory[1].u_sram.u_ram",
    "u_slice1.g_memory[0].u_sram.u_ram", "u_slice1.g_memory[1].u_sram.u_ram",
    "u_slice2.g_memory[0].u_sram.u_ram", "u_slice2.g_memory[1].u_sram.u_ram",
    "u_slice3.g_memory[0].u_sram.u_ram", "u_slice3.g_memory[1].u_sram.u_ram"
  };

  assign memory_enable = {
    u_top.u_slice3.\g_memory[1].u_sram.u_ram .ce_in, u_top.u_slice3.\g_memory[0].u_sram.u_ram .ce_in,
    u_top.u_slice2.\g_memory[1].u_sram.u_ram .ce_in, u_top.u_slice2.\g_memory[0].u_sram.u_ram .ce_in,
    u_top.u_slice1.\g_memory[1].u_sram.u_ram .ce_in, u_top.u_slice1.\g_memory[0].u_sram.u_ram .ce_in,
    u_top.u_slice0.\g_memory[1].u_sram.u_ram .ce_in, u_top.u_slice0.\g_memory[0].u_sram.u_ram .ce_in,
    u_top.\u_sram3.u_ram .ce_in, u_top.\u_sram2.u_ram .ce_in,
    u_top.\u_sram1.u_ram .ce_in, u_top.\u_sram0.u_ram .ce_in
  };

  assign memory_write = {
    u_top.u_slice3.\g_memory[1].u_sram.u_ram .we_in, u_top.u_slice3.\g_memory[0].u_sram.u_ram .we_in,
    u_top.u_slice2.\g_memory[1].u_sram.u_ram .we_in, u_top.u_slice2.\g_memory[0].u_sram.u_ram .we_in,
    u_top.u_slice1.\g_memory[1].u_sram.u_ram .we_in, u_top.u_slice1.\g_memory[0].u_sram.u_ram .we_in,
    u_top.u_slice0.\g_memory[1].u_sram.u_ram .we_in, u_top.u_slice0.\g_memory[0].u_sram.u_ram .we_in,
    u_top.\u_sram3.u_ram .we_in, u_top.\u_sram2.u_ram .we_in,
    u_top.\u_sram1.u_ram .we_in, u_top.\u_sram0.u_ram .we_in
  };

  initial begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      accesses[memory]     = 0;
      writes[memory]       = 0;
      first_access[memory] = -1;
      last_access[memory]  = -1;
    end
  end

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(negedge clk) begin
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if (memory_enable[memory] === 1'b1) begin
        accesses[memory]++;
        if (memory_write[memory] === 1'b1) begin
          writes[memory]++;
        end
        if (first_access[memory] < 0) begin
          first_access[memory] = clk_cycle;
        end
        last_access[memory] = clk_cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected revision
  // --------------------------------------------------------------------------

  // +revision=N names the revision that the netlist must read (2 by default)
  logic [3:0]  revision = 4'd2;
  logic [31:0] idcode_expected;
  logic [31:0] config_expected;

  initial begin
    int value;
    if ($value$plusargs("revision=%d", value)) begin
      revision = 4'(value);
    end
    idcode_expected = {revision, IDCODE_PART};
    config_expected = {24'd0, revision, 4'(WARMUP)};
  end

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  logic [31:0] captured;
  logic [31:0] idcode;
  logic [31:0] status;
  logic [31:0] register;
  logic        error;
  realtime     started;
  realtime     ended;
  bit          busy_seen;
  bit          done_seen;
  int          polls;
  int          started_cycle;
  int          ended_cycle;

  initial begin

    // Resets
    #20.2 rst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_idle(2);

    // Revision through the TAP and over AHB
    tap_shift(1'b1, 32'(IDCODE), 4, captured);
    tap_shift(1'b0, 32'h0, 32, idcode);
    $display("TAP IDCODE %h, version %0d", idcode, idcode[31:28]);
    judge("TAP IDCODE", idcode === idcode_expected,
          $sformatf("read %h, expected %h for revision %0d", idcode, idcode_expected, revision));
    ahb_read(REG_CONFIG, register, error);
    judge("AHB CONFIG", !error && register === config_expected,
          $sformatf("read %h error %b, expected %h for revision %0d", register, error, config_expected, revision));

    // Results before any run
    ahb_read(REG_BIST, register, error);
    judge("AHB BIST before a run", !error && register === 32'h0,
          $sformatf("data %h error %b", register, error));

    // BIST_RUN into the instruction register
    tap_shift(1'b1, 32'(BIST_RUN), 4, captured);
    started = $realtime;
    started_cycle = clk_cycle;
    judge("IR capture on BIST_RUN", captured[1:0] === 2'b01, $sformatf("captured %b", captured[3:0]));

    // Poll the BIST register over AHB until the run ends
    busy_seen = 1'b0;
    done_seen = 1'b0;
    polls     = 0;
    while (!done_seen && $realtime - started < RUN_LIMIT) begin
      repeat (POLL_GAP) @(posedge clk);
      ahb_read(REG_BIST, register, error);
      polls++;
      if (!error && register[0] === 1'b1) begin
        busy_seen = 1'b1;
      end
      if (!error && register[0] === 1'b0 && register[1] === 1'b1) begin
        done_seen = 1'b1;
      end
    end
    ended = $realtime;
    ended_cycle = clk_cycle;
    judge("AHB BIST busy in run", busy_seen, $sformatf("%0d polls", polls));
    judge("AHB BIST done", done_seen,
          $sformatf("run ended %0.0f ns after Update-IR, register %h", ended - started, register));
    judge("AHB BIST fail bits", !error && register[27:16] === 12'h0,
          $sformatf("fail bits %b", register[27:16]));

    // BIST_STATUS through the TAP
    tap_idle(2);
    tap_shift(1'b1, 32'(BIST_STATUS), 4, captured);
    tap_shift(1'b0, 32'h0, 13, status);
    $display("TAP BIST_STATUS done %b fail bits %b", status[0], status[12:1]);
    judge("TAP BIST_STATUS done", status[0] === 1'b1, $sformatf("done %b", status[0]));
    judge("TAP BIST_STATUS fail bits", status[12:1] === 12'h0, $sformatf("fail bits %b", status[12:1]));
    judge("TAP and AHB agree", status[12:1] === register[27:16],
          $sformatf("TAP %b AHB %b", status[12:1], register[27:16]));

    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("MEMORY %2d  %-34s fail %b  accesses %0d  writes %0d  cycles %0d to %0d",
               memory, memory_name[memory], status[memory + 1], accesses[memory], writes[memory],
               first_access[memory], last_access[memory]);
    end
    $display("CYCLES BIST_RUN loaded at clk cycle %0d, done seen at clk cycle %0d", started_cycle, ended_cycle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d BIST checks failed", failed);
    end
    $finish;
  end

endmodule
