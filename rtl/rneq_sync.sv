// ============================================================================
// rneq_sync.sv: two-flop synchronizer
// ============================================================================

module rneq_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  // No reset, so that scan can use the kit's scan flops here
  always_ff @(posedge clk) begin
    first_stage <= d;
    q           <= first_stage;
  end

endmodule
