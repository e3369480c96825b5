// ============================================================================
// rneq_capture.sv: snapshot control, top capture writers and reads
// ============================================================================

module rneq_capture (
  input  logic              clk,
  input  logic              rst_n,

  // Commands
  input  logic              snapshot_start,
  input  logic              snapshot_auto,
  input  logic              abort,
  input  logic              commit,
  input  logic              bist_start,
  input  logic              switch_busy,

  // Stream
  input  logic              word_accept,
  input  logic              flush,
  input  logic [191:0]      word_data,
  input  logic              word_write,
  input  logic              word_first,
  output logic              tag_enable,
  output logic              tag_first,
  input  logic [63:0]       decision_data,
  input  logic              decision_write,
  input  logic              decision_first,

  // Status
  output logic              snapshot_busy,
  output logic              snapshot_active,
  output logic              snapshot_valid,
  output logic              snapshot_aborted,
  output logic [8:0]        snapshot_count,
  output logic              auto_train_start,
  output logic              auto_abort,

  // Read port
  input  logic              read_request,
  input  logic [3:0]        read_memory,
  input  logic [7:0]        read_index,
  output logic              read_valid,
  output logic [63:0]       read_data,

  // Top memories 0 to 3
  output logic [3:0]        sram_ce,
  output logic [3:0]        sram_we,
  output logic [3:0][7:0]   sram_addr,
  output logic [3:0][63:0]  sram_wdata,
  input  logic [3:0][63:0]  sram_rdata,

  // Slice memories over the cap_ buses
  output logic [3:0]        cap_read,
  output logic              cap_select,
  output logic [7:0]        cap_addr,
  input  logic [3:0][63:0]  cap_rdata
);

  // ==========================================================================
  // Snapshot control
  // ==========================================================================

  typedef enum logic [1:0] {
    SNAP_IDLE,
    SNAP_WAIT,
    SNAP_TAG,
    SNAP_COMPLETE
  } snap_state_t;

  snap_state_t snap_state;
  logic        auto_train;
  logic [5:0]  complete_count;
  logic        stop;
  logic        tag_word;
  logic        commit_seen;

  // A flush after a tagged word breaks the run of consecutive words.
  assign stop     = abort || (flush && snapshot_count != 9'd0);
  assign tag_word = tag_enable & word_accept;

  assign tag_enable = (snap_state == SNAP_TAG) && !stop;
  assign tag_first  = (snapshot_count == 9'd0);

  assign snapshot_busy   = (snap_state != SNAP_IDLE);
  assign snapshot_active = (snap_state == SNAP_TAG) || (snap_state == SNAP_COMPLETE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_state       <= SNAP_IDLE;
      auto_train       <= 1'b0;
      complete_count   <= 6'd0;
      snapshot_count   <= 9'd0;
      snapshot_valid   <= 1'b0;
      snapshot_aborted <= 1'b0;
      auto_train_start <= 1'b0;
      auto_abort       <= 1'b0;
      commit_seen      <= 1'b0;
    end else begin
      auto_train_start <= 1'b0;
      auto_abort       <= 1'b0;

      if (commit || bist_start) begin
        snapshot_valid <= 1'b0;
      end

      // A snapshot that a COMMIT overtakes was captured with the old set
      if (commit && snap_state != SNAP_IDLE) begin
        commit_seen <= 1'b1;
      end

      unique case (snap_state)
        SNAP_IDLE: begin
          if (snapshot_start) begin
            snap_state       <= SNAP_WAIT;
            auto_train       <= snapshot_auto;
            snapshot_count   <= 9'd0;
            snapshot_valid   <= 1'b0;
            snapshot_aborted <= 1'b0;
            commit_seen      <= 1'b0;
          end
        end

        // Wait for a pending switch to drain
        SNAP_WAIT: begin
          if (abort) begin
            snap_state       <= SNAP_IDLE;
            snapshot_aborted <= 1'b1;
            auto_abort       <= auto_train;
          end else if (!switch_busy) begin
            snap_state <= SNAP_TAG;
          end
        end

        SNAP_TAG: begin
          if (stop) begin
            snap_state       <= SNAP_COMPLETE;
            complete_count   <= 6'd0;
            snapshot_aborted <= 1'b1;
            auto_abort       <= auto_train;
          end else if (tag_word) begin
            snapshot_count <= snapshot_count + 9'd1;
            if (snapshot_count == 9'd255) begin
              snap_state     <= SNAP_COMPLETE;
              complete_count <= 6'd0;
            end
          end
        end

        // Tagged words finish their writes in every writer
        SNAP_COMPLETE: begin
          complete_count <= complete_count + 6'd1;
          if (abort && !snapshot_aborted) begin
            snapshot_aborted <= 1'b1;
            auto_abort       <= auto_train;
          end
          if (complete_count == 6'd63) begin
            snap_state <= SNAP_IDLE;
            if (!snapshot_aborted && !abort && !commit_seen && !commit) begin
              snapshot_valid   <= 1'b1;
              auto_train_start <= auto_train;
            end
          end
        end

        default: begin
          snap_state <= SNAP_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Capture writers
  // ==========================================================================

  // Each writer loads address 0 on the first-word tag and counts on its own.
  logic [7:0] sample_count;
  logic [7:0] sample_addr;
  logic [7:0] decision_count;
  logic [7:0] decision_addr;

  assign sample_addr   = word_first ? 8'd0 : sample_count;
  assign decision_addr = decision_first ? 8'd0 : decision_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_count   <= 8'd0;
      decision_count <= 8'd0;
    end else begin
      if (word_write) begin
        sample_count <= sample_addr + 8'd1;
      end
      if (decision_write) begin
        decision_count <= decision_addr + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // Every memory answers on the sixth cycle after the request. A slice
  // returns cap_rdata three edges after its pin register, so the top
  // memories see the request three cycles later to line up with it.
  logic [5:1]       read_stage;
  logic [5:1][3:0]  memory_stage;
  logic [4:1][7:0]  index_stage;
  logic             slice_read;

  assign slice_read = read_request && (read_memory >= 4'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      cap_read   <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_stage <= {read_stage[4:1], read_request};
      for (int k = 0; k < 4; k++) begin
        cap_read[k] <= slice_read && (read_memory[3:1] == 3'(k + 2));
      end
      read_valid <= read_stage[5];
    end
  end

  always_ff @(posedge clk) begin
    memory_stage <= {memory_stage[4:1], read_memory};
    index_stage  <= {index_stage[3:1], read_index};
    cap_select   <= read_memory[0];
    cap_addr     <= read_index;
  end

  always_ff @(posedge clk) begin
    if (memory_stage[5] < 4'd4) begin
      read_data <= sram_rdata[memory_stage[5][1:0]];
    end else begin
      read_data <= cap_rdata[memory_stage[5][2:1] - 2'd2];
    end
  end

  // ==========================================================================
  // Top memory ports
  // ==========================================================================

  // Reads are refused while a snapshot runs, so a write never meets one.
  logic [3:0] top_read;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      top_read[m] = read_stage[4] && (memory_stage[4] == 4'(m));
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      sram_ce[m]    = word_write | top_read[m];
      sram_we[m]    = word_write;
      sram_addr[m]  = word_write ? sample_addr : index_stage[4];
      sram_wdata[m] = word_data[64*m+:64];
    end
    sram_ce[3]    = decision_write | top_read[3];
    sram_we[3]    = decision_write;
    sram_addr[3]  = decision_write ? decision_addr : index_stage[4];
    sram_wdata[3] = decision_data;
  end

endmodule
