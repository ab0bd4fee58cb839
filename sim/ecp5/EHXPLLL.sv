// behaviour from the ECP5 sysCLOCK PLL/DLL design and usage guide
// the parameter list follows the library primitive, and timed processes use blocking assignments
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE   = 0,
  parameter int    PLL_LOCK_DELAY  = 200,
  parameter string STDBY_ENABLE    = "DISABLED",
  parameter string REFIN_RESET     = "DISABLED",
  parameter string SYNC_ENABLE     = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE   = "DISABLED",
  parameter string PLLRST_ENA      = "DISABLED",
  parameter string INTFB_WAKE      = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // The model rebuilds its outputs from every reference period, so they follow a drifting
  // input. CLKOP is the feedback output and its rising edges fall on reference edges. The
  // other dividers start at a random whole number of CLKOP periods when the loop locks, as
  // the hardware dividers do after every lock. The outputs stop while the PLL is in reset
  // or the reference is missing. The static phase of CLKOS to CLKOS3 against CLKOP is
  // modelled, in VCO periods (CPHASE) and eighths of one (FPHASE). Dynamic phase steps and
  // trim settings are not.
  localparam int  VCO_PER_REF  = CLKFB_DIV * CLKOP_DIV;
  localparam real STATIC_PHASE = 0.05;
  localparam int  LOCK_PERIODS = 40;

  int unsigned state;
  int unsigned start [4];
  int unsigned divide [4];
  bit enabled [4];
  int unsigned coarse [4];
  real         fine [4];
  int unsigned vco_count;
  int unsigned ref_count;
  int unsigned locked_periods;
  int unsigned lock_target;
  realtime last_ref;
  realtime ref_period;
  logic [3:0] out;
  logic running;

  assign CLKOP    = out[0];
  assign CLKOS    = out[1];
  assign CLKOS2   = out[2];
  assign CLKOS3   = out[3];
  assign REFCLK   = CLKI;
  assign INTLOCK  = LOCK;
  assign CLKINTFB = CLKOP;

  // lock time and divider starts from a generator of this instance alone, seeded as in CLKDIVF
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
    if (FEEDBK_PATH != "CLKOP" && FEEDBK_PATH != "INT_OP")
      $fatal(1, "%m: feedback path %s is not modelled", FEEDBK_PATH);
    divide  = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
    enabled = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};
    set_phase(1, CLKOS_CPHASE, CLKOS_FPHASE);
    set_phase(2, CLKOS2_CPHASE, CLKOS2_FPHASE);
    set_phase(3, CLKOS3_CPHASE, CLKOS3_FPHASE);
    coarse[0] = 0;
    fine[0] = 0.0;
    out = '0;
    LOCK = 1'b0;
    running = 1'b0;
    ref_count = 0;
    last_ref = 0;
    ref_period = 0;
  end

  // phase against CLKOP, split into whole VCO periods and the eighths left over
  function automatic void set_phase(input int k, input int cphase, input int fphase);
    int eighths;
    eighths = enabled[k] ? 8 * (cphase - CLKOP_CPHASE) + fphase - CLKOP_FPHASE : 0;
    if (eighths < 0) $fatal(1, "%m: output %0d leads CLKOP, which is not modelled", k);
    coarse[k] = eighths / 8;
    fine[k] = real'(eighths % 8) / 8.0;
  endfunction

  // reference edges
  // A reset forgets the last reference edge. Otherwise the first edge after the release
  // measured the whole reset as one period, and its slow generator added stray VCO counts
  // for that long, which moved the outputs by a whole CLKOP cycle after the lock.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 1'b0;
      LOCK = 1'b0;
      ref_period = 0;
      ref_count = 0;
      last_ref = 0;
    end else begin
      ref_count = (ref_count + 1) % CLKI_DIV;
      if (ref_count == 0) begin
        if (last_ref > 0) ref_period = $realtime - last_ref;
        last_ref = $realtime;
        if (ref_period > 0 && !running) begin
          running = 1'b1;
          locked_periods = 0;
          lock_target = LOCK_PERIODS + draw(LOCK_PERIODS + 1);
          vco_count = 0;
          start[0] = 0;
          for (int k = 1; k < 4; k++)
            start[k] = (divide[k] % CLKOP_DIV == 0)
                     ? CLKOP_DIV * draw(divide[k] / CLKOP_DIV)
                     : draw(divide[k]);
          $display("%0t clock model %s: lock after %0d periods, starts %0d %0d %0d, reference period %.3f ns",
                   $realtime, path, lock_target, start[1], start[2], start[3], ref_period);
        end
        if (running) begin
          if (locked_periods < lock_target) locked_periods++;
          else LOCK = 1'b1;
          fork generate_period(ref_period); join_none
        end
      end
    end
  end

  // a missing reference drops lock and stops the outputs
  always begin
    #(1.0);
    if (running && ref_period > 0 && $realtime - last_ref > 3 * ref_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      ref_period = 0;
      last_ref = 0;
    end
  end

  task automatic generate_period(input realtime period);
    realtime tick = period / VCO_PER_REF;
    #(STATIC_PHASE);
    for (int n = 0; n < VCO_PER_REF; n++) begin
      logic [3:0] next;
      if (!running) begin
        out = '0;
        return;
      end
      for (int k = 0; k < 4; k++) begin
        int unsigned phase = (vco_count + start[k] + divide[k] * coarse[k] - coarse[k]) % divide[k];
        next[k] = enabled[k] && phase < (divide[k] + 1) / 2;
        if (fine[k] == 0.0) out[k] = next[k];
        else fork shift_fine(2'(k), next[k], fine[k] * tick); join_none
      end
      vco_count++;
      /* verilator lint_off ZERODLY */
      if (n < VCO_PER_REF - 1) #(tick);
      /* verilator lint_on ZERODLY */
    end
  endtask

  // A fine phase is shorter than a VCO period, so each change lands before the next one.
  task automatic shift_fine(input bit [1:0] k, input logic level, input realtime delay);
    #(delay);
    if (running) out[k] = level;
    else out[k] = 1'b0;
  endtask

  wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                  STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};

endmodule
