// ============================================================================
// rneq_slice_capture.sv: state alignment and capture memory port
// ============================================================================

module rneq_slice_capture (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0][2:0][3:0] state,
  input  logic [7:0][2:0]      clamp,
  input  logic [14:0]          capture_tag,
  input  logic                 window_valid,
  input  logic                 window_first,
  output logic [7:0][2:0][3:0] aligned_state,
  input  logic                 read,
  input  logic                 read_select,
  input  logic [7:0]           read_addr,
  output logic [63:0]          read_data,
  output logic [1:0]           ram_ce,
  output logic                 ram_we,
  output logic [7:0]           ram_addr,
  output logic [1:0][63:0]     ram_wdata,
  input  logic [1:0][63:0]     ram_rdata
);

  // --------------------------------------------------------------------------
  // Alignment of the eight output steps
  // --------------------------------------------------------------------------

  // Output step j finishes 14 - 2j cycles before step 7. The state lines feed
  // the output layers every cycle. The clamp lines feed only the memory and
  // are clocked only while a tagged window is between the first output step
  // and the write (capture_tag[0] to capture_tag[13]).
  logic clamp_clk;

  rneq_clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (|capture_tag[13:0]),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  logic [7:0][2:0] aligned_clamp;

  for (genvar j = 0; j < 7; j++) begin : g_align
    localparam int DEPTH = 14 - 2 * j;

    logic [2:0][3:0] state_line [1:DEPTH];
    logic [2:0]      clamp_line [1:DEPTH];

    always_ff @(posedge clk) begin
      state_line[1] <= state[j];
      for (int k = 2; k <= DEPTH; k++) begin
        state_line[k] <= state_line[k-1];
      end
    end

    always_ff @(posedge clamp_clk) begin
      clamp_line[1] <= clamp[j];
      for (int k = 2; k <= DEPTH; k++) begin
        clamp_line[k] <= clamp_line[k-1];
      end
    end

    assign aligned_state[j] = state_line[DEPTH];
    assign aligned_clamp[j] = clamp_line[DEPTH];
  end

  assign aligned_state[7] = state[7];
  assign aligned_clamp[7] = clamp[7];

  // --------------------------------------------------------------------------
  // Memory words
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < 8; j++) begin : g_word
    assign ram_wdata[0][8*j+:8]    = {aligned_state[j][1], aligned_state[j][0]};
    assign ram_wdata[1][4*j+:4]    = aligned_state[j][2];
    assign ram_wdata[1][32+3*j+:3] = aligned_clamp[j];
  end

  assign ram_wdata[1][63:56] = 8'h00;

  // --------------------------------------------------------------------------
  // Write address
  // --------------------------------------------------------------------------

  logic       write;
  logic [7:0] write_addr;
  logic [7:0] next_addr;

  assign write      = window_valid & capture_tag[14];
  assign write_addr = window_first ? 8'd0 : next_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_addr <= 8'd0;
    end else if (write) begin
      next_addr <= write_addr + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  logic       read_q;
  logic       read_done;
  logic       select_q;
  logic       select_done;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_q    <= read;
      read_done <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    select_q    <= read_select;
    select_done <= select_q;
    read_addr_q <= read_addr;
  end

  // A capture write takes the port when both meet. Reads are only issued
  // while no snapshot is running.
  assign ram_ce[0] = write | (read_q & ~select_q);
  assign ram_ce[1] = write | (read_q & select_q);
  assign ram_we    = write;
  assign ram_addr  = write ? write_addr : read_addr_q;

  logic data_clk;

  rneq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= ram_rdata[select_done];
  end

endmodule
