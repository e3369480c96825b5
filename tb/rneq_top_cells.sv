// ============================================================================
// rneq_top_cells.sv: kit cell and macro stubs for net checks
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);
endmodule

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);
endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
endmodule

module AND2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);
endmodule

module TIEHIx1_ASAP7_75t_R (
  output logic H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);
  assign L = 1'b0;
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
endmodule
