// ============================================================================
// rneq_window.sv: input register, word hold and slice windows
// ============================================================================

module rneq_window #(
  parameter int WARMUP_STEPS = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [191:0]                         rx_data,
  input  logic                                 rx_valid,
  input  logic [3:0]                           idle_limit,
  input  logic                                 switch_request,
  input  logic                                 switch_bank,
  input  logic                                 tag_enable,
  input  logic                                 tag_first,
  output logic                                 word_accept,
  output logic                                 flush,
  output logic                                 active_bank,
  output logic [191:0]                         word_data,
  output logic                                 word_write,
  output logic                                 word_first,
  output logic [3:0]                           win_valid,
  output logic [3:0]                           win_bank,
  output logic [3:0]                           win_capture,
  output logic [3:0]                           win_first,
  output logic [3:0][6*(WARMUP_STEPS+9)-1:0]   win_data
);

  localparam int WINDOW_BITS = 6 * (WARMUP_STEPS + 9);
  localparam int TAIL_BITS   = 6 * WARMUP_STEPS;
  localparam int STREAM_BITS = 6 * (WARMUP_STEPS + 33);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [191:0] in_data;
  logic         in_valid;

  always_ff @(posedge clk) begin
    in_data <= rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  assign word_accept = in_valid;

  // --------------------------------------------------------------------------
  // Held word and previous tail
  // --------------------------------------------------------------------------

  // Word n waits here until word n+1 or an idle flush releases its window.
  // The tail keeps the last samples of word n-1, or zeros at a stream start.
  logic [191:0]         hold_data;
  logic [TAIL_BITS-1:0] tail;
  logic                 hold_valid;
  logic                 hold_fresh;
  logic                 hold_bank;
  logic                 hold_capture;
  logic                 hold_first;
  logic [3:0]           idle_cycles;
  logic                 emit;
  logic                 hold_clk;

  assign emit = hold_valid & (in_valid | flush);

  rneq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= in_data;
    if (hold_valid && !flush) begin
      tail <= hold_data[191-:TAIL_BITS];
    end else begin
      tail <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid   <= 1'b0;
      hold_fresh   <= 1'b0;
      hold_bank    <= 1'b0;
      hold_capture <= 1'b0;
      hold_first   <= 1'b0;
      idle_cycles  <= 4'd0;
      flush        <= 1'b0;
      active_bank  <= 1'b0;
    end else begin
      hold_fresh <= in_valid;

      if (in_valid) begin
        hold_valid   <= 1'b1;
        hold_bank    <= active_bank;
        hold_capture <= tag_enable;
        hold_first   <= tag_enable & tag_first;
      end else if (flush) begin
        hold_valid <= 1'b0;
      end

      // Idle flush
      if (in_valid) begin
        idle_cycles <= 4'd0;
      end else if (hold_valid && !flush) begin
        idle_cycles <= idle_cycles + 4'd1;
      end

      // The flush is released one cycle after the count is reached, so that
      // it adds exactly IDLE cycles, as a word at the next edge would have.
      flush <= hold_valid && !in_valid && !flush && ({1'b0, idle_cycles} + 5'd1 >= {1'b0, idle_limit});

      // Bank tag for the next accepted word
      if (switch_request) begin
        active_bank <= switch_bank;
      end
    end
  end

  // Capture writer view of the held word
  assign word_data  = hold_data;
  assign word_write = hold_fresh & hold_capture;
  assign word_first = hold_first;

  // --------------------------------------------------------------------------
  // Windows
  // --------------------------------------------------------------------------

  // Element D+p of the stream is sample p of word n, for p = -D to 32.
  logic [5:0]             next_sample;
  logic [STREAM_BITS-1:0] stream;

  assign next_sample = flush ? 6'd0 : in_data[5:0];
  assign stream      = {next_sample, hold_data, tail};

  // One register stage beside each slice
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      win_data[k] <= stream[48*k+:WINDOW_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid   <= 4'd0;
      win_bank    <= 4'd0;
      win_capture <= 4'd0;
      win_first   <= 4'd0;
    end else begin
      win_valid   <= {4{emit}};
      win_bank    <= {4{hold_bank}};
      win_capture <= {4{emit & hold_capture}};
      win_first   <= {4{emit & hold_first}};
    end
  end

endmodule
