// behaviour from the ECP5 high-speed I/O interface technical note (x1 output gearing)
// the parameter list follows the library primitive
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  // D0 and D1 are taken on the rising edge. D0 drives the pin for the high half of SCLK
  // and D1 for the low half that follows.
  logic fall_bit = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q        <= 1'b0;
      fall_bit <= 1'b0;
    end else begin
      Q        <= D0;
      fall_bit <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) Q <= 1'b0;
    else     Q <= fall_bit;

endmodule
