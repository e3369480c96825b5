// ============================================================================
// rneq_top.sv: Lescar-RNEQ top level
// ============================================================================

// The slices are hardened and take no parameter override, so a build at
// another depth sets this define, which both modules read
`ifndef RNEQ_WARMUP_STEPS
`define RNEQ_WARMUP_STEPS 5
`endif

module rneq_top #(
  parameter int WARMUP_STEPS = `RNEQ_WARMUP_STEPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] rx_data,
  input  logic         rx_valid,
  output logic [63:0]  sym_data,
  output logic         sym_valid,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en
);

  localparam int WINDOW_BITS = 6 * (WARMUP_STEPS + 9);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic test_mode;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;

  // In test mode both trees carry tck
  rneq_clock_mux u_core_clock_mux (
    .clk0    (clk),
    .clk1    (tck),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  rneq_clock_mux u_fabric_clock_mux (
    .clk0    (hclk),
    .clk1    (tck),
    .select  (test_mode),
    .clk_out (fabric_clk)
  );

  rneq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Control and test units
  // ==========================================================================

  logic        reg_request;
  logic [11:0] reg_address;
  logic        reg_write;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;

  rneq_ahb u_ahb (
    .hclk           (fabric_clk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .reg_request    (reg_request),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  logic        bist_run_request;
  logic        tap_bist_request;
  logic [12:0] bist_status;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] memory_fail;
  logic [11:0] bist_fail;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic        bist_data;
  logic [7:0]  bist_addr;
  logic        bist_clear;

  // --------------------------------------------------------------------------
  // Revision, read by the TAP's IDCODE and by CONFIG
  // --------------------------------------------------------------------------

  logic [3:0]  revision;

  rneq_revision #(
    .REVISION (4'd5)
  ) u_revision (
    .revision (revision)
  );

  rneq_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .bist_run_request  (bist_run_request),
    .bist_status       (bist_status),
    .revision          (revision)
  );

  // TAP start into clk, BIST result into tck
  rneq_sync #(
    .WIDTH (1)
  ) u_bist_start_sync (
    .clk (core_clk),
    .d   (bist_run_request),
    .q   (tap_bist_request)
  );

  // BIST result into tck. done crosses alone through a two-flop
  // synchronizer; the fail flags, which change at the same clk edge as done,
  // are loaded into tck while the delayed done is low and held while it is
  // high. The delayed done and the loaded flags therefore rise and change at
  // the same tck edge, two tck cycles after the synchronizer first saw done,
  // when the flags have long been steady: a read that shows done shows the
  // fail flags of the run that ended.
  logic        bist_done_sync;
  logic        bist_done_tck;
  logic [11:0] bist_fail_tck;

  rneq_sync #(
    .WIDTH (1)
  ) u_bist_status_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (bist_done_sync)
  );

  // No reset, so that scan can use the kit's scan flops here
  always_ff @(posedge tck) begin
    bist_done_tck <= bist_done_sync;
    if (!bist_done_tck) begin
      bist_fail_tck <= bist_fail;
    end
  end

  assign bist_status = {bist_fail_tck, bist_done_tck};

  rneq_mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (memory_fail),
    .fail_flags  (bist_fail),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear)
  );

  // Registered once for the distant slices
  logic       slice_bist_enable;
  logic       slice_bist_write;
  logic       slice_bist_read;
  logic       slice_bist_data;
  logic [7:0] slice_bist_addr;
  logic       slice_bist_clear;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_bist_enable <= 1'b0;
      slice_bist_write  <= 1'b0;
      slice_bist_read   <= 1'b0;
      slice_bist_clear  <= 1'b0;
    end else begin
      slice_bist_enable <= bist_enable;
      slice_bist_write  <= bist_write;
      slice_bist_read   <= bist_read;
      slice_bist_clear  <= bist_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_bist_data <= bist_data;
    slice_bist_addr <= bist_addr;
  end

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic              auto_train;
  logic [2:0]        scale;
  logic [3:0]        idle_limit;
  logic [7:0]        level;
  logic [4:0]        lrate;
  logic              output_rst_n;
  logic [9:0]        thresh_low;
  logic [9:0]        thresh_mid;
  logic [9:0]        thresh_high;
  logic              snapshot_start;
  logic              snapshot_abort;
  logic              train_start;
  logic              trainer_take;
  logic              commit;
  logic              host_write;
  logic [4:0]        host_index;
  logic [15:0]       host_value;
  logic              regs_read_request;
  logic [3:0]        regs_read_memory;
  logic [7:0]        regs_read_index;
  logic              read_valid;
  logic [63:0]       read_data;

  logic              snapshot_busy;
  logic              snapshot_active;
  logic              snapshot_valid;
  logic              snapshot_aborted;
  logic [8:0]        snapshot_count;
  logic              auto_train_start;
  logic              auto_abort;
  logic              train_busy;
  logic              train_done;
  logic              active_bank;
  logic              switch_busy;
  logic [1:0]        owner;
  logic [21:0][15:0] master_weights;
  logic [21:0][3:0]  active_weights;

  rneq_regs #(
    .WARMUP_STEPS (WARMUP_STEPS)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .threshold_rst_n  (output_rst_n),
    .reg_request      (reg_request),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .auto_train       (auto_train),
    .scale            (scale),
    .idle_limit       (idle_limit),
    .level            (level),
    .lrate            (lrate),
    .thresh_low       (thresh_low),
    .thresh_mid       (thresh_mid),
    .thresh_high      (thresh_high),
    .snapshot_start   (snapshot_start),
    .snapshot_abort   (snapshot_abort),
    .train_start      (train_start),
    .trainer_take     (trainer_take),
    .commit           (commit),
    .bist_start       (bist_start),
    .master_write     (host_write),
    .master_index     (host_index),
    .master_value     (host_value),
    .read_request     (regs_read_request),
    .read_memory      (regs_read_memory),
    .read_index       (regs_read_index),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .snapshot_busy    (snapshot_busy),
    .snapshot_valid   (snapshot_valid),
    .snapshot_aborted (snapshot_aborted),
    .snapshot_count   (snapshot_count),
    .auto_train_start (auto_train_start),
    .train_busy       (train_busy),
    .train_done       (train_done),
    .active_bank      (active_bank),
    .switch_busy      (switch_busy),
    .owner            (owner),
    .master_weights   (master_weights),
    .active_weights   (active_weights),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .tap_bist_request (tap_bist_request),
    .revision         (revision)
  );

  // ==========================================================================
  // Data path
  // ==========================================================================

  logic                        switch_request;
  logic                        switch_bank;
  logic                        tag_enable;
  logic                        tag_first;
  logic                        word_accept;
  logic                        flush;
  logic [191:0]                word_data;
  logic                        word_write;
  logic                        word_first;
  logic [3:0]                  win_valid;
  logic [3:0]                  win_bank;
  logic [3:0]                  win_capture;
  logic [3:0]                  win_first;
  logic [3:0][WINDOW_BITS-1:0] win_data;

  rneq_window #(
    .WARMUP_STEPS (WARMUP_STEPS)
  ) u_window (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .idle_limit     (idle_limit),
    .switch_request (switch_request),
    .switch_bank    (switch_bank),
    .tag_enable     (tag_enable),
    .tag_first      (tag_first),
    .word_accept    (word_accept),
    .flush          (flush),
    .active_bank    (active_bank),
    .word_data      (word_data),
    .word_write     (word_write),
    .word_first     (word_first),
    .win_valid      (win_valid),
    .win_bank       (win_bank),
    .win_capture    (win_capture),
    .win_first      (win_first),
    .win_data       (win_data)
  );

  // Slices
  logic [3:0]       soft_valid;
  logic [3:0]       soft_capture;
  logic [3:0]       soft_first;
  logic [3:0][79:0] soft_data;
  logic             wgt_write;
  logic             wgt_bank;
  logic [4:0]       wgt_addr;
  logic [3:0]       wgt_data;
  logic [3:0]       cap_read;
  logic             cap_select;
  logic [7:0]       cap_addr;
  logic [3:0][63:0] cap_rdata;
  logic [3:0][3:0]  slice_scan_in;
  logic [3:0][3:0]  slice_scan_out;

  // A depth set on this module alone would leave the slices at the define's
  initial begin
    assert (WARMUP_STEPS == `RNEQ_WARMUP_STEPS)
      else $error("WARMUP_STEPS %0d differs from the slices' %0d: set RNEQ_WARMUP_STEPS",
                  WARMUP_STEPS, `RNEQ_WARMUP_STEPS);
  end

  rneq_slice u_slice0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[0]),
    .scan_out     (slice_scan_out[0]),
    .win_valid    (win_valid[0]),
    .win_bank     (win_bank[0]),
    .win_capture  (win_capture[0]),
    .win_first    (win_first[0]),
    .win_data     (win_data[0]),
    .soft_valid   (soft_valid[0]),
    .soft_capture (soft_capture[0]),
    .soft_first   (soft_first[0]),
    .soft_data    (soft_data[0]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (scale),
    .cap_read     (cap_read[0]),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[0]),
    .bist_enable  (slice_bist_enable),
    .bist_write   (slice_bist_write),
    .bist_read    (slice_bist_read),
    .bist_data    (slice_bist_data),
    .bist_addr    (slice_bist_addr),
    .bist_clear   (slice_bist_clear),
    .bist_fail    (memory_fail[5:4])
  );

  rneq_slice u_slice1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[1]),
    .scan_out     (slice_scan_out[1]),
    .win_valid    (win_valid[1]),
    .win_bank     (win_bank[1]),
    .win_capture  (win_capture[1]),
    .win_first    (win_first[1]),
    .win_data     (win_data[1]),
    .soft_valid   (soft_valid[1]),
    .soft_capture (soft_capture[1]),
    .soft_first   (soft_first[1]),
    .soft_data    (soft_data[1]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (scale),
    .cap_read     (cap_read[1]),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[1]),
    .bist_enable  (slice_bist_enable),
    .bist_write   (slice_bist_write),
    .bist_read    (slice_bist_read),
    .bist_data    (slice_bist_data),
    .bist_addr    (slice_bist_addr),
    .bist_clear   (slice_bist_clear),
    .bist_fail    (memory_fail[7:6])
  );

  rneq_slice u_slice2 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[2]),
    .scan_out     (slice_scan_out[2]),
    .win_valid    (win_valid[2]),
    .win_bank     (win_bank[2]),
    .win_capture  (win_capture[2]),
    .win_first    (win_first[2]),
    .win_data     (win_data[2]),
    .soft_valid   (soft_valid[2]),
    .soft_capture (soft_capture[2]),
    .soft_first   (soft_first[2]),
    .soft_data    (soft_data[2]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (scale),
    .cap_read     (cap_read[2]),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[2]),
    .bist_enable  (slice_bist_enable),
    .bist_write   (slice_bist_write),
    .bist_read    (slice_bist_read),
    .bist_data    (slice_bist_data),
    .bist_addr    (slice_bist_addr),
    .bist_clear   (slice_bist_clear),
    .bist_fail    (memory_fail[9:8])
  );

  rneq_slice u_slice3 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in[3]),
    .scan_out     (slice_scan_out[3]),
    .win_valid    (win_valid[3]),
    .win_bank     (win_bank[3]),
    .win_capture  (win_capture[3]),
    .win_first    (win_first[3]),
    .win_data     (win_data[3]),
    .soft_valid   (soft_valid[3]),
    .soft_capture (soft_capture[3]),
    .soft_first   (soft_first[3]),
    .soft_data    (soft_data[3]),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (scale),
    .cap_read     (cap_read[3]),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (cap_rdata[3]),
    .bist_enable  (slice_bist_enable),
    .bist_write   (slice_bist_write),
    .bist_read    (slice_bist_read),
    .bist_data    (slice_bist_data),
    .bist_addr    (slice_bist_addr),
    .bist_clear   (slice_bist_clear),
    .bist_fail    (memory_fail[11:10])
  );

  // All four slices carry the same tags with the same delay, so slice 0
  // speaks for them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_soft_valid;
  logic [2:0] unused_soft_capture;
  logic [2:0] unused_soft_first;

  assign unused_soft_valid   = soft_valid[3:1];
  assign unused_soft_capture = soft_capture[3:1];
  assign unused_soft_first   = soft_first[3:1];
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0] decision_data;
  logic        decision_write;
  logic        decision_first;

  rneq_slicer u_slicer (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .soft_valid     (soft_valid[0]),
    .soft_capture   (soft_capture[0]),
    .soft_first     (soft_first[0]),
    .soft_data      (soft_data),
    .thresh_low     (thresh_low),
    .thresh_mid     (thresh_mid),
    .thresh_high    (thresh_high),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .decision_data  (decision_data),
    .decision_write (decision_write),
    .decision_first (decision_first),
    .output_rst_n   (output_rst_n)
  );

  // ==========================================================================
  // Capture, weights and trainer
  // ==========================================================================

  logic              read_request;
  logic [3:0]        read_memory;
  logic [7:0]        read_index;
  logic              trainer_read_request;
  logic [3:0]        trainer_read_memory;
  logic [7:0]        trainer_read_index;
  logic [3:0]        sram_ce;
  logic [3:0]        sram_we;
  logic [3:0][7:0]   sram_addr;
  logic [3:0][63:0]  sram_wdata;
  logic [3:0][63:0]  sram_rdata;

  // The register file reads only while no training runs.
  assign read_request = regs_read_request | trainer_read_request;
  assign read_memory  = train_busy ? trainer_read_memory : regs_read_memory;
  assign read_index   = train_busy ? trainer_read_index : regs_read_index;

  rneq_capture u_capture (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .snapshot_start   (snapshot_start),
    .snapshot_auto    (auto_train),
    .abort            (snapshot_abort),
    .commit           (commit),
    .bist_start       (bist_start),
    .switch_busy      (switch_busy),
    .word_accept      (word_accept),
    .flush            (flush),
    .word_data        (word_data),
    .word_write       (word_write),
    .word_first       (word_first),
    .tag_enable       (tag_enable),
    .tag_first        (tag_first),
    .decision_data    (decision_data),
    .decision_write   (decision_write),
    .decision_first   (decision_first),
    .snapshot_busy    (snapshot_busy),
    .snapshot_active  (snapshot_active),
    .snapshot_valid   (snapshot_valid),
    .snapshot_aborted (snapshot_aborted),
    .snapshot_count   (snapshot_count),
    .auto_train_start (auto_train_start),
    .auto_abort       (auto_abort),
    .read_request     (read_request),
    .read_memory      (read_memory),
    .read_index       (read_index),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .sram_ce          (sram_ce),
    .sram_we          (sram_we),
    .sram_addr        (sram_addr),
    .sram_wdata       (sram_wdata),
    .sram_rdata       (sram_rdata),
    .cap_read         (cap_read),
    .cap_select       (cap_select),
    .cap_addr         (cap_addr),
    .cap_rdata        (cap_rdata)
  );

  logic        trainer_write;
  logic [4:0]  trainer_write_index;
  logic [15:0] trainer_write_value;
  logic [4:0]  trainer_read_master;
  logic [15:0] master_value;
  logic        trainer_load;
  logic        load_done;

  rneq_weight_ctrl u_weight_ctrl (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_value      (host_value),
    .commit          (commit),
    .trainer_take    (trainer_take),
    .trainer_release (auto_abort),
    .trainer_write   (trainer_write),
    .trainer_index   (trainer_write_index),
    .trainer_value   (trainer_write_value),
    .trainer_load    (trainer_load),
    .read_index      (trainer_read_master),
    .read_value      (master_value),
    .load_done       (load_done),
    .snapshot_active (snapshot_active),
    .owner           (owner),
    .switch_busy     (switch_busy),
    .master_weights  (master_weights),
    .active_weights  (active_weights),
    .switch_request  (switch_request),
    .switch_bank     (switch_bank),
    .wgt_write       (wgt_write),
    .wgt_bank        (wgt_bank),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data)
  );

  rneq_trainer u_trainer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (train_start | auto_train_start),
    .clear_done         (snapshot_start),
    .level              (level),
    .scale              (scale),
    .lrate              (lrate),
    .weights            (active_weights),
    .master_index       (trainer_read_master),
    .master_value       (master_value),
    .master_write       (trainer_write),
    .master_write_index (trainer_write_index),
    .master_write_value (trainer_write_value),
    .load_request       (trainer_load),
    .load_done          (load_done),
    .read_request       (trainer_read_request),
    .read_memory        (trainer_read_memory),
    .read_index         (trainer_read_index),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .busy               (train_busy),
    .done               (train_done)
  );

  // Top memories 0 to 3
  rneq_sram u_sram0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ce          (sram_ce[0]),
    .we          (sram_we[0]),
    .addr        (sram_addr[0]),
    .wdata       (sram_wdata[0]),
    .rdata       (sram_rdata[0]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[0])
  );

  rneq_sram u_sram1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ce          (sram_ce[1]),
    .we          (sram_we[1]),
    .addr        (sram_addr[1]),
    .wdata       (sram_wdata[1]),
    .rdata       (sram_rdata[1]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[1])
  );

  rneq_sram u_sram2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ce          (sram_ce[2]),
    .we          (sram_we[2]),
    .addr        (sram_addr[2]),
    .wdata       (sram_wdata[2]),
    .rdata       (sram_rdata[2]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[2])
  );

  rneq_sram u_sram3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .ce          (sram_ce[3]),
    .we          (sram_we[3]),
    .addr        (sram_addr[3]),
    .wdata       (sram_wdata[3]),
    .rdata       (sram_rdata[3]),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_addr   (bist_addr),
    .bist_clear  (bist_clear),
    .bist_fail   (memory_fail[3])
  );

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // Chain j enters slice j/4 at its chain j%4. Both lockup latches take
  // the core tree clock, which also clocks the top flops of the head and
  // tail segments that are stitched in by placement.
  logic [15:0] head_d;
  logic [15:0] head_q;
  logic [15:0] tail_d;
  logic [15:0] tail_q;

  for (genvar j = 0; j < 16; j++) begin : g_chain
    // The slice's scan input sees the chain only while scan_en is high, so
    // the head segment that stitching puts in front of the latch changes
    // nothing in functional mode.
    rneq_scan_gate u_head_gate (
      .scan_en (scan_en),
      .d       (scan_in[j]),
      .q       (head_d[j])
    );

    rneq_lockup u_head_lockup (
      .clk (core_clk),
      .d   (head_d[j]),
      .q   (head_q[j])
    );

    // The slice chain ends in its own lockup latch. Test mode gates the
    // tail so that the latch's half-cycle path is not timed at 1 GHz,
    // where it carries nothing.
    assign tail_d[j]               = slice_scan_out[j/4][j%4] & test_mode;
    assign slice_scan_in[j/4][j%4] = head_q[j];
  end

  always_ff @(posedge core_clk) begin
    tail_q <= tail_d;
  end

  assign scan_out = tail_q & {16{test_mode}};

endmodule
