// ============================================================================
// rneq_trainer_read_pair.sv: trainer ignores read_data without read_valid
// ============================================================================

// Kit gate as the cell works, as in the proof of mutant 107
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
module rneq_proof_start (
  output logic first
);
endmodule

module rneq_trainer_read_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              clear_done,
  input  logic [7:0]        level,
  input  logic [2:0]        scale,
  input  logic [4:0]        lrate,
  input  logic [21:0][3:0]  weights,
  input  logic [15:0]       master_value,
  input  logic              load_done,
  input  logic              read_valid,
  input  logic [1:0][63:0]  read_data
);

  // --------------------------------------------------------------------------
  // Two trainers
  // --------------------------------------------------------------------------

  logic [1:0][4:0]  master_index;
  logic [1:0]       master_write;
  logic [1:0][4:0]  master_write_index;
  logic [1:0][15:0] master_write_value;
  logic [1:0]       load_request;
  logic [1:0]       read_request;
  logic [1:0][3:0]  read_memory;
  logic [1:0][7:0]  read_index;
  logic [1:0]       busy;
  logic [1:0]       done;

  for (genvar c = 0; c < 2; c++) begin : g_copy
`ifdef STATE_GATE_OPEN
    rneq_trainer_mutant u_trainer (
`else
    rneq_trainer u_trainer (
`endif
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .start              (start),
      .clear_done         (clear_done),
      .level              (level),
      .scale              (scale),
      .lrate              (lrate),
      .weights            (weights),
      .master_index       (master_index[c]),
      .master_value       (master_value),
      .master_write       (master_write[c]),
      .master_write_index (master_write_index[c]),
      .master_write_value (master_write_value[c]),
      .load_request       (load_request[c]),
      .load_done          (load_done),
      .read_request       (read_request[c]),
      .read_memory        (read_memory[c]),
      .read_index         (read_index[c]),
      .read_valid         (read_valid),
      .read_data          (read_data[c]),
      .busy               (busy[c]),
      .done               (done[c])
    );
  end

  // --------------------------------------------------------------------------
  // Outputs, registers and gate latches of the two copies
  // --------------------------------------------------------------------------

`define SAME(name) (g_copy[0].u_trainer.name == g_copy[1].u_trainer.name)

  logic outputs_equal;
  logic control_equal;
  logic buffer_equal;
  logic front_equal;
  logic back_equal;
  logic ring_equal;
  logic update_equal;
  logic gates_equal;
  logic state_equal;

  assign outputs_equal = master_index[0] == master_index[1] && master_write[0] == master_write[1] &&
                         master_write_index[0] == master_write_index[1] &&
                         master_write_value[0] == master_write_value[1] &&
                         load_request[0] == load_request[1] && read_request[0] == read_request[1] &&
                         read_memory[0] == read_memory[1] && read_index[0] == read_index[1] &&
                         busy[0] == busy[1] && done[0] == done[1];

  assign control_equal = `SAME(train_state) && `SAME(ring_enable) && `SAME(slot) && `SAME(cycle7) &&
                         `SAME(term) && `SAME(frame) && `SAME(update_count) &&
                         `SAME(load_request) && `SAME(done) && `SAME(read_request) &&
                         `SAME(read_index) && `SAME(read_memory);

  assign buffer_equal = `SAME(arrival) && `SAME(arrival_slice) && `SAME(frame_state01) &&
                        `SAME(frame_state2) && `SAME(frame_clamp) && `SAME(frame_decision) &&
                        `SAME(sample_bits);

  assign front_equal = `SAME(soft_digit) && `SAME(bo) && `SAME(front_valid) && `SAME(delta_digit) &&
                       `SAME(front_h) && `SAME(front_h1) && `SAME(front_h2) && `SAME(front_c1) &&
                       `SAME(front_d) && `SAME(front_x) && `SAME(soft_sum) && `SAME(soft_carry) &&
                       `SAME(error) && `SAME(delta_next) && `SAME(eps_factor) && `SAME(eps_sum) &&
                       `SAME(eps_carry) && `SAME(g_eps[0].eps_value) && `SAME(g_eps[1].eps_value);

  assign back_equal = `SAME(back_valid) && `SAME(back_error) && `SAME(back_delta) &&
                      `SAME(back_eps) && `SAME(back_x) && `SAME(back_h) && `SAME(back_h1) &&
                      `SAME(back_h2) && `SAME(g_unit[0].first_digit) &&
                      `SAME(g_unit[0].second_digit) && `SAME(g_unit[0].last_negatives) &&
                      `SAME(g_unit[0].from_error) && `SAME(g_unit[1].first_digit) &&
                      `SAME(g_unit[1].second_digit) && `SAME(g_unit[1].last_negatives) &&
                      `SAME(g_unit[1].from_error) && `SAME(g_unit[2].first_digit) &&
                      `SAME(g_unit[2].second_digit) && `SAME(g_unit[2].last_negatives) &&
                      `SAME(g_unit[2].from_error) && `SAME(product_sum) && `SAME(product_carry);

  assign ring_equal = `SAME(ring0) && `SAME(ring1) && `SAME(ring2) && `SAME(carry_1) &&
                      `SAME(carry_2) && `SAME(carry_3) && `SAME(middle_sum) &&
                      `SAME(middle_carry) && `SAME(high_step) && `SAME(high_step_late) &&
                      `SAME(high_sign);

  assign update_equal = `SAME(update_valid) && `SAME(hidden_shift) && `SAME(update_value) &&
                        `SAME(update_index) && `SAME(fine_shift) && `SAME(fetch_valid) &&
                        `SAME(difference_valid) && `SAME(master_write) && `SAME(fetched_step) &&
                        `SAME(fetched_master) && `SAME(fetched_index) && `SAME(difference_low) &&
                        `SAME(difference_master) && `SAME(difference_step) &&
                        `SAME(difference_index) && `SAME(master_write_index) &&
                        `SAME(master_write_value);

  assign gates_equal = `SAME(u_state_a_gate.u_icg.enabled) && `SAME(u_state_b_gate.u_icg.enabled) &&
                       `SAME(u_front_gate.u_icg.enabled) && `SAME(u_delta_gate.u_icg.enabled) &&
                       `SAME(g_eps[0].u_eps_gate.u_icg.enabled) &&
                       `SAME(g_eps[1].u_eps_gate.u_icg.enabled) &&
                       `SAME(u_back_gate.u_icg.enabled) && `SAME(u_ring_gate.u_icg.enabled);

  assign state_equal = control_equal && buffer_equal && front_equal && back_equal && ring_equal &&
                       update_equal && gates_equal;

  // --------------------------------------------------------------------------
  // Start, test mode, read data and claims
  // --------------------------------------------------------------------------

  logic first;

  rneq_proof_start u_start (
    .first (first)
  );

  // With scan_en high every gate is open, and the frame buffer loads
  // read_data in every cycle.
  always_comb begin
    if (first)
      assume (state_equal);
`ifndef SCAN_LOADS
    assume (!scan_en);
`endif
    if (read_valid)
      assume (read_data[0] == read_data[1]);
    assert (outputs_equal);
    assert (state_equal);
  end

endmodule
