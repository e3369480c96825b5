// ============================================================================
// rneq_output.sv: output layer of one output step
// ============================================================================

module rneq_output (
  input  logic            clk,
  input  logic [2:0][3:0] state,
  input  logic [2:0][5:0] booth,
  input  logic [9:0]      offset,
  output logic [9:0]      soft_value
);

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Booth digits and offset are coded as in the recursion step. The offset
  // holds 16*bo and the correction of every negated row.

  function automatic logic [4:0] state_row(input logic [3:0] value, input logic [2:0] digit);
    logic [4:0] chosen;
    chosen = ({5{digit[0]}} & {1'b0, value}) | ({5{digit[1]}} & {value, 1'b0});
    return chosen ^ {5{digit[2]}};
  endfunction

  function automatic logic [9:0] save_sum(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [9:0] save_carry(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [9:0] row [7];

  for (genvar i = 0; i < 3; i++) begin : g_row
    assign row[2*i]   = {5'b00000, state_row(state[i], booth[i][2:0])};
    assign row[2*i+1] = {3'b000, state_row(state[i], booth[i][5:3]), 2'b00};
  end

  assign row[6] = offset;

  // --------------------------------------------------------------------------
  // Carry-save sum and final add
  // --------------------------------------------------------------------------

  logic [9:0] sum_1a;
  logic [9:0] carry_1a;
  logic [9:0] sum_1b;
  logic [9:0] carry_1b;
  logic [9:0] sum_2;
  logic [9:0] carry_2;
  logic [9:0] sum_3;
  logic [9:0] carry_3;
  logic [9:0] sum_4;
  logic [9:0] carry_4;

  assign sum_1a   = save_sum(row[0], row[1], row[2]);
  assign carry_1a = save_carry(row[0], row[1], row[2]);
  assign sum_1b   = save_sum(row[3], row[4], row[5]);
  assign carry_1b = save_carry(row[3], row[4], row[5]);

  assign sum_2    = save_sum(sum_1a, carry_1a, sum_1b);
  assign carry_2  = save_carry(sum_1a, carry_1a, sum_1b);

  assign sum_3    = save_sum(sum_2, carry_2, carry_1b);
  assign carry_3  = save_carry(sum_2, carry_2, carry_1b);

  assign sum_4    = save_sum(sum_3, carry_3, row[6]);
  assign carry_4  = save_carry(sum_3, carry_3, row[6]);

  always_ff @(posedge clk) begin
    soft_value <= sum_4 + carry_4;
  end

endmodule
