// ============================================================================
// rneq_ahb.sv: AHB-Lite slave and register handshake to clk
// ============================================================================

module rneq_ahb (
  // Fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bursts, protection and locks change nothing for a register slave, and
  // SEQ is taken like NONSEQ. htrans[0] and the three inputs below hsize
  // are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  output logic        reg_request,
  output logic [11:0] reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_done,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  // --------------------------------------------------------------------------
  // Handshake and synchronizers
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_DATA,
    FABRIC_LAUNCH,
    FABRIC_WAIT,
    FABRIC_ERROR
  } fabric_state_t;

  typedef enum logic [1:0] {
    CORE_STALE,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  fabric_state_t fabric_state;
  core_state_t   core_state;

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        core_ready;

  logic [11:0] hold_address;
  logic        hold_write;
  logic [31:0] hold_data;
  logic [31:0] response_data;
  logic        response_error;

  rneq_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  rneq_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A core reset of any length, also one that falls and rises between two
  // hclk edges, clears this pair at once, and it stays low until the second
  // hclk edge after the release. Its output falls at any time, so the
  // two-flop synchronizer behind it gives the fabric a core_ready that
  // changes only on hclk: it falls at the first or second hclk edge after
  // core_rst_n falls.
  logic core_reset_caught;

  rneq_reset_sync u_core_reset_catch (
    .clk       (hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_caught)
  );

  rneq_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_caught),
    .q   (core_ready)
  );

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic        accept;
  logic        bad_access;
  logic        launch;
  logic [3:0]  settle_count;
  logic [11:0] phase_address;
  logic        phase_write;
  logic [31:0] phase_data;

  assign accept     = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_access = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0);
  assign launch     = (fabric_state == FABRIC_LAUNCH) && core_ready && !request &&
                      !acknowledge_sync && (settle_count == 4'd0);

  // After hresetn or a core reset, an acknowledgement of a cut handshake
  // can still be on its way, and the core refuses requests for a while.
  // New requests wait 16 cycles, which covers both while hclk is no
  // faster than clk.
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_ready) begin
      settle_count <= '1;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  // Transfer control
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      fabric_state  <= FABRIC_IDLE;
      request       <= 1'b0;
      phase_address <= '0;
      phase_write   <= 1'b0;
      phase_data    <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      unique case (fabric_state)
        FABRIC_IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            phase_address <= ahb_haddr;
            phase_write   <= ahb_hwrite;
            ahb_hreadyout <= 1'b0;
            if (bad_access || !core_ready) begin
              ahb_hresp    <= 1'b1;
              fabric_state <= FABRIC_ERROR;
            end else begin
              fabric_state <= FABRIC_DATA;
            end
          end
        end

        FABRIC_DATA: begin
          phase_data   <= ahb_hwdata;
          fabric_state <= FABRIC_LAUNCH;
        end

        FABRIC_LAUNCH: begin
          if (!core_ready) begin
            ahb_hresp    <= 1'b1;
            fabric_state <= FABRIC_ERROR;
          end else if (launch) begin
            request      <= 1'b1;
            fabric_state <= FABRIC_WAIT;
          end
        end

        FABRIC_WAIT: begin
          if (!core_ready) begin
            request      <= 1'b0;
            ahb_hresp    <= 1'b1;
            fabric_state <= FABRIC_ERROR;
          end else if (acknowledge_sync) begin
            request    <= 1'b0;
            ahb_hrdata <= response_data;
            if (response_error) begin
              ahb_hresp    <= 1'b1;
              fabric_state <= FABRIC_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              fabric_state  <= FABRIC_IDLE;
            end
          end
        end

        // Second cycle of ERROR
        FABRIC_ERROR: begin
          ahb_hreadyout <= 1'b1;
          fabric_state  <= FABRIC_IDLE;
        end

        default: begin
          fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  // Holding registers are never reset and load only with request and
  // acknowledgement both low, so a write crosses whole or not at all
  always_ff @(posedge hclk) begin
    if (launch) begin
      hold_address <= phase_address;
      hold_write   <= phase_write;
      hold_data    <= phase_data;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       take;
  logic       finish;
  logic       stale_answer;
  logic       request_cut;
  logic [3:0] stale_count;

  assign take         = (core_state == CORE_IDLE) && request_sync;
  assign finish       = (core_state == CORE_BUSY) && reg_done && request_sync && !request_cut;
  assign stale_answer = (core_state == CORE_STALE) && request_sync;

  // A request seen in the first 12 cycles after a core reset was launched
  // before the fabric saw the reset, so it gets ERROR and is not executed.
  // A request that falls while the register file works was cut by hresetn
  // and gets no acknowledgement.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state  <= CORE_STALE;
      stale_count <= 4'd11;
      acknowledge <= 1'b0;
      reg_request <= 1'b0;
      request_cut <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      unique case (core_state)
        CORE_STALE: begin
          if (request_sync) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACKNOWLEDGE;
          end else if (stale_count == 4'd0) begin
            core_state <= CORE_IDLE;
          end else begin
            stale_count <= stale_count - 4'd1;
          end
        end

        CORE_IDLE: begin
          if (request_sync) begin
            reg_request <= 1'b1;
            request_cut <= 1'b0;
            core_state  <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!request_sync) begin
            request_cut <= 1'b1;
          end
          if (reg_done) begin
            if (finish) begin
              acknowledge <= 1'b1;
              core_state  <= CORE_ACKNOWLEDGE;
            end else begin
              core_state <= CORE_IDLE;
            end
          end
        end

        CORE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_STALE;
        end
      endcase
    end
  end

  // Register file copy, stable from reg_request to reg_done
  always_ff @(posedge clk) begin
    if (take) begin
      reg_address    <= hold_address;
      reg_write      <= hold_write;
      reg_write_data <= hold_data;
    end
  end

  // Response, stable while acknowledge is high
  always_ff @(posedge clk) begin
    if (finish) begin
      response_data  <= reg_read_data;
      response_error <= reg_error;
    end else if (stale_answer) begin
      response_data  <= '0;
      response_error <= 1'b1;
    end
  end

endmodule
