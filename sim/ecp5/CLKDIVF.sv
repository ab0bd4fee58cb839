// behaviour from the ECP5 high-speed I/O interface technical note (clock divider and word alignment)
// the parameter list follows the library primitive, and timed processes use blocking assignments
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  // The divider leaves reset on a random one of the DIV input edges, and every rising edge
  // of ALIGNWD holds it for one input cycle, which slips the output by one input period.
  localparam real CLOCK_TO_OUT = 0.1;

  int unsigned count;
  int unsigned state;
  logic align_seen = 1'b0;
  logic slip = 1'b0;
  logic running = 1'b0;

  // Draws come from a generator of this instance alone, seeded by +seed and the instance path
  // after the top module. In Verilator $urandom(seed) reseeds the one generator that every model
  // and the testbench share, so the phases followed the order of the initial blocks, which
  // differs between the RTL and the netlist build.
  string path;

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  initial begin
    int unsigned seed;
    bit top_seen;
    path = $sformatf("%m");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    top_seen = 1'b0;
    for (int i = 0; i < path.len(); i++) begin
      byte c;
      c = path[i];
      if (c == "." && !top_seen) top_seen = 1'b1;
      else if (top_seen && ((c >= "a" && c <= "z") || (c >= "A" && c <= "Z") || (c >= "0" && c <= "9") || c == "_"))
        seed = seed * 31 + int'(c);
    end
    state = seed | 1;
    for (int i = 0; i < 8; i++) void'(draw(1));
    if (DIV != "2.0") $fatal(1, "%m: only DIV 2.0 is modelled");
    CDIVX = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 1'b0;
      CDIVX <= #(CLOCK_TO_OUT) 1'b0;
    end else begin
      if (!running) begin
        running = 1'b1;
        count = draw(2);
        $display("%0t clock model %s: divider starts at count %0d", $realtime, path, count);
      end
      if (ALIGNWD && !align_seen) slip = 1'b1;
      align_seen = ALIGNWD;
      if (slip) slip = 1'b0;
      else      count = (count + 1) % 2;
      CDIVX <= #(CLOCK_TO_OUT) (count == 0);
    end
  end

endmodule
