// ============================================================================
// rneq_slice_weights.sv: two weight banks and their registered copies
// ============================================================================

module rneq_slice_weights #(
  parameter int STEP_GROUPS   = 2,
  parameter int OUTPUT_GROUPS = 2
) (
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,
  input  logic                                       write,
  input  logic                                       write_bank,
  input  logic [4:0]                                 write_addr,
  input  logic [3:0]                                 write_data,
  input  logic                                       output_bank,
  output logic [STEP_GROUPS-1:0][1:0][2:0][4:0][5:0] step_booth,
  output logic [STEP_GROUPS-1:0][1:0][2:0][10:0]     step_offset,
  output logic [OUTPUT_GROUPS-1:0][2:0][5:0]         output_booth,
  output logic [OUTPUT_GROUPS-1:0][9:0]              output_offset
);

  // --------------------------------------------------------------------------
  // Booth coding
  // --------------------------------------------------------------------------

  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic two;
    logic one;
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2] & ~(bits[1] & bits[0]);
    return {negative, two, one};
  endfunction

  function automatic logic [5:0] booth_pair(input logic [3:0] weight);
    return {booth_digit(weight[3:1]), booth_digit({weight[1:0], 1'b0})};
  endfunction

  // The offset of a hidden unit is 16*b plus the +1 of each negated row,
  // minus 64 and 256 for the inverted sign bits of the sample rows and 32
  // (shifted like its row) for each negated state row, all modulo 2048.
  function automatic logic [10:0] hidden_offset(input logic [3:0] bias, input logic [4:0][5:0] digits);
    logic [10:0] total;
    total = {{3{bias[3]}}, bias, 4'b0000} - 11'd640;
    for (int m = 0; m < 2; m++) begin
      total = total + {8'b00000000, digits[m][5], 1'b0, digits[m][2]};
    end
    for (int m = 2; m < 5; m++) begin
      total = total - ({11{digits[m][2]}} & 11'd31) - ({11{digits[m][5]}} & 11'd124);
    end
    return total;
  endfunction

  function automatic logic [9:0] layer_offset(input logic [3:0] bias, input logic [2:0][5:0] digits);
    logic [9:0] total;
    total = {{2{bias[3]}}, bias, 4'b0000};
    for (int i = 0; i < 3; i++) begin
      total = total - ({10{digits[i][2]}} & 10'd31) - ({10{digits[i][5]}} & 10'd124);
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // The gate stays open for one cycle after every write and after reset,
  // because the copies load one cycle after the banks.
  logic refresh;
  logic bank_clk;

  always_ff @(posedge clk) begin
    refresh <= write | ~rst_n;
  end

  rneq_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (write | refresh | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  logic [1:0][21:0][3:0] weight;

  always_ff @(posedge bank_clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 22; k++) begin
        if (!rst_n) begin
          weight[b][k] <= 4'd0;
        end else if (write && write_bank == b[0] && write_addr == k[4:0]) begin
          weight[b][k] <= write_data;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Coded weights of both banks
  // --------------------------------------------------------------------------

  logic [1:0][2:0][4:0][5:0] hidden_booth;
  logic [1:0][2:0][10:0]     hidden_sum;
  logic [1:0][2:0][5:0]      layer_booth;
  logic [1:0][9:0]           layer_sum;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar u = 0; u < 3; u++) begin : g_unit
      for (genvar m = 0; m < 5; m++) begin : g_weight
        assign hidden_booth[b][u][m] = booth_pair(weight[b][6*u+m]);
      end
      assign hidden_sum[b][u] = hidden_offset(weight[b][6*u+5], hidden_booth[b][u]);
    end
    for (genvar i = 0; i < 3; i++) begin : g_output
      assign layer_booth[b][i] = booth_pair(weight[b][18+i]);
    end
    assign layer_sum[b] = layer_offset(weight[b][21], layer_booth[b]);
  end

  // --------------------------------------------------------------------------
  // Copies beside the steps and the output layers
  // --------------------------------------------------------------------------

  always_ff @(posedge bank_clk) begin
    for (int g = 0; g < STEP_GROUPS; g++) begin
      step_booth[g]  <= hidden_booth;
      step_offset[g] <= hidden_sum;
    end
  end

  // All output layers work on the same window. Its bank is chosen here, one
  // cycle ahead, and the layers get a single set.
  always_ff @(posedge clk) begin
    for (int g = 0; g < OUTPUT_GROUPS; g++) begin
      output_booth[g]  <= layer_booth[output_bank];
      output_offset[g] <= layer_sum[output_bank];
    end
  end

endmodule
