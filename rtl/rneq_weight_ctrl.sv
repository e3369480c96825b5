// ============================================================================
// rneq_weight_ctrl.sv: master weights, bank load, switch and drain
// ============================================================================

module rneq_weight_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AHB side, already checked by the register file
  input  logic              host_write,
  input  logic [4:0]        host_index,
  input  logic [15:0]       host_value,
  input  logic              commit,

  // Trainer side
  input  logic              trainer_take,
  input  logic              trainer_release,
  input  logic              trainer_write,
  input  logic [4:0]        trainer_index,
  input  logic [15:0]       trainer_value,
  input  logic              trainer_load,
  input  logic [4:0]        read_index,
  output logic [15:0]       read_value,
  output logic              load_done,

  // State
  input  logic              snapshot_active,
  output logic [1:0]        owner,
  output logic              switch_busy,
  output logic [21:0][15:0] master_weights,
  output logic [21:0][3:0]  active_weights,

  // Window and slices
  output logic              switch_request,
  output logic              switch_bank,
  output logic              wgt_write,
  output logic              wgt_bank,
  output logic [4:0]        wgt_addr,
  output logic [3:0]        wgt_data
);

  localparam logic [1:0] OWNER_NONE    = 2'd0;
  localparam logic [1:0] OWNER_TRAINER = 2'd1;
  localparam logic [1:0] OWNER_HOST    = 2'd2;

  localparam logic [5:0] DRAIN_LAST = 6'd63;

  typedef enum logic [1:0] {
    CTRL_IDLE,
    CTRL_LOAD,
    CTRL_SWITCH,
    CTRL_DRAIN
  } ctrl_state_t;

  ctrl_state_t ctrl_state;
  logic        load_pending;
  logic        bank;
  logic [4:0]  load_index;
  logic [5:0]  drain_count;

  // --------------------------------------------------------------------------
  // Master weights
  // --------------------------------------------------------------------------

  // Each weight has its own clock gate. All share one write bus, which
  // carries zero during reset.
  logic [4:0]  write_index;
  logic [15:0] write_value;
  logic        write;

  assign write       = host_write | trainer_write;
  assign write_index = host_write ? host_index : trainer_index;
  assign write_value = (host_write ? host_value : trainer_value) & {16{rst_n}};

  for (genvar k = 0; k < 22; k++) begin : g_master
    logic        master_clk;
    logic [15:0] master;

    rneq_clock_gate u_master_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && write_index == 5'(k))),
      .test_enable (scan_en),
      .gated_clk   (master_clk)
    );

    always_ff @(posedge master_clk) begin
      master <= write_value;
    end

    assign master_weights[k] = master;
  end

  // One read port, shared by the load and the trainer update
  logic [4:0] select_index;

  assign select_index = (ctrl_state == CTRL_LOAD) ? load_index : read_index;

  always_comb begin
    read_value = 16'd0;
    for (int k = 0; k < 22; k++) begin
      if (select_index == 5'(k)) begin
        read_value = master_weights[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounding to four bits
  // --------------------------------------------------------------------------

  // Adding 2048 carries bit 11 into bit 12. Only +8 can leave the range,
  // from the top 2048 codes, and it becomes +7.
  logic [4:0] rounded;
  logic [3:0] weight;

  assign rounded = {read_value[15], read_value[15:12]} + {4'd0, read_value[11]};
  assign weight  = (rounded == 5'd8) ? 4'd7 : rounded[3:0];

  // --------------------------------------------------------------------------
  // Ownership
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
    end else if (load_done) begin
      owner <= OWNER_NONE;
    end else if (trainer_take) begin
      owner <= OWNER_TRAINER;
    end else if (trainer_release && owner == OWNER_TRAINER) begin
      owner <= OWNER_NONE;
    end else if ((host_write || commit) && owner == OWNER_NONE) begin
      owner <= OWNER_HOST;
    end
  end

  // --------------------------------------------------------------------------
  // Load, switch and drain
  // --------------------------------------------------------------------------

  assign switch_busy = load_pending || (ctrl_state != CTRL_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_state     <= CTRL_IDLE;
      load_pending   <= 1'b0;
      bank           <= 1'b0;
      load_index     <= 5'd0;
      drain_count    <= 6'd0;
      load_done      <= 1'b0;
      switch_request <= 1'b0;
      switch_bank    <= 1'b0;
      wgt_write      <= 1'b0;
    end else begin
      load_done      <= 1'b0;
      switch_request <= 1'b0;
      wgt_write      <= 1'b0;

      if (commit || trainer_load) begin
        load_pending <= 1'b1;
      end

      unique case (ctrl_state)
        CTRL_IDLE: begin
          if (load_pending) begin
            load_pending <= 1'b0;
            load_index   <= 5'd0;
            ctrl_state   <= CTRL_LOAD;
          end
        end

        // One weight per cycle into the inactive bank
        CTRL_LOAD: begin
          wgt_write  <= 1'b1;
          load_index <= load_index + 5'd1;
          if (load_index == 5'd21) begin
            ctrl_state <= CTRL_SWITCH;
          end
        end

        // A running snapshot keeps the bank it started with.
        CTRL_SWITCH: begin
          if (!snapshot_active) begin
            switch_request <= 1'b1;
            switch_bank    <= ~bank;
            bank           <= ~bank;
            drain_count    <= 6'd0;
            ctrl_state     <= CTRL_DRAIN;
          end
        end

        CTRL_DRAIN: begin
          drain_count <= drain_count + 6'd1;
          if (drain_count == DRAIN_LAST) begin
            load_done  <= 1'b1;
            ctrl_state <= CTRL_IDLE;
          end
        end

        default: begin
          ctrl_state <= CTRL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ctrl_state == CTRL_LOAD) begin
      wgt_bank <= ~bank;
      wgt_addr <= load_index;
      wgt_data <= weight;
    end
  end

  // --------------------------------------------------------------------------
  // Copy of both banks
  // --------------------------------------------------------------------------

  logic [1:0][21:0][3:0] bank_copy;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 22; k++) begin
      if (!rst_n) begin
        bank_copy[0][k] <= 4'd0;
        bank_copy[1][k] <= 4'd0;
      end else if (ctrl_state == CTRL_LOAD && load_index == 5'(k)) begin
        bank_copy[~bank][k] <= weight;
      end
    end
  end

  assign active_weights = bank_copy[bank];

endmodule
