// ============================================================================
// cmd_refused_tb.sv: STATUS bit 12, CMD_REFUSED, and the revision on a netlist
// ============================================================================

`timescale 1ns/1ps

module cmd_refused_tb;

  localparam real         CLK_HALF     = 0.5;
  localparam real         HCLK_HALF    = 1.0;
  localparam real         TCK_HALF     = 5.0;
  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [11:0] REG_CONFIG   = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_COMMAND  = 12'h00C;
  localparam logic [31:0] CMD_ABORT    = 32'h02;
  localparam logic [31:0] CMD_TRAIN    = 32'h04;
  localparam logic [31:0] CMD_TWO_BITS = 32'h03;
  localparam logic [27:0] IDCODE_PART  = 28'hA5C0001;
  localparam int          WARMUP       = 5;
  localparam int          CMD_REFUSED  = 12;
  localparam int          WAIT_LIMIT   = 400;
  localparam real         RUN_LIMIT_NS = 200000.0;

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
    $display("%s%s  %s", pad(name, 30), good ? "PASS" : "FAIL", seen);
  endtask

  // A run that hangs ends without its closing line, which the script takes
  // as a failure
  initial begin
    #(RUN_LIMIT_NS);
    $display("TIMEOUT at %0t: the run did not end within %0.0f ns", $time, RUN_LIMIT_NS);
    $fatal(1, "time-out");
  end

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

  // One transfer, with the address phase driven on the falling hclk edge and
  // hreadyout sampled on the next falling edge of each data-phase cycle. An
  // ERROR shows as ahb_hresp high when ahb_hreadyout is high again; a
  // transfer that does not end within WAIT_LIMIT cycles counts as an error.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;

    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end

    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
      @(negedge hclk);
      waits++;
    end
    rdata = ahb_hrdata;
    error = (ahb_hresp !== 1'b0) || (ahb_hreadyout !== 1'b1);
    if (waits >= WAIT_LIMIT) begin
      $display("AHB transfer to %h did not end within %0d cycles", address, WAIT_LIMIT);
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_transfer(1'b0, address, 32'h0, data, error);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused, error);
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_status(input string name, input logic expected);
    logic [31:0] status;
    logic        error;
    ahb_read(REG_STATUS, status, error);
    judge(name, !error && status[CMD_REFUSED] === expected,
          $sformatf("read %h error %b, CMD_REFUSED %b, expected %b", status, error, status[CMD_REFUSED], expected));
  endtask

  task automatic check_command(input string name, input logic [31:0] command, input logic refused);
    logic error;
    ahb_write(REG_COMMAND, command, error);
    judge(name, error === refused,
          $sformatf("wrote %h, %s, expected %s", command, error ? "ERROR" : "OKAY", refused ? "ERROR" : "OKAY"));
  endtask

  // --------------------------------------------------------------------------
  // Expected revision
  // --------------------------------------------------------------------------

  // +revision=N names the revision that the netlist must read (4 by default)
  logic [3:0]  revision = 4'd4;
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
  logic [31:0] register;
  logic        error;

  initial begin

    // Resets
    #20.2 rst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    tap_idle(2);

    // CMD_REFUSED: clear after reset, set by a refused COMMAND and kept by
    // reads of STATUS, cleared by an accepted one
    check_status("AHB STATUS after reset", 1'b0);
    check_command("COMMAND with two bits", CMD_TWO_BITS, 1'b1);
    check_status("STATUS after the refusal", 1'b1);
    check_status("STATUS read again", 1'b1);
    check_command("COMMAND ABORT", CMD_ABORT, 1'b0);
    check_status("STATUS after ABORT", 1'b0);
    check_status("STATUS read again", 1'b0);
    check_command("TRAIN without a snapshot", CMD_TRAIN, 1'b1);
    check_status("STATUS after the TRAIN", 1'b1);
    check_command("COMMAND ABORT", CMD_ABORT, 1'b0);
    check_status("STATUS after ABORT", 1'b0);

    // Revision over AHB and through the TAP
    ahb_read(REG_CONFIG, register, error);
    judge("AHB CONFIG", !error && register === config_expected,
          $sformatf("read %h error %b, expected %h for revision %0d", register, error, config_expected, revision));
    tap_shift(1'b1, 32'(IDCODE), 4, captured);
    tap_shift(1'b0, 32'h0, 32, idcode);
    judge("TAP IDCODE", idcode === idcode_expected,
          $sformatf("read %h, expected %h for revision %0d", idcode, idcode_expected, revision));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d CMD_REFUSED checks failed", failed);
    end
    $finish;
  end

endmodule
