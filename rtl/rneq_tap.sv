// ============================================================================
// rneq_tap.sv: IEEE 1149.1 TAP with test and BIST instructions
// ============================================================================

module rneq_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h0A5C0001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_run_request,
  input  logic [12:0] bist_status,
  input  logic [3:0]  revision
);

  // --------------------------------------------------------------------------
  // Controller states and instructions
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] SCAN_MODE   = 4'b0100;
  localparam logic [3:0] BIST_RUN    = 4'b0101;
  localparam logic [3:0] BIST_STATUS = 4'b0110;

  tap_state_t  tap_state;
  tap_state_t  tap_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic        bypass_bit;
  logic [31:0] data_shift;
  logic        data_out;

  // --------------------------------------------------------------------------
  // TAP controller
  // --------------------------------------------------------------------------

  always_comb begin
    unique case (tap_state)
      TEST_LOGIC_RESET: tap_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   tap_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       tap_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         tap_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         tap_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         tap_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         tap_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        tap_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   tap_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         tap_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         tap_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         tap_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         tap_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        tap_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          tap_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end else begin
      tap_state <= tap_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (tap_state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update on the falling edge. Test mode has its own flop, so that it
  // never glitches while several instruction bits change.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      test_mode   <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      test_mode   <= 1'b0;
    end else if (tap_state == UPDATE_IR) begin
      instruction <= instruction_shift;
      test_mode   <= (instruction_shift == SCAN_MODE);
    end
  end

  // BIST request level
  // Set at Update-IR of BIST_RUN and cleared at the next Capture-IR, so the
  // core starts on its rising edge and a TAP reset never looks like a start.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_run_request <= 1'b0;
    end else if (tap_state == TEST_LOGIC_RESET || tap_state == CAPTURE_IR) begin
      bist_run_request <= 1'b0;
    end else if (tap_state == UPDATE_IR && instruction_shift == BIST_RUN) begin
      bist_run_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_DR) begin
      bypass_bit <= 1'b0;
    end else if (tap_state == SHIFT_DR) begin
      bypass_bit <= tdi;
    end
  end

  // IDCODE and BIST_STATUS share one shift register. The version field of
  // IDCODE (31:28) is the metal-programmable revision.
  always_ff @(posedge tck) begin
    if (tap_state == CAPTURE_DR) begin
      if (instruction == BIST_STATUS) begin
        data_shift <= {19'd0, bist_status};
      end else begin
        data_shift <= {revision, IDCODE_VALUE[27:0]};
      end
    end else if (tap_state == SHIFT_DR) begin
      if (instruction == BIST_STATUS) begin
        data_shift[12:0] <= {tdi, data_shift[12:1]};
      end else begin
        data_shift <= {tdi, data_shift[31:1]};
      end
    end
  end

  always_comb begin
    unique case (instruction)
      IDCODE, BIST_STATUS: data_out = data_shift[0];
      default:             data_out = bypass_bit;
    endcase
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (tap_state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (tap_state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
