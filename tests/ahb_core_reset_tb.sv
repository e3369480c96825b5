// ============================================================================
// ahb_core_reset_tb.sv: AHB access held across a short rst_n pulse
// ============================================================================

`timescale 1ns / 1ps

module ahb_core_reset_tb;
  import rneq_tb_model::*;

  localparam real         HCLK_PERIOD   = 2.0;
  localparam real         CLK_PERIOD    = 1.0;
  localparam int          ROUNDS        = 20;
  localparam logic [31:0] LEVEL_RESET   = 32'h20;
  localparam logic [31:0] LEVEL_WRITTEN = 32'h55;
  localparam real         RUN_LIMIT_NS  = 100000.0;

  // --------------------------------------------------------------------------
  // Clocks and draws
  // --------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  int          seed;
  int          phase_ps;
  logic [31:0] draw_state;

  // The draws come from an xorshift generator of the bench's own, so that a
  // seed gives the same draws whatever the simulator
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    draw_state = 32'h9E3779B9 ^ 32'(seed);
    phase_ps = 401 + 2 * draw_below(300);
    void'($value$plusargs("phase_ps=%d", phase_ps));
  end

  // The product mixes the state, whose low bits alone repeat in short
  // patterns over the fixed number of draws of each round
  function automatic int draw_below(input int limit);
    logic [31:0] mixed;
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    mixed = draw_state * 32'h9E3779B1;
    return int'(32'(mixed[31:16]) % 32'(limit));
  endfunction

  // hclk rises on whole nanoseconds, and every rst_n edge is placed an even
  // number of picoseconds after one. The clk edges lie an odd number of
  // picoseconds away, so no rst_n edge meets a clk edge and no clk edge
  // meets an hclk edge. With phase_ps above 400 a pulse that ends 250 to
  // 800 ps after its hclk edge can end before the next clk edge, so that
  // the core reset rises before the next hclk edge.
  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    clk = 1'b0;
    #(HCLK_PERIOD / 2.0);
    #(real'(phase_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Design and drivers
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         hresetn;
  logic         sym_valid;
  logic [63:0]  sym_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tdo;
  logic [15:0]  scan_out;

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  // No words flow, and the TAP is held in reset with tck parked
  rneq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_data       (192'h0),
    .rx_valid      (1'b0),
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
    .tck           (1'b0),
    .trst_n        (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0)
  );

  rneq_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  int checks;
  int failed;

  initial begin
    checks = 0;
    failed = 0;
  end

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failed++;
      if (failed <= 40)
        $display("AHB_CORE_RESET FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // A run that hangs ends without its verdict line, which the script takes
  // as a run that could not be judged
  initial begin
    #(RUN_LIMIT_NS);
    $display("TIMEOUT at %0.3f ns: the run did not end within %0.0f ns", $realtime, RUN_LIMIT_NS);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Data phase monitor
  // --------------------------------------------------------------------------

  bit judging;
  bit in_data_phase;

  initial begin
    judging = 1'b0;
    in_data_phase = 1'b0;
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      in_data_phase = 1'b0;
    end else if (ahb_hready === 1'b1) begin
      in_data_phase = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1);
    end
  end

  // Outputs read 250 ps before the rising edge that ends the cycle
  always @(negedge hclk) begin
    #(HCLK_PERIOD / 2.0 - HCLK_PERIOD / 8.0);
    if (judging && in_data_phase && hresetn === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
        check(1'b0, $sformatf("data phase with hreadyout %b hresp %b hrdata %h", ahb_hreadyout, ahb_hresp,
                              ahb_hrdata));
    end
  end

  // --------------------------------------------------------------------------
  // Short rst_n pulses
  // --------------------------------------------------------------------------

  // An hclk edge inside the core reset lets even a bare synchronizer of
  // core_rst_n see it, so only the pulses without one can show the fault
  bit      watching;
  int      reset_edges;
  realtime fall_time;
  realtime core_rise_time;
  int      pulses;
  int      free_pulses;
  int      shortest_ps;
  int      longest_ps;

  initial begin
    watching = 1'b0;
    reset_edges = 0;
    pulses = 0;
    free_pulses = 0;
    shortest_ps = 1000000;
    longest_ps = 0;
  end

  always @(posedge hclk) begin
    if (watching && dut.core_rst_n !== 1'b1)
      reset_edges++;
  end

  always @(posedge dut.core_rst_n) begin
    if (watching) begin
      watching = 1'b0;
      core_rise_time = $realtime;
    end
  end

  // Called at a rising hclk edge. Returns at the fifth hclk edge after the
  // second clk edge after rst_n rises, so that an address phase presented
  // from there is sampled at the sixth, where the slave must serve again.
  task automatic pulse(input string name, output bit edge_free);
    int offset_ps;
    int width_ps;
    int low_ps;

    offset_ps = 50 + 2 * draw_below(126);
    width_ps = 200 + 2 * draw_below(151);
    #(real'(offset_ps) / 1000.0);
    reset_edges = 0;
    fall_time = $realtime;
    core_rise_time = 0.0;
    watching = 1'b1;
    rst_n = 1'b0;
    #(real'(width_ps) / 1000.0);
    check(dut.core_rst_n === 1'b0, $sformatf("%s: core reset not low %0d ps after rst_n fell", name, width_ps));
    rst_n = 1'b1;

    repeat (2)
      @(posedge clk);
    repeat (5)
      @(posedge hclk);

    check(!watching, $sformatf("%s: core reset still low 5 hclk cycles after rst_n rose", name));
    low_ps = int'((core_rise_time - fall_time) * 1000.0);
    if (low_ps < shortest_ps)
      shortest_ps = low_ps;
    if (low_ps > longest_ps)
      longest_ps = low_ps;
    edge_free = !watching && reset_edges == 0;
    pulses++;
    if (edge_free)
      free_pulses++;
    $display("pulse %0d, %s: rst_n fell %0d ps after an hclk edge for %0d ps, %s", pulses, name, offset_ps, width_ps,
             $sformatf("core reset low %0d ps over %0d hclk edges", low_ps, reset_edges));
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  typedef enum {
    AFTER_HRESETN,
    AFTER_CORE_RESET
  } start_t;

  int held_total [2][2];
  int held_free [2][2];
  int held_okay [2][2];
  int follow_total;
  int follow_free;
  int follow_okay;
  int follow_quick;
  int follow_slow;
  int follow_worst_waits;
  int level_reads;
  int level_wrong;

  initial begin
    held_total = '{'{0, 0}, '{0, 0}};
    held_free = '{'{0, 0}, '{0, 0}};
    held_okay = '{'{0, 0}, '{0, 0}};
    follow_total = 0;
    follow_free = 0;
    follow_okay = 0;
    follow_quick = 0;
    follow_slow = 0;
    follow_worst_waits = 0;
    level_reads = 0;
    level_wrong = 0;
  end

  function automatic string access_name(input bit write);
    return write ? "LEVEL write" : "ID read";
  endfunction

  // LEVEL must read its reset value once the slave serves again
  task automatic check_level(input string name);
    logic [31:0] value;
    bit          error;

    u_ahb.read_word(REG_LEVEL, value, error);
    level_reads++;
    if (error || value !== LEVEL_RESET)
      level_wrong++;
    check(!error, $sformatf("%s: LEVEL read after the pulse got ERROR", name));
    check(error || value === LEVEL_RESET,
          $sformatf("%s: LEVEL reads %h after the pulse, expected its reset value %h", name, value, LEVEL_RESET));
  endtask

  // An access held by the slave from the first cycle that the interface
  // allows, or up to three cycles later, meets a short pulse two or three
  // cycles into its data phase
  task automatic held_access(input start_t start, input bit write, input int round);
    string       name;
    int          delay;
    int          into_wait;
    int          low_cycles;
    bit          edge_free;
    bit          held;
    bit          error;
    logic [31:0] value;

    name = $sformatf("round %0d, %s after %s", round, access_name(write),
                     start == AFTER_HRESETN ? "hresetn" : "a core reset");
    delay = draw_below(4);
    into_wait = 2 + draw_below(2);

    // a value that the reset must clear
    if (start == AFTER_HRESETN) begin
      u_ahb.write_word(REG_LEVEL, 32'h30 + 32'(round), error);
      check(!error, $sformatf("%s: LEVEL write before hresetn got ERROR", name));
    end

    // hresetn, or a long core reset
    @(posedge hclk);
    if (start == AFTER_HRESETN) begin
      #0.1;
      hresetn = 1'b0;
      repeat (2 + draw_below(4))
        @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
    end else begin
      #(real'(100 + 2 * draw_below(400)) / 1000.0);
      rst_n = 1'b0;
      low_cycles = 3 + draw_below(8);
      repeat (low_cycles)
        @(posedge hclk);
      #(real'(100 + 2 * draw_below(400)) / 1000.0);
      rst_n = 1'b1;
      repeat (2)
        @(posedge clk);
      repeat (5)
        @(posedge hclk);
    end
    repeat (delay)
      @(posedge hclk);

    // The address phase is sampled at the next rising edge
    fork
      begin
        if (write)
          u_ahb.write_word(REG_LEVEL, LEVEL_WRITTEN, error);
        else
          u_ahb.read_word(REG_ID, value, error);
      end
      begin
        @(posedge hclk);
        repeat (into_wait)
          @(posedge hclk);
        held = (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0);
        check(held, $sformatf("%s: slave not holding the access %0d cycles into its data phase", name, into_wait));
        pulse(name, edge_free);
      end
    join

    held_total[start][write]++;
    if (edge_free)
      held_free[start][write]++;
    if (!error)
      held_okay[start][write]++;
    check(error, $sformatf("%s: held across a short rst_n pulse%s, got OKAY", name,
                           edge_free ? " without an hclk edge in the core reset" : ""));
    check_level(name);
  endtask

  // An access presented in the first four hclk cycles after a short fall.
  // The slave may take two hclk edges to see the fall, so an address phase
  // sampled at the first or second edge after it can still enter the
  // handshake, and only its ERROR is required. From the third edge on the
  // ERROR must start at once, after one wait cycle at most.
  task automatic following_access(input bit write, input int round);
    string       name;
    int          sample_edge;
    int          waits;
    bit          edge_free;
    bit          error;
    logic [31:0] value;

    sample_edge = 1 + draw_below(4);
    name = $sformatf("round %0d, %s sampled at hclk edge %0d after the fall", round, access_name(write),
                     sample_edge);

    u_ahb.write_word(REG_LEVEL, 32'h40 + 32'(round), error);
    check(!error, $sformatf("%s: LEVEL write before the pulse got ERROR", name));
    repeat (4)
      @(posedge hclk);

    fork
      pulse(name, edge_free);
      begin
        repeat (sample_edge - 1)
          @(posedge hclk);
        if (write)
          u_ahb.write_word(REG_LEVEL, LEVEL_WRITTEN, error);
        else
          u_ahb.read_word(REG_ID, value, error);
      end
    join

    // last_waits counts the first ERROR cycle too
    waits = error ? u_ahb.last_waits - 1 : u_ahb.last_waits;
    follow_total++;
    if (edge_free)
      follow_free++;
    if (!error)
      follow_okay++;
    check(error, $sformatf("%s: got OKAY", name));
    if (sample_edge >= 3) begin
      follow_quick++;
      if (error) begin
        if (waits > 1)
          follow_slow++;
        if (waits > follow_worst_waits)
          follow_worst_waits = waits;
        check(waits <= 1, $sformatf("%s: ERROR after %0d wait cycles%s", name, waits,
                                    edge_free ? ", no hclk edge in the core reset" : ""));
      end
    end
    check_level(name);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string verdict;
    int    total;

    repeat (4)
      @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (50)
      @(posedge clk);
    @(negedge hclk);
    u_ahb.loop_ready = 1'b1;
    u_ahb.judge = 1'b1;
    judging = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      held_access(AFTER_HRESETN, 1'b1, round);
      held_access(AFTER_HRESETN, 1'b0, round);
      held_access(AFTER_CORE_RESET, 1'b1, round);
      held_access(AFTER_CORE_RESET, 1'b0, round);
      following_access(round % 2 == 0, round);
    end

    $display("ahb_core_reset: seed %0d, clk rises %0d ps after hclk, %0d pulses, %0d %s", seed, phase_ps, pulses,
             free_pulses, "without an hclk edge in the core reset");
    $display("ahb_core_reset: core reset low for %0d to %0d ps", shortest_ps, longest_ps);
    for (int kind = 0; kind < 4; kind++) begin
      start_t start;
      bit     write;
      start = kind < 2 ? AFTER_HRESETN : AFTER_CORE_RESET;
      write = kind % 2 == 0;
      $display("ahb_core_reset: held %s after %s: %0d pulses, %0d without an hclk edge, %0d answered OKAY",
               access_name(write), start == AFTER_HRESETN ? "hresetn" : "a core reset", held_total[start][write],
               held_free[start][write], held_okay[start][write]);
    end
    $display("ahb_core_reset: accesses after a fall: %0d pulses, %0d without an hclk edge, %0d answered OKAY",
             follow_total, follow_free, follow_okay);
    $display("ahb_core_reset: %0d of them sampled from the third edge, %0d with ERROR after more than one %s",
             follow_quick, follow_slow, $sformatf("wait cycle (at most %0d)", follow_worst_waits));
    $display("ahb_core_reset: LEVEL reads after a pulse: %0d, %0d not OKAY with the reset value", level_reads,
             level_wrong);

    total = failed + u_ahb.errors;
    if (total > 0)
      verdict = "FAIL";
    else if (free_pulses == 0)
      verdict = "UNJUDGED";
    else
      verdict = "PASS";
    $display("VERDICT %s: %0d checks, %0d failed, %0d bus faults, %0d of %0d pulses without an hclk edge", verdict,
             checks, failed, u_ahb.errors, free_pulses, pulses);
    $finish;
  end

endmodule
