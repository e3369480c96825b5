// ============================================================================
// reset_four_state_tb.sv: outputs known after reset, from X
// ============================================================================

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CLK_HALF    = 0.5;
  localparam real HCLK_HALF   = 1.0;
  localparam int  SETTLE      = 10;
  localparam int  WATCH       = 50;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic          clk           = 1'b0;
  logic          rst_n;
  logic [191:0]  rx_data       = '0;
  logic          rx_valid      = 1'b0;
  logic [63:0]   sym_data;
  logic          sym_valid;
  logic          hclk          = 1'b0;
  logic          hresetn;
  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = '0;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'd2;
  logic [2:0]    ahb_hburst    = '0;
  logic [3:0]    ahb_hprot     = '0;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready    = 1'b1;
  logic [31:0]   ahb_hwdata    = '0;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          tck           = 1'b0;
  logic          trst_n;
  logic          tms           = 1'b1;
  logic          tdi           = 1'b0;
  logic          tdo;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;
  logic          scan_en       = 1'b0;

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

  // hclk starts 0.3 ns late so that its edges never meet those of clk
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #0.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Output checks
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

  task automatic judge(input string phase, input string name, input bit good, input string seen);
    if (good) begin
      passed++;
    end else begin
      failed++;
    end
    $display("%s%s%s  %s", pad(phase, 13), pad(name, 15), good ? "PASS" : "FAIL", seen);
  endtask

  task automatic note(inout int bad, inout string first, input bit wrong, input string value);
    if (wrong) begin
      if (bad == 0) begin
        first = $sformatf("%s at %0t", value, $time);
      end
      bad++;
    end
  endtask

  // Every output is sampled at each falling clk edge of a window and must
  // hold its expected value at all of them.
  task automatic watch(input string phase, input int cycles);
    int bad [7];
    string first [7];
    string names [7];

    names = '{"sym_valid", "sym_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "tdo", "scan_out"};
    for (int i = 0; i < 7; i++) begin
      bad[i]   = 0;
      first[i] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      note(bad[0], first[0], sym_valid !== 1'b0, $sformatf("%b", sym_valid));
      note(bad[1], first[1], sym_data !== 64'h0, $sformatf("%h", sym_data));
      note(bad[2], first[2], ahb_hreadyout !== 1'b1, $sformatf("%b", ahb_hreadyout));
      note(bad[3], first[3], ahb_hresp !== 1'b0, $sformatf("%b", ahb_hresp));
      note(bad[4], first[4], $isunknown(ahb_hrdata), $sformatf("%h", ahb_hrdata));
      note(bad[5], first[5], tdo !== 1'b0, $sformatf("%b", tdo));
      note(bad[6], first[6], scan_out !== 16'h0, $sformatf("%h", scan_out));
    end

    for (int i = 0; i < 7; i++) begin
      judge(phase, names[i], bad[i] == 0,
            bad[i] == 0 ? $sformatf("%0d samples", cycles)
                        : $sformatf("%0d of %0d samples wrong, first %s ps", bad[i], cycles, first[i]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  // +skip_reset=NAME keeps that reset high from time 0, to see the check fail.
  // The resets have no declaration value, because a 0 that is overwritten
  // with 1 at time 0 still resets the asynchronous flops.
  string skipped;
  realtime core_release;
  realtime fabric_release;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end
    if (skipped != "" && skipped != "rst_n" && skipped != "hresetn" && skipped != "trst_n") begin
      $fatal(1, "unknown reset %s", skipped);
    end
    rst_n   = (skipped == "rst_n");
    hresetn = (skipped == "hresetn");
    trst_n  = (skipped == "trst_n");
    if (skipped != "") begin
      $display("%s held high from time 0", skipped);
    end

    // Outputs while every reset is asserted
    repeat (5) @(posedge clk);
    watch("in reset", 10);

    // TAP reset released with tms high and tck parked
    #3.2 trst_n = 1'b1;

    // Core reset released between clk edges
    #4.1 rst_n = 1'b1;
    core_release = $realtime;

    // Fabric reset released just after a rising hclk edge
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    fabric_release = $realtime;
    $display("trst_n, rst_n and hresetn released, rst_n at %0.1f ns, hresetn at %0.1f ns",
             core_release, fabric_release);

    // Resets have acted 10 clk and 10 hclk cycles after release
    fork
      repeat (SETTLE) @(posedge clk);
      repeat (SETTLE) @(posedge hclk);
    join
    watch("after reset", WATCH);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d outputs wrong or unknown", failed);
    end
    $finish;
  end

endmodule
