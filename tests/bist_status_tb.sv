// ============================================================================
// bist_status_tb.sv: BIST_STATUS through the TAP with skewed crossing bits
// ============================================================================

`timescale 1ns / 1ps

module bist_status_tb;
  import rneq_tb_model::*;

  localparam real         CLK_PERIOD    = 1.0;
  localparam real         HCLK_PERIOD   = 2.0;
  localparam real         TCK_PERIOD    = 10.0;
  localparam logic [3:0]  BIST_RUN      = 4'b0101;
  localparam logic [3:0]  BIST_STATUS   = 4'b0110;
  localparam logic [11:0] MEMORY5_FAILS = 12'h020;
  localparam int          RUNS          = 12;
  localparam int          RESET_BEFORE  = 6;
  localparam int          END_LIMIT     = 1000;
  localparam int          STAGE_LIMIT   = 64;
  localparam real         RUN_LIMIT_NS  = 200000.0;

  // --------------------------------------------------------------------------
  // Clocks and run options
  // --------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  logic        tck;
  int          seed;
  logic [31:0] stage_draws;
  logic [31:0] flag_draws;

  // The draws come from xorshift generators of the bench's own, one for each
  // process, so that a seed gives the same draws whatever the simulator and
  // its order of processes
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stage_draws = 32'h9E3779B9 ^ 32'(seed);
    flag_draws = 32'h7F4A7C15 ^ 32'(seed);
  end

  function automatic bit coin(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  initial begin
    clk = 1'b0;
    #0.25;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.6;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    tck = 1'b0;
    #1.3;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // --------------------------------------------------------------------------
  // Design and drivers
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         hresetn;
  logic         trst_n;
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
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic [15:0]  scan_out;

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    trst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
  end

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
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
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

  rneq_tb_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  int errors;
  int reported;

  initial begin
    errors = 0;
    reported = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (reported < 20)
      $display("BIST_STATUS FAIL %0t ns: %s", $time, message);
    reported++;
  endfunction

  // A run that hangs ends without its verdict line, which the script takes
  // as a run that could not be judged
  initial begin
    #(RUN_LIMIT_NS);
    $display("TIMEOUT at %0t ns: the run did not end within %0.0f ns", $time, RUN_LIMIT_NS);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Crossing timing
  // --------------------------------------------------------------------------

  // From power-up on, each register bit below takes a change of its next
  // value at the tck edge that samples it or, at random, one edge later, as
  // a flop that samples a clk-domain signal near its edge may. A late bit is
  // forced back to its old value from just after the edge to just before the
  // next one, and the next edge then loads it as usual. A bit is never late
  // twice for one change.
  bit skewing;
  int changes;
  int late_changes;

  initial begin
    skewing = 1'b0;
    changes = 0;
    late_changes = 0;
  end

  function automatic logic [STAGE_LIMIT-1:0] pick_late(input logic [STAGE_LIMIT-1:0] held,
                                                       input logic [STAGE_LIMIT-1:0] next, input int width,
                                                       input logic [STAGE_LIMIT-1:0] late_before,
                                                       ref logic [31:0] state);
    logic [STAGE_LIMIT-1:0] late;
    late = '0;
    for (int i = 0; i < width && skewing; i++) begin
      if (next[i] !== held[i]) begin
        changes++;
        if (!late_before[i] && coin(state)) begin
          late[i] = 1'b1;
          late_changes++;
        end
      end
    end
    return late;
  endfunction

  // first stage of the status synchronizer, whatever its width
  logic [STAGE_LIMIT-1:0] stage_late;
  logic [STAGE_LIMIT-1:0] stage_forced;

  initial
    stage_late = '0;

  always @(posedge tck) begin : stage_timing
    logic [STAGE_LIMIT-1:0] held;
    int width;
    width = $bits(dut.u_bist_status_sync.first_stage);
    held = STAGE_LIMIT'(dut.u_bist_status_sync.first_stage);
    stage_late = pick_late(held, STAGE_LIMIT'(dut.u_bist_status_sync.d), width, stage_late, stage_draws);
    if (stage_late != '0) begin
      #(TCK_PERIOD / 100.0);
      stage_forced = (STAGE_LIMIT'(dut.u_bist_status_sync.first_stage) & ~stage_late) | (held & stage_late);
      /* verilator lint_off WIDTHTRUNC */
      force dut.u_bist_status_sync.first_stage = stage_forced;
      /* verilator lint_on WIDTHTRUNC */
      #(TCK_PERIOD * 0.98);
      release dut.u_bist_status_sync.first_stage;
    end
  end

`ifdef BIST_FAIL_REGISTERS
  // fail flag registers of tck, which load while the delayed done is low
  logic [STAGE_LIMIT-1:0] flag_late;
  logic [STAGE_LIMIT-1:0] flag_forced;

  initial
    flag_late = '0;

  always @(posedge tck) begin : flag_timing
    logic [STAGE_LIMIT-1:0] held;
    logic [STAGE_LIMIT-1:0] next;
    held = STAGE_LIMIT'(dut.bist_fail_tck);
    next = dut.bist_done_tck ? held : STAGE_LIMIT'(dut.bist_fail);
    flag_late = pick_late(held, next, $bits(dut.bist_fail_tck), flag_late, flag_draws);
    if (flag_late != '0) begin
      #(TCK_PERIOD / 100.0);
      flag_forced = (STAGE_LIMIT'(dut.bist_fail_tck) & ~flag_late) | (held & flag_late);
      /* verilator lint_off WIDTHTRUNC */
      force dut.bist_fail_tck = flag_forced;
      /* verilator lint_on WIDTHTRUNC */
      #(TCK_PERIOD * 0.98);
      release dut.bist_fail_tck;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // BIST_STATUS watch
  // --------------------------------------------------------------------------

  // The value that Capture-DR would load is taken at every tck edge. A done
  // bit of 1 must come with the fail bits of the run that ended last. Once
  // a run has started or rst_n has fallen, the next done bit of 0 moves the
  // expectation to that run, or to no run at all.
  bit          judging;
  bit          done_known;
  logic [11:0] done_flags;
  bit          change_pending;
  bit          next_known;
  logic [11:0] next_flags;
  bit          run_ended;
  int          samples;
  int          done_samples;
  int          stale_reads;

  initial begin
    judging = 1'b0;
    done_known = 1'b0;
    done_flags = '0;
    change_pending = 1'b0;
    next_known = 1'b0;
    next_flags = '0;
    run_ended = 1'b0;
    samples = 0;
    done_samples = 0;
    stale_reads = 0;
  end

  always @(posedge tck) begin : status_watch
    logic [12:0] status;
    status = dut.bist_status;
    if (judging) begin
      samples++;
      if (status[0] === 1'b1) begin
        done_samples++;
        if (!change_pending)
          run_ended = 1'b1;
        if (!done_known) begin
          fail($sformatf("BIST_STATUS %h shows done with no run ended since rst_n", status));
        end else if (status[12:1] !== done_flags) begin
          stale_reads++;
          fail($sformatf("BIST_STATUS %h shows done with fail bits %h, the run's are %h", status, status[12:1],
                         done_flags));
        end
      end else if (status[0] === 1'b0) begin
        if (change_pending) begin
          done_known = next_known;
          done_flags = next_flags;
          change_pending = 1'b0;
        end
      end else begin
        fail($sformatf("BIST_STATUS %h has an unknown done bit", status));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic power_up();
    repeat (4)
      @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    u_ahb.loop_ready = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    u_tap.idle(2);
    repeat (8)
      @(negedge clk);
  endtask

  // The AHB slave answers again 40 clk edges after rst_n rises
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    next_known = 1'b0;
    next_flags = '0;
    change_pending = 1'b1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (50)
      @(negedge clk);
  endtask

  // One run started through the TAP, with memory 5 faulty or not, then
  // BIST_STATUS through the TAP and the BIST register over AHB
  task automatic bist_run(input int number, input bit faulty);
    logic [3:0]  captured;
    logic [63:0] out;
    logic [31:0] value;
    logic [11:0] flags;
    int waited;

    flags = faulty ? MEMORY5_FAILS : 12'h0;
    dut.u_slice0.g_memory[1].u_sram.u_ram.faulty = faulty;
    next_known = 1'b1;
    next_flags = flags;
    change_pending = 1'b1;
    run_ended = 1'b0;
    u_tap.load_instruction(BIST_RUN, captured);

    waited = 0;
    while (!run_ended && waited < END_LIMIT) begin
      @(negedge tck);
      waited++;
    end
    if (!run_ended) begin
      fail($sformatf("run %0d did not end within %0d tck cycles", number, END_LIMIT));
      return;
    end
    repeat (20)
      @(negedge tck);

    u_tap.load_instruction(BIST_STATUS, captured);
    u_tap.shift_data(64'h0, 13, out);
    if (out[12:0] !== {flags, 1'b1})
      fail($sformatf("run %0d: BIST_STATUS shifted out %h, expected %h", number, out[12:0], {flags, 1'b1}));
    u_ahb.read_ok(REG_BIST, value);
    if (value !== {4'd0, flags, 16'h0002})
      fail($sformatf("run %0d: BIST register %h, expected %h", number, value, {4'd0, flags, 16'h0002}));
    $display("run %0d: memory 5 %s, BIST_STATUS %h after %0d tck cycles", number, faulty ? "faulty" : "good",
             out[12:0], waited);
  endtask

  initial begin
    bit faulty;
    int total;

    #0.1;
    power_up();
    skewing = 1'b1;
    judging = 1'b1;

    // Good runs between faulty ones, and a core reset, so that the fail
    // bits before each end differ from the run's
    for (int run = 0; run < RUNS; run++) begin
      if (run == RESET_BEFORE)
        core_reset();
      faulty = (run % 3 != 2);
      bist_run(run, faulty);
    end
    repeat (20)
      @(negedge tck);

    total = errors + u_ahb.errors + u_tap.errors;
    $display("bist_status: seed %0d, %0d runs, %0d samples (%0d with done), %0d of %0d crossing changes late", seed,
             RUNS, samples, done_samples, late_changes, changes);
    if (total == 0)
      $display("VERDICT PASS");
    else
      $display("VERDICT FAIL: %0d errors, %0d reads of done with other fail bits", total, stale_reads);
    $finish;
  end

endmodule
