module reset_ctrl (
  input  logic        clk_ctrl,
  input  logic        rst_ctrl_n,

  // clock status
  input  logic [1:0]  present,
  input  logic        stable,
  input  logic        dp_locked,
  input  logic        mem_locked,

  // host control
  input  logic [5:0]  soft_reset,
  input  logic        align_enable,
  input  logic [23:0] pattern_on,
  input  logic [23:0] pattern_off,

  // capture gearing and the datapath pll
  output logic        eclk_stop,
  output logic        gear_reset,
  output logic        pll_dp_reset,

  // domain reset requests and their release status
  output logic [5:0]  request,
  input  logic [5:0]  released,
  output logic [5:0]  in_reset,

  // capture sequence
  output logic        align_run,
  input  logic        aligned,
  output logic        deliver,
  input  logic        fault,
  input  logic        trig_ready,
  output logic        spi_start,
  output logic [23:0] spi_frame,
  input  logic        spi_done,

  output logic        gate_closed,
  output logic        lost,
  output logic [2:0]  event_pulse,
  output logic        event_channel,
  output logic [3:0]  state_code
);

  // domains, in request order
  localparam int CAP = 0, DP = 1, TRIG = 2, MEM = 3, TX = 4, RX = 5;

  typedef enum logic [3:0] {
    HOLD, STOP, GEAR, UNGEAR, START, PLL, CAPTURE, PATTERN_ON, ALIGN, PATTERN_OFF,
    DELIVER, RUN, RECAPTURE
  } state_t;

  state_t state;
  logic hold_cap, hold_dp, hold_trig;
  logic recovering;
  logic [15:0] timer;
  logic spi_sent, spi_finished;

  assign state_code = state;

  // reset requests
  assign request[CAP]  = hold_cap  || soft_reset[CAP];
  assign request[DP]   = hold_dp   || soft_reset[DP];
  assign request[TRIG] = hold_trig || soft_reset[TRIG];
  assign request[MEM]  = !mem_locked || soft_reset[MEM];
  assign request[TX]   = soft_reset[TX];
  assign request[RX]   = soft_reset[RX];

  // A domain counts as in reset from its request until its own release has been seen here.
  assign in_reset = request | ~released;

  // A trig_ready left over from before a capture reset or fault stays high until the first
  // samples of the restarted stream reach the engines, so it counts only after it was low.
  logic ready_armed;

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n)                        ready_armed <= 1'b0;
    else if (fault || |in_reset[DP:CAP])    ready_armed <= 1'b0;
    else if (!trig_ready)                   ready_armed <= 1'b1;

  // loss watch starts once the gearing has restarted and the pll has had time to lock
  logic watching, clock_fault;

  assign watching    = state > PLL || (state == PLL && timer >= 16'd64);
  assign clock_fault = !(&present) || (state > PLL && !dp_locked);

  assign lost = state == HOLD || (watching && clock_fault);

  always_ff @(posedge clk_ctrl or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      state        <= HOLD;
      hold_cap     <= 1'b1;
      hold_dp      <= 1'b1;
      hold_trig    <= 1'b1;
      eclk_stop    <= 1'b0;
      gear_reset   <= 1'b0;
      pll_dp_reset <= 1'b1;
      align_run    <= 1'b0;
      deliver      <= 1'b0;
      gate_closed  <= 1'b1;
      recovering   <= 1'b0;
      timer        <= '0;
      spi_start    <= 1'b0;
      spi_frame    <= '0;
      spi_sent     <= 1'b0;
      spi_finished <= 1'b0;
      event_pulse  <= '0;
      event_channel <= 1'b0;
    end else begin
      timer       <= timer + 1'b1;
      spi_start   <= 1'b0;
      event_pulse <= '0;

      if (watching && clock_fault) begin
        // clock lost: everything on the adc clock goes back to reset at once
        state        <= HOLD;
        hold_cap     <= 1'b1;
        hold_dp      <= 1'b1;
        hold_trig    <= 1'b1;
        pll_dp_reset <= 1'b1;
        align_run    <= 1'b0;
        deliver      <= 1'b0;
        gate_closed  <= 1'b1;
        recovering   <= 1'b1;
        event_pulse[0] <= 1'b1;
        timer        <= '0;
        // The datapath pll runs from channel A, so its loss of lock names A, which can still
        // count as present for 32 cycles. The returned event names the channel of the last loss.
        event_channel <= present[0] && !present[1] && (dp_locked || state <= PLL);
      end else begin
        unique case (state)
          // wait long enough for the monitor to have seen the loss before trusting stable
          HOLD:
            if (stable && timer >= 16'd64) begin
              state     <= STOP;
              eclk_stop <= 1'b1;
              timer     <= '0;
            end

          // edge clock and divider restart, as the high-speed i/o note orders it
          STOP:
            if (timer == 16'd7) begin
              state      <= GEAR;
              gear_reset <= 1'b1;
              timer      <= '0;
            end
          GEAR:
            if (timer == 16'd7) begin
              state      <= UNGEAR;
              gear_reset <= 1'b0;
              timer      <= '0;
            end
          UNGEAR:
            if (timer == 16'd7) begin
              state     <= START;
              eclk_stop <= 1'b0;
              timer     <= '0;
            end
          START:
            if (timer == 16'd7) begin
              state        <= PLL;
              pll_dp_reset <= 1'b0;
              timer        <= '0;
            end

          PLL:
            if (!dp_locked) begin
              if (timer == '1) begin
                state        <= HOLD;
                pll_dp_reset <= 1'b1;
              end
            end else if (timer >= 16'd320) begin
              state    <= CAPTURE;
              hold_cap <= 1'b0;
              timer    <= '0;
            end

          CAPTURE:
            if (!in_reset[CAP]) begin
              state    <= align_enable ? PATTERN_ON : DELIVER;
              spi_sent <= 1'b0;
              timer    <= '0;
            end

          PATTERN_ON:
            if (!spi_sent) begin
              spi_start <= 1'b1;
              spi_frame <= pattern_on;
              spi_sent  <= 1'b1;
            end else if (spi_done) begin
              state     <= ALIGN;
              align_run <= 1'b1;
              timer     <= '0;
            end

          ALIGN:
            if (aligned || timer == '1) begin
              state     <= PATTERN_OFF;
              align_run <= 1'b0;
              spi_sent  <= 1'b0;
              event_pulse[2] <= !aligned;
            end

          PATTERN_OFF:
            if (!spi_sent) begin
              spi_start    <= 1'b1;
              spi_frame    <= pattern_off;
              spi_sent     <= 1'b1;
              spi_finished <= 1'b0;
            end else if (spi_done) begin
              spi_finished <= 1'b1;
              timer        <= '0;
            end else if (spi_finished && timer == 16'd64) begin
              // the adc needs a few cycles to leave the pattern before data is delivered
              state <= DELIVER;
            end

          DELIVER: begin
            deliver <= 1'b1;
            if (hold_dp) begin
              hold_dp <= 1'b0;
            end else if (!in_reset[DP] && hold_trig) begin
              hold_trig <= 1'b0;
            end else if (!in_reset[DP] && !in_reset[TRIG]) begin
              state          <= RUN;
              event_pulse[1] <= recovering;
              recovering     <= 1'b0;
            end
          end

          RUN: begin
            // A trigger reset alone leaves an open gate open. The core drives the output
            // inactive while in reset, and reopening after it came a cycle too late for an
            // event on the first samples of the trigger domain.
            if (fault || |in_reset[DP:CAP])
              gate_closed <= 1'b1;
            else if (ready_armed && trig_ready)
              gate_closed <= 1'b0;
            if (soft_reset[CAP]) begin
              state       <= RECAPTURE;
              deliver     <= 1'b0;
              gate_closed <= 1'b1;
            end
          end

          RECAPTURE:
            if (!soft_reset[CAP]) begin
              state <= CAPTURE;
              timer <= '0;
            end

          default: state <= HOLD;
        endcase
      end
    end

endmodule
