// ============================================================================
// output_reset_tb.sv: east outputs at rst_n falls with skewed reset arrival
// ============================================================================

`timescale 1ns / 1ps

module output_reset_tb;
  import rneq_tb_model::*;

  localparam real CLK_PERIOD   = 1.0;
  localparam real HCLK_PERIOD  = 2.0;
  localparam int  RESETS       = 24;
  localparam int  IDLE_EDGES   = 2;
  localparam int  DRAIN_LIMIT  = 200;
  localparam real RUN_LIMIT_NS = 400000.0;

  // --------------------------------------------------------------------------
  // Clocks and draws
  // --------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  int          seed;
  logic [31:0] draw_state;
  logic [31:0] data_state;

  // The draws come from xorshift generators of the bench's own, one for the
  // sample words and one for the sequence, so that a seed gives the same
  // draws whatever the simulator and its order of processes
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    draw_state = 32'h9E3779B9 ^ 32'(seed);
    data_state = 32'h7F4A7C15 ^ 32'(seed);
  end

  function automatic logic [31:0] step(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit coin();
    logic [31:0] value;
    value = step(draw_state);
    return value[16];
  endfunction

  function automatic int draw_below(input int limit);
    return int'(step(draw_state) % 32'(limit));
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

  // --------------------------------------------------------------------------
  // Design and drivers
  // --------------------------------------------------------------------------

  logic         rst_n;
  logic         hresetn;
  logic         rx_valid;
  logic [191:0] rx_data;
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

  // The TAP is held in reset with tck parked
  rneq_top dut (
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

  int errors;
  int reported;

  initial begin
    errors = 0;
    reported = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (reported < 20)
      $display("OUTPUT FAIL %0t ns: %s", $time, message);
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
  // Stream and reference model
  // --------------------------------------------------------------------------

  typedef struct {
    int          word;
    longint      out_edge;
    logic [63:0] decisions;
    bit          may_cut;
  } due_t;

  int               committed [WEIGHTS];
  bit               thresholds_written;
  weight_set_t      committed_set;
  datapath_config_t config_value;
  bit               streaming;
  bit               judging;
  longint           edge_count;
  longint           fall_edge;
  bit               stream_active;
  int               idle_run;
  logic [191:0]     previous_word;
  logic [191:0]     last_word;
  longint           last_edge;
  int               words;
  due_t             due [$];

  int               whole_words;
  int               cut_words;
  int               window_words;

  initial begin
    streaming = 1'b0;
    thresholds_written = 1'b0;
    judging = 1'b0;
    edge_count = 0;
    fall_edge = -10;
    stream_active = 1'b0;
    idle_run = 0;
    previous_word = '0;
    last_word = '0;
    last_edge = 0;
    words = 0;
    whole_words = 0;
    cut_words = 0;
    window_words = 0;
    rx_valid = 1'b0;
    rx_data = '0;
  end

  always @(negedge clk) begin
    rx_valid = streaming;
    for (int i = 0; i < 6; i++)
      rx_data[32*i +: 32] = step(data_state);
  end

  // Fixes the decisions of the last word once its look-ahead sample is
  // known. The output register takes them 2D + 21 edges after the edge that
  // takes the next word, or 2D + 22 after the edge that flushes the word.
  function automatic void finalize(input logic [191:0] following, input longint out_edge);
    due_t entry;
    word_result_t result;
    result = equalize_word(previous_word, last_word, following, committed_set, config_value);
    entry.word = words - 1;
    entry.out_edge = out_edge;
    entry.decisions = result.sym_data;
    entry.may_cut = 1'b0;
    due.push_back(entry);
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b1 && rx_valid === 1'b1) begin
      if (stream_active) begin
        finalize(rx_data, edge_count + 2 * config_value.warmup + 21);
        previous_word = last_word;
      end else begin
        previous_word = '0;
      end
      last_word = rx_data;
      last_edge = edge_count;
      words++;
      stream_active = 1'b1;
      idle_run = 0;
    end else if (rst_n === 1'b1 && stream_active) begin
      idle_run++;
      if (idle_run == IDLE_EDGES) begin
        finalize('0, edge_count + 2 * config_value.warmup + 22);
        stream_active = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset arrival
  // --------------------------------------------------------------------------

  // The core reset asserts at once and reaches every register that takes it
  // at a clk edge. Each such register sees the fall at the first edge or, at
  // random, at the next one. A late register is forced to the value that it
  // would have taken without the reset, from just after the first edge to
  // just before the second, which then loads it as usual. The same draw on
  // a register that takes the reset from another register of clk changes
  // nothing, because that value is the one it takes anyway.
  int late_registers;
  int late_outputs;

  logic [63:0] data_next;
  logic [63:0] data_late;
  logic [63:0] data_forced;
  logic        valid_next;
  logic        capture_next;
  logic        first_next;
  bit          valid_late;
  bit          capture_late;
  bit          first_late;
  bit          output_late;
  bit [3:0]    slice_late;

  initial begin
    late_registers = 0;
    late_outputs = 0;
  end

  task automatic skew_reset();
    @(posedge clk);
    data_next = dut.u_slicer.soft_valid ? dut.u_slicer.decisions : 64'h0;
    valid_next = dut.u_slicer.soft_valid;
    capture_next = dut.u_slicer.soft_valid & dut.u_slicer.soft_capture;
    first_next = dut.u_slicer.soft_valid & dut.u_slicer.soft_first;
    for (int i = 0; i < 64; i++)
      data_late[i] = coin();
    valid_late = coin();
    capture_late = coin();
    first_late = coin();
    output_late = coin();
    for (int k = 0; k < 4; k++)
      slice_late[k] = coin();
    late_registers += $countones(data_late) + valid_late + capture_late + first_late + $countones(slice_late);

    #(CLK_PERIOD / 20.0);
    data_forced = (dut.u_slicer.data_q & ~data_late) | (data_next & data_late);
    force dut.u_slicer.data_q = data_forced;
    if (valid_late)
      force dut.u_slicer.valid_q = valid_next;
    if (capture_late)
      force dut.u_slicer.capture_q = capture_next;
    if (first_late)
      force dut.u_slicer.first_q = first_next;
`ifdef OUTPUT_RESET_REGISTER
    if (output_late) begin
      force dut.u_slicer.output_rst_n = 1'b1;
      late_registers++;
      late_outputs++;
    end
