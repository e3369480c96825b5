// ============================================================================
// rneq_mbist.sv: March C- controller for the capture memories
// ============================================================================

module rneq_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  input  logic [11:0] fail,
  output logic [11:0] fail_flags,
  output logic        bist_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic        bist_data,
  output logic [7:0]  bist_addr,
  output logic        bist_clear
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  localparam logic [2:0] UP_W0      = 3'd0;
  localparam logic [2:0] UP_R0_W1   = 3'd1;
  localparam logic [2:0] UP_R1_W0   = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0      = 3'd5;

  // Done waits this long after the last command, because the collars and
  // the pipeline to the slices delay every compare
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  logic       issuing;
  logic [2:0] element;
  logic       second_operation;
  logic [7:0] word;
  logic [4:0] drain_count;

  logic       two_operations;
  logic       descending;
  logic       command_write;
  logic       command_data;
  logic [7:0] command_address;
  logic       last_operation;
  logic       last_word;

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  assign two_operations  = (element != UP_W0) && (element != UP_R0);
  assign descending      = (element == DOWN_R0_W1) || (element == DOWN_R1_W0);
  assign command_write   = (element == UP_W0) || second_operation;
  assign command_address = descending ? ~word : word;
  assign last_operation  = !two_operations || second_operation;
  assign last_word       = (word == 8'hFF);

  // Pattern bit
  always_comb begin
    if (second_operation) begin
      command_data = (element == UP_R0_W1) || (element == DOWN_R0_W1);
    end else begin
      command_data = (element == UP_R1_W0) || (element == DOWN_R1_W0);
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy             <= 1'b0;
      done             <= 1'b0;
      fail_flags       <= '0;
      issuing          <= 1'b0;
      element          <= UP_W0;
      second_operation <= 1'b0;
      word             <= '0;
      drain_count      <= '0;
      bist_enable      <= 1'b0;
      bist_write       <= 1'b0;
      bist_read        <= 1'b0;
      bist_data        <= 1'b0;
      bist_addr        <= '0;
      bist_clear       <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;

      if (!busy) begin
        // Start with a clear cycle
        if (start) begin
          busy             <= 1'b1;
          done             <= 1'b0;
          issuing          <= 1'b1;
          element          <= UP_W0;
          second_operation <= 1'b0;
          word             <= '0;
          bist_enable      <= 1'b1;
          bist_clear       <= 1'b1;
        end
      end else if (issuing) begin
        // One command per cycle
        bist_write <= command_write;
        bist_read  <= !command_write;
        bist_data  <= command_data;
        bist_addr  <= command_address;

        if (!last_operation) begin
          second_operation <= 1'b1;
        end else begin
          second_operation <= 1'b0;
          word             <= word + 8'd1;
          if (last_word) begin
            element <= element + 3'd1;
            if (element == UP_R0) begin
              issuing     <= 1'b0;
              drain_count <= DRAIN_CYCLES;
            end
          end
        end
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end else begin
        // End of run
        busy        <= 1'b0;
        done        <= 1'b1;
        fail_flags  <= fail;
        bist_enable <= 1'b0;
      end
    end
  end

endmodule
