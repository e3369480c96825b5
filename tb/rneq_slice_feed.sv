// ============================================================================
// rneq_slice_feed.sv: weight bus and bank tags that the top drives
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

// Read as a black box here and replaced by the Verilog model
module rneq_proof_clock (
  input  logic       clk,
  input  logic       rst_n,
  output logic [1:0] edges
);
endmodule

module rneq_slice_feed (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         host_write,
  input  logic [4:0]   host_index,
  input  logic [15:0]  host_value,
  input  logic         commit,
  input  logic         trainer_take,
  input  logic         trainer_release,
  input  logic         trainer_write,
  input  logic [4:0]   trainer_index,
  input  logic [15:0]  trainer_value,
  input  logic         trainer_load,
  input  logic [4:0]   read_index,
  input  logic         snapshot_active,
  input  logic [191:0] rx_data,
  input  logic         rx_valid,
  input  logic [3:0]   idle_limit,
  input  logic         tag_enable,
  input  logic         tag_first
);

  // --------------------------------------------------------------------------
  // Weight controller and window
  // --------------------------------------------------------------------------

  logic       switch_request;
  logic       switch_bank;
  logic       wgt_write;
  logic       wgt_bank;
  logic [4:0] wgt_addr;
  logic [3:0] wgt_data;
  logic [3:0] win_valid;
  logic [3:0] win_bank;

`ifdef ACTIVE_BANK_LOADED
  rneq_weight_ctrl_mutant u_ctrl (
`else
  rneq_weight_ctrl u_ctrl (
`endif
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .host_write      (host_write),
    .host_index      (host_index),
    .host_value      (host_value),
    .commit          (commit),
    .trainer_take    (trainer_take),
    .trainer_release (trainer_release),
    .trainer_write   (trainer_write),
    .trainer_index   (trainer_index),
    .trainer_value   (trainer_value),
    .trainer_load    (trainer_load),
    .read_index      (read_index),
    .read_value      (),
    .load_done       (),
    .snapshot_active (snapshot_active),
    .owner           (),
    .switch_busy     (),
    .master_weights  (),
    .active_weights  (),
    .switch_request  (switch_request),
    .switch_bank     (switch_bank),
    .wgt_write       (wgt_write),
    .wgt_bank        (wgt_bank),
    .wgt_addr        (wgt_addr),
    .wgt_data        (wgt_data)
  );

  rneq_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .idle_limit     (idle_limit),
    .switch_request (switch_request),
    .switch_bank    (switch_bank),
    .tag_enable     (tag_enable),
    .tag_first      (tag_first),
    .word_accept    (),
    .flush          (),
    .active_bank    (),
    .word_data      (),
    .word_write     (),
    .word_first     (),
    .win_valid      (win_valid),
    .win_bank       (win_bank),
    .win_capture    (),
    .win_first      (),
    .win_data       ()
  );

  logic [1:0] edges;

  rneq_proof_clock u_clock (
    .clk   (clk),
    .rst_n (rst_n),
    .edges (edges)
  );

  // --------------------------------------------------------------------------
  // Rules at the slice pins
  // --------------------------------------------------------------------------

  rneq_slice_bus_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .check     (edges != 2'd0),
    .wgt_write (wgt_write),
    .wgt_bank  (wgt_bank),
    .wgt_addr  (wgt_addr),
    .win_valid (win_valid[0]),
    .win_bank  (win_bank[0])
  );

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  logic [1:0] state;
  logic       bank;
  logic [4:0] load_index;
  logic [5:0] drain_count;
  logic       active_bank;
  logic       hold_valid;
  logic       hold_bank;
  logic [3:0] idle_cycles;
  logic       flush;
  logic       old_held;
  logic       old_sent;

  assign state       = u_ctrl.ctrl_state;
  assign bank        = u_ctrl.bank;
  assign load_index  = u_ctrl.load_index;
  assign drain_count = u_ctrl.drain_count;
  assign active_bank = u_window.active_bank;
  assign hold_valid  = u_window.hold_valid;
  assign hold_bank   = u_window.hold_bank;
  assign idle_cycles = u_window.idle_cycles;
  assign flush       = u_window.flush;
  assign old_held    = hold_valid && hold_bank != bank;
  assign old_sent    = win_valid[0] && win_bank[0] != bank;

  // The negative control drops them, so that it fails on a rule.
  always_comb begin
`ifndef ACTIVE_BANK_LOADED
    if (edges == 2'd3) begin
      // all four slices see the same tags
      assert (win_valid == {4{win_valid[0]}} && win_bank == {4{win_bank[0]}});

      // load order
      assert (state != 2'd1 || load_index <= 5'd21);
      assert (state != 2'd2 || load_index == 5'd22);
      assert (!wgt_write || (wgt_bank != bank &&
                             ((state == 2'd1 && load_index != 5'd0 && wgt_addr == load_index - 5'd1) ||
                              (state == 2'd2 && wgt_addr == 5'd21))));
      assert (!u_rules.written0 || wgt_write || wgt_addr == 5'd21);

      // switch
      assert (!u_ctrl.switch_request || (state == 2'd3 && drain_count == 6'd0 && switch_bank == bank));
      assert (u_ctrl.switch_request ? (active_bank != bank) : (active_bank == bank));

      // words of the old bank leave early in the drain
      assert (!old_held || (state == 2'd3 && drain_count <= {2'b00, idle_cycles} + 6'd1 + {5'd0, flush}));
      assert (!old_sent || (state == 2'd3 && drain_count <= 6'd18));
      assert (state == 2'd3 || u_rules.since_valid[!bank] >= 6'd40);
      assert (state != 2'd3 || old_held || old_sent || drain_count <= 6'd19 ||
              {1'b0, u_rules.since_valid[!bank]} + 7'd19 >= {1'b0, drain_count});

      // words of the new bank start late in the drain
      assert (state == 2'd3 || u_rules.since_write[bank] == 6'h3F);
      assert (state != 2'd3 || u_rules.since_write[bank] >= drain_count);
      assert (!(state == 2'd3 && drain_count < 6'd2 && hold_valid && hold_bank == bank && !u_ctrl.switch_request) ||
              u_rules.since_write[bank] >= 6'd3);
    end
`endif
  end

endmodule
