// x1 output DDR register of the I/O logic
// the parameter list follows the library primitive, and timed processes use blocking assignments
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D0,
  input  logic D1,
  input  logic SCLK,
  input  logic RST,
  output logic Q
);

  // D0 taken at a rising edge drives the high half of SCLK that follows, D1 the low half
  logic first = 1'b0, second = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first = 1'b0;
      second = 1'b0;
    end else begin
      first = D0;
      second = D1;
    end

  assign Q = SCLK ? first : second;

endmodule
