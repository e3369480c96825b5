// ============================================================================
// rneq_revision.sv: metal-programmable revision, one tie-cell pair a bit
// ============================================================================

module rneq_revision #(
  parameter logic [3:0] REVISION = 4'd5
) (
  output logic [3:0] revision
);

  // Each bit has a tie-high and a tie-low cell side by side, and its net
  // reaches the one that REVISION names. A metal fix moves that one short
  // connection to the other cell of the pair, so that the bit flips with
  // the base layers unchanged. The cells are kept, the unused one too, and
  // synthesis does not fold their outputs into the logic that reads them.
  logic [3:0] high;
  logic [3:0] low;

  for (genvar k = 0; k < 4; k++) begin : g_bit
    (* keep *) TIEHIx1_ASAP7_75t_R u_high (
      .H (high[k])
    );
    (* keep *) TIELOx1_ASAP7_75t_R u_low (
      .L (low[k])
    );
    assign revision[k] = REVISION[k] ? high[k] : low[k];
  end

endmodule
