// input register of the I/O logic, with clock enable and asynchronous clear
// the parameter list follows the library primitive, and timed processes use blocking assignments
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SP,
  input  logic SCLK,
  input  logic CD,
  output logic Q
);

  // The register sees its pin 4.5 ns late. Simulation has no output or board delays, and
  // this stands for the round trip that they add in hardware (clock-to-output of the
  // forwarded clock and two board traces), so a word is caught on the same edge as there.
  localparam realtime ROUND_TRIP = 4.5ns;

  // The delay goes through a queue, because Verilator drops an intra-assignment delayed change
  // that comes while an earlier one is still in flight. The queue is watched through an event,
  // since a wait on its size is evaluated on every simulation step.
  logic    late;
  realtime arrival [$];
  logic    level [$];
  event    changed;

  initial Q = 1'b0;

  always @(D) begin
    arrival.push_back($realtime + ROUND_TRIP);
    level.push_back(D);
    -> changed;
  end

  initial forever begin
    if (arrival.size() == 0) @(changed);
    if (arrival[0] > $realtime) #(arrival[0] - $realtime);
    late = level.pop_front();
    void'(arrival.pop_front());
  end

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= late;

endmodule
