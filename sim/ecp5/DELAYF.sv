// behaviour from the ECP5 high-speed I/O interface technical note (input delay)
// the parameter list follows the library primitive, and timed processes use blocking assignments
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module DELAYF #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  // tap size and intrinsic delay are nominal figures of this model
  localparam real TAP      = 0.025;
  localparam real INTRINSIC = 0.1;
  localparam int  LAST_TAP = 127;

  int tap = DEL_VALUE;

  always @(negedge LOADN) tap = DEL_VALUE;

  always @(posedge MOVE)
    if (LOADN) begin
      if (!DIRECTION && tap < LAST_TAP) tap = tap + 1;
      if (DIRECTION && tap > 0)         tap = tap - 1;
    end

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == LAST_TAP);

  // Transport delay, so a change is never lost while an earlier one is in flight. The queue is
  // watched through an event, since a wait on its size is evaluated on every simulation step.
  realtime arrival [$];
  logic    level [$];
  event    changed;

  initial Z = 1'b0;

  always @(A) begin
    arrival.push_back($realtime + INTRINSIC + tap * TAP);
    level.push_back(A);
    -> changed;
  end

  initial forever begin
    if (arrival.size() == 0) @(changed);
    if (arrival[0] > $realtime) #(arrival[0] - $realtime);
    Z = level.pop_front();
    void'(arrival.pop_front());
  end

endmodule
