// ============================================================================
// rneq_regs_read_pair.sv: register file ignores read_data without read_valid
// ============================================================================

module rneq_regs_read_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              threshold_rst_n,
  input  logic              reg_request,
  input  logic [11:0]       reg_address,
  input  logic              reg_write,
  input  logic [31:0]       reg_write_data,
  input  logic              read_valid,
  input  logic [1:0][63:0]  read_data,
  input  logic              snapshot_busy,
  input  logic              snapshot_valid,
  input  logic              snapshot_aborted,
  input  logic [8:0]        snapshot_count,
  input  logic              auto_train_start,
  input  logic              train_busy,
  input  logic              train_done,
  input  logic              active_bank,
  input  logic              switch_busy,
  input  logic [1:0]        owner,
  input  logic [21:0][15:0] master_weights,
  input  logic [21:0][3:0]  active_weights,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [11:0]       bist_fail,
  input  logic              tap_bist_request,
  input  logic [3:0]        revision
);

  // --------------------------------------------------------------------------
  // Two register files
  // --------------------------------------------------------------------------

  logic [1:0]        reg_done;
  logic [1:0][31:0]  reg_read_data;
  logic [1:0]        reg_error;
  logic [1:0]        auto_train;
  logic [1:0][2:0]   scale;
  logic [1:0][3:0]   idle_limit;
  logic [1:0][7:0]   level;
  logic [1:0][4:0]   lrate;
  logic [1:0][9:0]   thresh_low;
  logic [1:0][9:0]   thresh_mid;
  logic [1:0][9:0]   thresh_high;
  logic [1:0]        snapshot_start;
  logic [1:0]        snapshot_abort;
  logic [1:0]        train_start;
  logic [1:0]        trainer_take;
  logic [1:0]        commit;
  logic [1:0]        bist_start;
  logic [1:0]        master_write;
  logic [1:0][4:0]   master_index;
  logic [1:0][15:0]  master_value;
  logic [1:0]        read_request;
  logic [1:0][3:0]   read_memory;
  logic [1:0][7:0]   read_index;

  for (genvar c = 0; c < 2; c++) begin : g_copy
`ifdef FETCH_UNCHECKED
    rneq_regs_mutant u_regs (
`else
    rneq_regs u_regs (
`endif
      .clk              (clk),
      .rst_n            (rst_n),
      .threshold_rst_n  (threshold_rst_n),
      .reg_request      (reg_request),
      .reg_address      (reg_address),
      .reg_write        (reg_write),
      .reg_write_data   (reg_write_data),
      .reg_done         (reg_done[c]),
      .reg_read_data    (reg_read_data[c]),
      .reg_error        (reg_error[c]),
      .auto_train       (auto_train[c]),
      .scale            (scale[c]),
      .idle_limit       (idle_limit[c]),
      .level            (level[c]),
      .lrate            (lrate[c]),
      .thresh_low       (thresh_low[c]),
      .thresh_mid       (thresh_mid[c]),
      .thresh_high      (thresh_high[c]),
      .snapshot_start   (snapshot_start[c]),
      .snapshot_abort   (snapshot_abort[c]),
      .train_start      (train_start[c]),
      .trainer_take     (trainer_take[c]),
      .commit           (commit[c]),
      .bist_start       (bist_start[c]),
      .master_write     (master_write[c]),
      .master_index     (master_index[c]),
      .master_value     (master_value[c]),
      .read_request     (read_request[c]),
      .read_memory      (read_memory[c]),
      .read_index       (read_index[c]),
      .read_valid       (read_valid),
      .read_data        (read_data[c]),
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
  end

  // --------------------------------------------------------------------------
  // Outputs and registers of the two copies
  // --------------------------------------------------------------------------

`define SAME(name) (g_copy[0].u_regs.name == g_copy[1].u_regs.name)

  logic outputs_equal;
  logic state_equal;

  assign outputs_equal = reg_done[0] == reg_done[1] && reg_read_data[0] == reg_read_data[1] &&
                         reg_error[0] == reg_error[1] && auto_train[0] == auto_train[1] &&
                         scale[0] == scale[1] && idle_limit[0] == idle_limit[1] &&
                         level[0] == level[1] && lrate[0] == lrate[1] &&
                         thresh_low[0] == thresh_low[1] && thresh_mid[0] == thresh_mid[1] &&
                         thresh_high[0] == thresh_high[1] &&
                         snapshot_start[0] == snapshot_start[1] &&
                         snapshot_abort[0] == snapshot_abort[1] &&
                         train_start[0] == train_start[1] && trainer_take[0] == trainer_take[1] &&
                         commit[0] == commit[1] && bist_start[0] == bist_start[1] &&
                         master_write[0] == master_write[1] && master_index[0] == master_index[1] &&
                         master_value[0] == master_value[1] && read_request[0] == read_request[1] &&
                         read_memory[0] == read_memory[1] && read_index[0] == read_index[1];

  assign state_equal = `SAME(auto_train) && `SAME(scale) && `SAME(idle_limit) && `SAME(level) &&
                       `SAME(lrate) && `SAME(thresh_low) && `SAME(thresh_mid) &&
                       `SAME(thresh_high) && `SAME(mem_addr) && `SAME(snapshot_start) &&
                       `SAME(snapshot_abort) && `SAME(train_start) && `SAME(trainer_take) &&
                       `SAME(commit) && `SAME(bist_start) && `SAME(master_write) &&
                       `SAME(master_index) && `SAME(master_value) && `SAME(reg_done) &&
                       `SAME(reg_error) && `SAME(reg_read_data) && `SAME(read_request) &&
                       `SAME(fetching) && `SAME(fetch_refused) && `SAME(mem_data_high) &&
                       `SAME(bist_ended) && `SAME(tap_request_seen) && `SAME(read_memory) &&
                       `SAME(read_index) && `SAME(cmd_refused);

  // --------------------------------------------------------------------------
  // Start, read data and claims
  // --------------------------------------------------------------------------

  logic first;

  initial first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first)
      assume (state_equal);
    if (read_valid)
      assume (read_data[0] == read_data[1]);
    assert (outputs_equal);
    assert (state_equal);
  end

endmodule
