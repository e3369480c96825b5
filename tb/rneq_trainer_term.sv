// ============================================================================
// rneq_trainer_term.sv: proof that trainer mutant 95 changes nothing
// ============================================================================

// Mutant 95 inverts the IDLE match of the trainer's state case in the logic
// of term alone. Every other register and output keeps its function, so the
// mutant runs exactly as the frozen RTL as long as both next values of term
// agree in every reachable state. The two invariants below make that
// property inductive. STARTED_IN_RUN swaps in a mutant that does change
// term, to see the proof fail.
module rneq_trainer_term (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [1:0]  train_state,
  input logic [2:0]  slot,
  input logic [2:0]  term,
  input logic [10:0] frame
);

  localparam logic [1:0] TRAIN_IDLE = 2'd0;
  localparam logic [1:0] TRAIN_RUN  = 2'd1;

  logic [2:0] run_next;
  logic [2:0] frozen_next;
  logic [2:0] mutant_next;
  logic       started;

  assign run_next    = (slot != 3'd7 || frame == 11'd1024) ? term : (term == 3'd5) ? 3'd0 : term + 3'd1;
  assign frozen_next = (train_state == TRAIN_RUN) ? run_next :
                       (train_state == TRAIN_IDLE && start) ? 3'd0 : term;
`ifdef STARTED_IN_RUN
  assign mutant_next = (train_state == TRAIN_RUN && !start) ? run_next :
                       (train_state == TRAIN_IDLE || start) && start ? 3'd0 : term;
`else
  assign mutant_next = (train_state == TRAIN_RUN) ? run_next :
                       (train_state != TRAIN_IDLE && start) ? 3'd0 : term;
`endif

  // reset in the first cycle
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  always_comb begin
    if (started && rst_n) begin
      assert (frozen_next == mutant_next);
      assert (train_state == TRAIN_RUN || term == 3'd0);
      assert (train_state != TRAIN_RUN || frame != 11'd1024 || term == 3'd0);
    end
  end

endmodule

bind rneq_trainer rneq_trainer_term u_term (
  .clk         (clk),
  .rst_n       (rst_n),
  .start       (start),
  .train_state (train_state),
  .slot        (slot),
  .term        (term),
  .frame       (frame)
);

// The gated registers lie outside the logic of term, state, slot and frame,
// so the kit's clock gate is read as a wire.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
