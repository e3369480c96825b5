// ============================================================================
// rneq_slice_read_b_pins.sv: memory B read rule at the slice pins
// ============================================================================

// The gated registers hold data words only, outside the logic of the read
// pins, the tags and the BIST commands, so the kit's clock gate is read as
// a wire and the lockup latch as a buffer.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule

module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);
  assign Q = D;
endmodule

// Read as black boxes here and replaced by the Verilog models with free
// outputs
module rneq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule

// The units that drive the read pins, the capture tags and the BIST
// commands are placed as in the top. The weight controller, the slicer, the
// TAP and the reset synchronizer are left out, and their outputs are free
// inputs here, as are the AHB address and data.
module rneq_slice_read_b_pins (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic [1:0]        slice,
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic              ahb_hready,
  input  logic [31:0]       ahb_hwdata,
  input  logic [11:0]       reg_address,
  input  logic              reg_write,
  input  logic [31:0]       reg_write_data,
  input  logic              tap_bist_request,
  input  logic              switch_busy,
  input  logic [1:0]        owner,
  input  logic              switch_request,
  input  logic              switch_bank,
  input  logic              load_done,
  input  logic [7:0]        level,
  input  logic [2:0]        scale,
  input  logic [4:0]        lrate,
  input  logic [15:0]       master_value,
  input  logic [21:0][3:0]  active_weights,
  input  logic [21:0][15:0] master_weights,
  input  logic [191:0]      rx_data,
  input  logic              rx_valid,
  input  logic [63:0]       decision_data,
  input  logic              decision_write,
  input  logic              decision_first,
  input  logic [3:0][63:0]  sram_rdata,
  input  logic [3:0][63:0]  cap_rdata,
  input  logic [11:0]       memory_fail,
  input  logic              wgt_write,
  input  logic              wgt_bank,
  input  logic [4:0]        wgt_addr,
  input  logic [3:0]        wgt_data,
  input  logic [3:0]        slice_scan_in
);

  localparam int WINDOW_BITS = 6 * (5 + 9);

  // ==========================================================================
  // Register handshake and register file
  // ==========================================================================

  // Only reg_request is taken from the AHB slave. Address and data are free
  // in every cycle. The slave's hclk side steps with clk in this run, but it
  // reaches the core side only through the synchronizers, whose outputs are
  // free.
  logic        reg_request;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        reg_error;

  rneq_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .reg_request    (reg_request),
    .reg_address    (),
    .reg_write      (),
    .reg_write_data (),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  logic        auto_train;
  logic [3:0]  idle_limit;
  logic        snapshot_start;
  logic        snapshot_abort;
  logic        train_start;
  logic        commit;
  logic        bist_start;
  logic        regs_read_request;
  logic [3:0]  regs_read_memory;
  logic [7:0]  regs_read_index;
  logic        read_valid;
  logic [63:0] read_data;
  logic        snapshot_busy;
  logic        snapshot_valid;
  logic        snapshot_aborted;
  logic [8:0]  snapshot_count;
  logic        auto_train_start;
  logic        train_busy;
  logic        train_done;
  logic        active_bank;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;

  rneq_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_request      (reg_request),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_write_data   (reg_write_data),
    .reg_done         (reg_done),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .auto_train       (auto_train),
    .scale            (),
    .idle_limit       (idle_limit),
    .level            (),
    .lrate            (),
    .thresh_low       (),
    .thresh_mid       (),
    .thresh_high      (),
    .snapshot_start   (snapshot_start),
    .snapshot_abort   (snapshot_abort),
    .train_start      (train_start),
    .trainer_take     (),
    .commit           (commit),
    .bist_start       (bist_start),
    .master_write     (),
    .master_index     (),
    .master_value     (),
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
    .tap_bist_request (tap_bist_request)
  );

  // ==========================================================================
  // BIST controller and its registers for the slices
  // ==========================================================================

  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic       bist_data;
  logic [7:0] bist_addr;
  logic       bist_clear;

  rneq_mbist u_mbist (
    .clk         (clk),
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

  // as in the top
  logic       slice_bist_enable;
  logic       slice_bist_write;
  logic       slice_bist_read;
  logic       slice_bist_data;
  logic [7:0] slice_bist_addr;
  logic       slice_bist_clear;

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    slice_bist_data <= bist_data;
    slice_bist_addr <= bist_addr;
  end

  // ==========================================================================
  // Window, capture control and trainer
  // ==========================================================================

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

  rneq_window u_window (
    .clk            (clk),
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

  logic             read_request;
  logic [3:0]       read_memory;
  logic [7:0]       read_index;
  logic             trainer_read_request;
  logic [3:0]       trainer_read_memory;
  logic [7:0]       trainer_read_index;
  logic [3:0]       cap_read;
  logic             cap_select;
  logic [7:0]       cap_addr;

  // as in the top
  assign read_request = regs_read_request | trainer_read_request;
  assign read_memory  = train_busy ? trainer_read_memory : regs_read_memory;
  assign read_index   = train_busy ? trainer_read_index : regs_read_index;

`ifdef SELECT_ON_REQUEST
  rneq_capture_mutant u_capture (
`else
  rneq_capture u_capture (
`endif
    .clk              (clk),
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
    .snapshot_active  (),
    .snapshot_valid   (snapshot_valid),
    .snapshot_aborted (snapshot_aborted),
    .snapshot_count   (snapshot_count),
    .auto_train_start (auto_train_start),
    .auto_abort       (),
    .read_request     (read_request),
    .read_memory      (read_memory),
    .read_index       (read_index),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .sram_ce          (),
    .sram_we          (),
    .sram_addr        (),
    .sram_wdata       (),
    .sram_rdata       (sram_rdata),
    .cap_read         (cap_read),
    .cap_select       (cap_select),
    .cap_addr         (cap_addr),
    .cap_rdata        (cap_rdata)
  );

  rneq_trainer u_trainer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (train_start | auto_train_start),
    .clear_done         (snapshot_start),
    .level              (level),
    .scale              (scale),
    .lrate              (lrate),
    .weights            (active_weights),
    .master_index       (),
    .master_value       (master_value),
    .master_write       (),
    .master_write_index (),
    .master_write_value (),
    .load_request       (),
    .load_done          (load_done),
    .read_request       (trainer_read_request),
    .read_memory        (trainer_read_memory),
    .read_index         (trainer_read_index),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .busy               (train_busy),
    .done               (train_done)
  );

  // ==========================================================================
  // One slice
  // ==========================================================================

  // The slice number is free and fixed, so the rule is shown for each of
  // the four slices. They differ only in cap_read.
  rneq_slice u_slice (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (slice_scan_in),
    .scan_out     (),
    .win_valid    (win_valid[slice]),
    .win_bank     (win_bank[slice]),
    .win_capture  (win_capture[slice]),
    .win_first    (win_first[slice]),
    .win_data     (win_data[slice]),
    .soft_valid   (),
    .soft_capture (),
    .soft_first   (),
    .soft_data    (),
    .wgt_write    (wgt_write),
    .wgt_bank     (wgt_bank),
    .wgt_addr     (wgt_addr),
    .wgt_data     (wgt_data),
    .wgt_scale    (scale),
    .cap_read     (cap_read[slice]),
    .cap_select   (cap_select),
    .cap_addr     (cap_addr),
    .cap_rdata    (),
    .bist_enable  (slice_bist_enable),
    .bist_write   (slice_bist_write),
    .bist_read    (slice_bist_read),
    .bist_data    (slice_bist_data),
    .bist_addr    (slice_bist_addr),
    .bist_clear   (slice_bist_clear),
    .bist_fail    ()
  );

  // ==========================================================================
  // Rule and start-up
  // ==========================================================================

  logic       started;
  logic       primed;
  logic [7:0] primed_addr;

  rneq_slice_read_b_rule u_rule (
    .clk         (clk),
    .rst_n       (u_slice.rst_q),
    .read_q      (u_slice.u_capture.read_q),
    .select_q    (u_slice.u_capture.select_q),
    .read_addr_q (u_slice.u_capture.read_addr_q),
    .write       (u_slice.u_capture.write),
    .bist_enable (u_slice.g_memory[1].u_sram.enable_q),
    .bist_access (u_slice.g_memory[1].u_sram.write_q | u_slice.g_memory[1].u_sram.read_q),
    .started     (started),
    .primed      (primed),
    .primed_addr (primed_addr)
  );

  // power-up reset in the first cycle, fixed slice number
  logic       first;
  logic [1:0] slice_q;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first   <= 1'b0;
    slice_q <= slice;
  end

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
    end else begin
      assume (slice == slice_q);
    end
  end

  // ==========================================================================
  // Words taken from the slice
  // ==========================================================================

  // A word taken from the slice with read_valid is the word that its read
  // port has just returned, from the memory that was asked for.
  logic returned;
  logic returned_select;
  logic taken;

  always_ff @(posedge clk) begin
    returned        <= u_slice.u_capture.read_done;
    returned_select <= u_slice.u_capture.select_done;
  end

  assign taken = u_capture.read_stage[5] && u_capture.memory_stage[5] >= 4'd4 &&
                 u_capture.memory_stage[5][2:1] - 2'd2 == slice;

  always_comb begin
    if (started && taken) begin
      assert (returned && returned_select == u_capture.memory_stage[5][0]);
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  localparam logic [1:0] CORE_BUSY     = 2'd2;
  localparam logic [1:0] SNAP_IDLE     = 2'd0;
  localparam logic [1:0] SNAP_TAG      = 2'd2;
  localparam logic [1:0] SNAP_COMPLETE = 2'd3;

  logic [1:0] snap_state;
  logic [5:0] complete_count;
  logic       tagged_hold;
  logic       tagged_window;

  assign snap_state     = u_capture.snap_state;
  assign complete_count = u_capture.complete_count;
  assign tagged_hold    = u_window.hold_valid && u_window.hold_capture;
  assign tagged_window  = win_valid[slice] && win_capture[slice];

  // The slice clears its tag pipeline one cycle after the top, so the tag
  // bounds are not claimed while its rst_q is low.
  always_comb begin
    if (started) begin
      // one owner of the memories at a time
      assert (!reg_request || u_ahb.core_state == CORE_BUSY);
      assert (!u_regs.fetching || (u_ahb.core_state == CORE_BUSY && snap_state == SNAP_IDLE && !train_busy));
      assert (!train_busy || (snap_state == SNAP_IDLE && !bist_busy));
      assert (!bist_busy || snap_state == SNAP_IDLE);
      assert (bist_enable == bist_busy && (!(bist_write || bist_read) || bist_busy));

      // tagged words drain within the 64 cycles of SNAP_COMPLETE
      assert (!tagged_hold || snap_state == SNAP_TAG ||
              (snap_state == SNAP_COMPLETE && complete_count <= 6'(u_window.idle_cycles)));
      assert (!tagged_window || snap_state == SNAP_TAG ||
              (snap_state == SNAP_COMPLETE && complete_count <= 6'd16));
      for (int i = 0; i <= 26; i++) begin
        assert (!u_slice.rst_q || !(u_slice.valid_pipe[i] && u_slice.capture_pipe[i]) ||
                snap_state == SNAP_TAG || (snap_state == SNAP_COMPLETE && complete_count <= 6'(17 + i)));
      end
    end
  end

endmodule