`endif
    if (slice_late[0])
      force dut.u_slice0.rst_q = 1'b1;
    if (slice_late[1])
      force dut.u_slice1.rst_q = 1'b1;
    if (slice_late[2])
      force dut.u_slice2.rst_q = 1'b1;
    if (slice_late[3])
      force dut.u_slice3.rst_q = 1'b1;

    #(CLK_PERIOD * 0.9);
    release dut.u_slicer.data_q;
    release dut.u_slicer.valid_q;
    release dut.u_slicer.capture_q;
    release dut.u_slicer.first_q;
`ifdef OUTPUT_RESET_REGISTER
    release dut.u_slicer.output_rst_n;
`endif
    release dut.u_slice0.rst_q;
    release dut.u_slice1.rst_q;
    release dut.u_slice2.rst_q;
    release dut.u_slice3.rst_q;
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  // At each falling edge the outputs of the last rising edge are read. A
  // word due there must leave whole, but one due at the first or second
  // edge after rst_n falls may also not leave at all. From the third edge
  // after the fall both outputs must be zero until the next word is due.
  always @(negedge clk) begin
    due_t   entry;
    bit     found;
    longint after_fall;

    if (judging) begin
      after_fall = edge_count - fall_edge;
      while (due.size() > 0 && due[0].out_edge < edge_count) begin
        entry = due.pop_front();
        if (!entry.may_cut)
          fail($sformatf("word %0d never left (due at edge %0d)", entry.word, entry.out_edge));
      end
      found = (due.size() > 0 && due[0].out_edge == edge_count);
      if (found)
        entry = due.pop_front();

      if (sym_valid === 1'b1) begin
        if (!found) begin
          if (after_fall >= 0 && !stream_active && due.size() == 0)
            fail($sformatf("sym_valid %b sym_data %h at edge %0d after rst_n fell, with no word due", sym_valid,
                           sym_data, after_fall));
          else
            fail($sformatf("sym_valid with no word due (sym_data %h)", sym_data));
        end else if (sym_data !== entry.decisions) begin
          fail($sformatf("word %0d left with sym_valid high and %0d of 64 bits wrong%s: sym_data %h, expected %h",
                         entry.word, $countones(sym_data ^ entry.decisions),
                         entry.may_cut ? $sformatf(" at edge %0d after rst_n fell", after_fall) : "", sym_data,
                         entry.decisions));
        end else begin
          whole_words++;
          if (entry.may_cut)
            window_words++;
        end
      end else if (sym_valid !== 1'b0) begin
        fail($sformatf("sym_valid is %b", sym_valid));
      end else begin
        if (sym_data !== 64'h0)
          fail($sformatf("sym_data %h while sym_valid is low%s", sym_data,
                         (after_fall >= 0 && after_fall < 40) ? $sformatf(", at edge %0d after rst_n fell", after_fall)
                                                              : ""));
        if (found) begin
          if (entry.may_cut)
            cut_words++;
          else
            fail($sformatf("word %0d due at edge %0d did not leave", entry.word, entry.out_edge));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic load_committed_set();
    logic [16:0] values [WEIGHTS];
    for (int k = 0; k < WEIGHTS; k++)
      values[k] = 17'h10000;
    $readmemh("tests/cases/rneq_weights.hex", values);
    for (int k = 0; k < WEIGHTS; k++) begin
      if (values[k][16] !== 1'b0) begin
        fail($sformatf("committed weight set has no line %0d", k));
        values[k] = 17'h0;
      end
      committed[k] = signed_field(32'(values[k][15:0]), 16);
    end
    committed_set = round_masters(committed);
  endtask

  // Loads the committed set after a reset, which clears both banks
  task automatic commit_set();
    logic [31:0] status;
    int polls;
    for (int k = 0; k < WEIGHTS; k++)
      u_ahb.write_ok(REG_MASTER + 12'(4 * k), 32'(committed[k]) & 32'hFFFF);
    if (thresholds_written) begin
      u_ahb.write_ok(REG_THRESH_LO, 32'(config_value.thresh_lo) & 32'h3FF);
      u_ahb.write_ok(REG_THRESH_MID, 32'(config_value.thresh_mid) & 32'h3FF);
      u_ahb.write_ok(REG_THRESH_HI, 32'(config_value.thresh_hi) & 32'h3FF);
    end
    u_ahb.write_ok(REG_COMMAND, CMD_COMMIT);
    polls = 0;
    do begin
      repeat (20)
        @(negedge hclk);
      u_ahb.read_ok(REG_STATUS, status);
      polls++;
    end while ((status & 32'h1C0) != 32'h0 && polls < 200);
    if ((status & 32'h1C0) != 32'h0)
      fail($sformatf("COMMIT did not finish: STATUS %h", status));
  endtask

  task automatic power_up();
    logic [31:0] value;
    repeat (4)
      @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    u_ahb.loop_ready = 1'b1;
    repeat (50)
      @(negedge clk);
    u_ahb.read_ok(REG_CONFIG, value);
    config_value = '{warmup: int'(value[3:0]), scale: 4, thresh_lo: -64, thresh_mid: 0, thresh_hi: 64};
    thresholds_written = $value$plusargs("thresh_lo=%d", config_value.thresh_lo);
    thresholds_written |= $value$plusargs("thresh_mid=%d", config_value.thresh_mid);
    thresholds_written |= $value$plusargs("thresh_hi=%d", config_value.thresh_hi);
  endtask

  // rst_n falls at a random point of a clk period, never on an edge, while
  // words flow at full rate, and stays low for two to six cycles
  task automatic cut_stream(input int number);
    int offset_ps;
    int low_cycles;
    int outstanding;

    streaming = 1'b1;
    repeat (8 + draw_below(2 * config_value.warmup + 60))
      @(negedge clk);
    offset_ps = 10 + draw_below(980);
    if (offset_ps >= 495 && offset_ps <= 505)
      offset_ps += 20;
    #(real'(offset_ps) / 1000.0);

    rst_n = 1'b0;
    fall_edge = edge_count;
    stream_active = 1'b0;
    idle_run = 0;
    outstanding = 0;
    for (int i = due.size() - 1; i >= 0; i--) begin
      if (due[i].out_edge > fall_edge + 2)
        due.delete(i);
      else if (due[i].out_edge > fall_edge) begin
        due[i].may_cut = 1'b1;
        outstanding++;
      end
    end
    skew_reset();
    streaming = 1'b0;

    low_cycles = 2 + draw_below(5);
    repeat (low_cycles)
      @(negedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (50)
      @(negedge clk);
    $display("reset %0d: rst_n fell %0d ps after a falling clk edge with %0d words due at the two edges after it",
             number, offset_ps, outstanding);
  endtask

  initial begin
    int total;

    #0.1;
    load_committed_set();
    power_up();
    judging = 1'b1;

    for (int number = 0; number < RESETS; number++) begin
      commit_set();
      cut_stream(number);
    end

    // a stream that ends in a flush after the last reset
    commit_set();
    streaming = 1'b1;
    repeat (100)
      @(negedge clk);
    streaming = 1'b0;
    for (int cycles = 0; cycles < DRAIN_LIMIT && due.size() + int'(stream_active) > 0; cycles++)
      @(negedge clk);
    if (due.size() + int'(stream_active) > 0)
      fail($sformatf("%0d words still without decisions after %0d cycles", due.size(), DRAIN_LIMIT));

    total = errors + u_ahb.errors;
    $display("output_reset: seed %0d, D %0d, thresholds %0d %0d %0d, %0d resets, %0d words", seed, config_value.warmup,
             config_value.thresh_lo, config_value.thresh_mid, config_value.thresh_hi, RESETS, words);
    $display("output_reset: %0d words left whole, %0d of them at the two edges after a fall, and %0d were cut there",
             whole_words, window_words, cut_words);
    $display("output_reset: %0d registers saw a fall one edge late, the output reset register %0d times", late_registers,
             late_outputs);
    if (total == 0)
      $display("VERDICT PASS");
    else
      $display("VERDICT FAIL: %0d errors", total);
    $finish;
  end

endmodule
