// ============================================================================
// scan_shift_tb.sv: shift test through all 16 stitched scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int HALF_CYCLE = 5;
  localparam int EXTRA      = 64;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic          clk           = 1'b0;
  logic          rst_n         = 1'b1;
  logic [191:0]  rx_data       = '0;
  logic          rx_valid      = 1'b0;
  logic [63:0]   sym_data;
  logic          sym_valid;
  logic          hclk          = 1'b0;
  logic          hresetn       = 1'b1;
  logic          ahb_hsel      = 1'b0;
  logic [11:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = '0;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = '0;
  logic [2:0]    ahb_hburst    = '0;
  logic [3:0]    ahb_hprot     = '0;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready    = 1'b1;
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
  // Test clock
  // --------------------------------------------------------------------------

  // Inputs change while tck is low, and outputs are strobed 1 ns before
  // the rising edge.
  task automatic tck_cycle();
    #(HALF_CYCLE) tck = 1'b1;
    #(HALF_CYCLE) tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    tms = mode;
    tck_cycle();
  endtask

  // --------------------------------------------------------------------------
  // Chain lengths and patterns
  // --------------------------------------------------------------------------

  int unsigned length   [CHAINS];
  int unsigned inverted [CHAINS];
  int unsigned cycles;
  bit          pattern  [CHAINS][];
  int unsigned checked  [CHAINS];
  int unsigned wrong    [CHAINS];
  int unsigned first_wrong [CHAINS];

  // xorshift32, seeded apart for each chain
  function automatic int unsigned next_state(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    int unsigned longest;
    int unsigned state;
    int unsigned passed;
    int unsigned failed;
    logic        expected;

    // Chain lengths from the stitching report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "no polarity given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + EXTRA;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[7];
      end
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = 0;
    end

    // TAP reset, then SCAN_MODE (0100) into the instruction register
    #(4 * HALF_CYCLE) trst_n = 1'b1;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tdi = 1'b0;
    tap_move(1'b0);
    tdi = 1'b0;
    tap_move(1'b0);
    tdi = 1'b1;
    tap_move(1'b0);
    tdi = 1'b0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tdi = 1'b0;
    $display("TAP in Run-Test/Idle with SCAN_MODE loaded at %0t", $time);

    // Shift all chains at once
    scan_en = 1'b1;
    tck_cycle();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_CYCLE - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
      end
      #1 tck = 1'b1;
      #(HALF_CYCLE) tck = 1'b0;
    end

    // Verdict by chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && checked[chain] >= 32) begin
        passed++;
        $display("chain %2d  length %5d  inverted %0d  checked %4d  PASS",
                 chain, length[chain], inverted[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %2d  length %5d  inverted %0d  checked %4d  FAIL  %0d wrong from cycle %0d",
                 chain, length[chain], inverted[chain], checked[chain], wrong[chain], first_wrong[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule
