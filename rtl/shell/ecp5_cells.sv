// Library cells that the read_slang front end cannot see in cells_bb_ecp5.v. synth_ecp5
// replaces these empty declarations with its own library cells. Simulation takes the
// models in sim/ecp5 instead.
`ifdef SYNTHESIS

(* blackbox *)
module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);
endmodule

(* blackbox *)
module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic PD,
  output logic Q
);
endmodule

(* blackbox *)
module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);
endmodule

`endif
