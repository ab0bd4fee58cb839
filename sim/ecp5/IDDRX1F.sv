// behaviour from the ECP5 high-speed I/O interface technical note (x1 input gearing)
// the parameter list follows the library primitive
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off PROCASSINIT */
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  // Q0 is the bit taken on the rising edge of SCLK and Q1 the bit taken on the following
  // falling edge. Both appear together on the next rising edge.
  logic rise_bit = 1'b0;
  logic fall_bit = 1'b0;

  initial {Q0, Q1} = 2'b00;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0       <= 1'b0;
      Q1       <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0       <= rise_bit;
      Q1       <= fall_bit;
    end

endmodule
