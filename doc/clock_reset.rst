Clocks and resets
=================

The design has nine clocks in seven groups. The two ADC channels each bring their own
250 MHz data clock (DCO), which drives that channel's edge clock and, divided by two, its
word clock. A PLL on channel A's word clock makes the datapath and trigger clocks, so the
whole signal path is locked to the ADC. A second PLL on the 25 MHz oscillator makes the
transmit and control clocks, and a third the memory clock. The control clock never stops
while the board is powered, and the reset controller and clock monitor run on it.

Clocks
------

============  ==========  ================================  ===========================================
Clock         Frequency   Source                            Drives
============  ==========  ================================  ===========================================
``eclk``      250 MHz     DCO pin, ECLKSYNCB (per channel)  IDDRX2F of that channel
``wclk_a/b``  125 MHz     CLKDIVF, divide by 2              word assembly, eye monitor, fifo write
``clk_dp``    125 MHz     datapath PLL, CLKOP               fifo read, timestamp, core datapath
``clk_trig``  62.5 MHz    datapath PLL, CLKOS               core trigger path, trigger output register
``clk_tx``    125 MHz     system PLL, CLKOP                 RGMII transmit, MAC transmit, DATA frames
``clk_ctrl``  62.5 MHz    system PLL, CLKOS                 register bus, reset controller, monitor
``clk_rx``    125 MHz     PHY RXC pin                       RGMII receive, MAC receive
``clk_mem``   133.33 MHz  memory PLL, CLKOP                 SDRAM controller, DMA, history read
``jtck``      25 MHz max  JTAG probe, JTAGG                 scan side of the JTAG register master
============  ==========  ================================  ===========================================

Every clock net has a FREQUENCY constraint in ``constraints/rtsa.lpf``. The edge clocks
run only in the I/O logic and on the dedicated edge clock tree. ``jtck`` runs only while
a probe scans, at a rate that the probe chooses, and is constrained at 25 MHz, an assumed
probe limit.

PLL settings
------------

The settings were found with ``ecppll`` and are inside the VCO range of 400 to 800 MHz
that the ECP5 sysCLOCK PLL/DLL design and usage guide gives.

==========  ======  ========  =========  ===========  ==========  ==========  =======
PLL         Input   CLKI_DIV  CLKFB_DIV  CLKOP_DIV    CLKOS_DIV   PFD         VCO
==========  ======  ========  =========  ===========  ==========  ==========  =======
datapath    wclk_a  1         1          5 (125 MHz)  10 (62.5)   125 MHz     625 MHz
system      25 MHz  1         5          5 (125 MHz)  10 (62.5)   25 MHz      625 MHz
memory      25 MHz  3         16         5 (133.33)   unused      8.33 MHz    667 MHz
==========  ======  ========  =========  ===========  ==========  ==========  =======

Every PLL uses ``FEEDBK_PATH = "CLKOP"`` with CLKFB connected to the CLKOP net, so the
feedback passes through the global network. The datapath PLL therefore aligns
``clk_dp`` at its flip-flops with ``wclk_a`` at the PLL input. The datapath PLL is held in
reset by the clock monitor while an ADC clock is missing.

ADC capture
-----------

Each channel's DCO enters on a PCLKT pin of its bank and feeds ECLKSYNCB, whose output is
the edge clock. CLKDIVF divides it by two into the word clock. Every data lane passes a
DELAYF, whose tap is set from the register bus, and an IDDRX2F, which gives four bits per
word clock cycle. A word holds two complete samples, as the pin and bank plan's lane format
describes. After any restart of the dividers, the control domain runs the sequence of the
ECP5 high-speed I/O interface technical note: ECLKSYNCB stopped, CLKDIVF and IDDRX2F
reset, reset released, edge clock restarted, eight control cycles apart.

Each channel then writes one word per word clock cycle into its own capture fifo, a
16-word Gray-pointer fifo into ``clk_dp`` (``cdc_fifo``). Latency from the pins to the
core must be identical after every reset, although the dividers start at a random phase.
This is achieved in three steps.

#. ``clk_dp`` is phase-locked to ``wclk_a`` by the datapath PLL, so channel A's words
   arrive at a fixed point in the ``clk_dp`` cycle.
#. Channel A's read side starts on the cycle on which its synchronized write count first
   reaches 8, and then reads every cycle. The write pointer is launched on the falling edge
   of ``wclk_a``, so the first synchronizer stage samples it half a cycle after it moves,
   far from both of its edges. The start is thus the same number of cycles after the
   first write every time, and latency is decided by the pointer, never by a reset
   release.
#. Channel B starts one cycle after A and is moved onto A's samples by the ADC's ramp
   test pattern, which both channels carry in step. In ``clk_dp`` the aligner compares the
   first sample of both words. An odd difference is a word-phase error, corrected by one
   ALIGNWD pulse on channel B's CLKDIVF (B gains one sample). An even difference is a
   word offset. A negative one is corrected by slipping, a positive one by holding B's
   read for one cycle (B loses one word). Alignment ends after eight agreeing comparisons.
   Channel B's own synchronizer never decides anything, so its board skew and divider
   phase do not matter.

The shell switches the ADC into its ramp and back through the serial port, using the
frames held in PATTERN_ON and PATTERN_OFF. Automatic alignment is enabled by CONTROL
bit 8. Without it, channel B keeps whatever word phase its divider started with.

The datapath receives words only after alignment and after the ADC has left the ramp
(64 control cycles after the PATTERN_OFF frame). The first word after every start carries
``adc_resync``. ``adc_ts`` counts samples, two per ``clk_dp`` cycle, from the release of
the datapath reset, and is the timestamp of ``adc_a[0]`` and ``adc_b[0]``. A fifo that
runs empty or full raises a capture fault, and delivery stops with the first word that
was not valid.

I/O timing budget
~~~~~~~~~~~~~~~~~

Each lane carries one bit per DCO edge, 14 bits of a 250 MS/s sample over seven lanes,
so it runs at 500 Mb/s and a bit lasts 2.0 ns. The ADC places the DCO edge in the middle
of the bit at the pins. The figures below are the ones the budget uses. Those marked as
assumed must be replaced by the converter's data sheet, the board's trace lengths and the
ECP5 data sheet for the -8 grade.

==============================================  ==============  ==========================
Figure                                          Value           Source
==============================================  ==============  ==========================
Edge clock limit of ECLKSYNCB and IDDRX2F       400 MHz         technical note
IDDRX2F setup and hold at the pins, centred     0.32, 0.32 ns   technical note
input
ADC DCO-to-data skew, per lane                  ±0.20 ns        assumed, converter
Rising-edge and falling-edge skew of one lane,  0.10 ns         assumed, converter
difference
ADC data transition spread (jitter and ISI)     0.10 ns         assumed, converter
Board mismatch, lane to DCO                     ±0.05 ns        assumed, board
DCO path through ECLKSYNCB and the edge clock   0.5 to 2.0 ns   assumed, ECP5
tree, less the data path at tap 0
DELAYF taps                                     0 to 127        DELAY_TAP bits 6:0
DELAYF step                                     25 ps           assumed, ECP5
Drift of the lane-to-DCO timing after deskew    ±0.10 ns        assumed, all three
==============================================  ==============  ==========================

The two ECP5 figures are the values of the centred X2 receive example in the ECP5 and
ECP5-5G High-Speed I/O Interface technical note (generic DDR timing constraints), given
there for a 400 MHz edge clock and to be checked against the data sheet's external
switching characteristics. The converter figures are placeholders typical of dual
250 MS/s converters with DDR LVDS outputs, and the board figure stands for lanes matched
to about 7 mm of the DCO trace. nextpnr gives clock nets no delay, so the clock path
figure is an estimate. No public figure was found for the DELAYF step, and 25 ps is the
value of the simulation model. The drift covers temperature and supply changes of the
converter outputs and of the delay line after the taps have been set.

The edge clock runs at 250 MHz, inside the 400 MHz limit, and CLKDIVF gives 125 MHz from
it.

**Tap range.** The technical note's window assumes a data delay that balances the DCO
path, as the note asks of a centred interface. Every DELAYF here runs in user mode from tap 0, so at
tap 0 the sampling point lies 0.5 to 2.0 ns after the bit centre, and 0.25 ns more either
way with the converter and board skew. That is up to 2.25 ns, more than half a bit, so
the capture is not expected to work before deskew. A tap delay moves the sampling point
earlier in the data by its own amount. Centring a lane needs 0.25 to 2.25 ns, and the
line offers 127 taps (3.175 ns), which still cover the largest need with a step of
17.7 ps or more. The clean delays of a lane span 1.16 ns (the bit less the setup and
hold, the transition spread and the edge skew of the table below), so a need of 0.58
to 2.25 ns is centred at taps 23 to 90. Below 0.58 ns the run of clean taps is cut off
at tap 0, and the lane is set to the middle of the part that remains. A need of
0.25 ns, for example, gives the run 0 to 33 and tap 16 (0.40 ns), which leaves 0.305 ns
on the worse side instead of the 0.455 ns derived below.

**Eye after deskew.** The tap takes up the static parts of each lane's timing: the
converter skew, the board mismatch, the clock path and the delay line's own delay. The
note's window is taken to cover process, voltage and temperature for the fixed delay it
assumes, and it is used unchanged. One tap serves both bits of a lane, so it is centred
between their two eyes and each loses half of their difference on one side.

===================================================  ========
Item                                                 ns
===================================================  ========
Bit                                                  2.00
IDDRX2F setup and hold                               −0.64
ADC transition spread                                −0.10
Rising-edge and falling-edge skew difference         −0.10
Centring error, one tap each side                    −0.05
Drift after deskew, both sides                       −0.20
Eye left                                             0.91
===================================================  ========

A lane centred by its tap keeps 0.455 ns on either side. The largest single entry after
the ECP5 window is the drift, and a deskew repeated at a new temperature recovers it.

**Slipped eyes.** The 127 taps span more than one bit but less than two, so a tap can
shift a lane by one bit but never by a whole sample. A lane sampled one bit late, for
example, delivers bit 2i of one sample as bit 2i+1 and bit 2i+1 of the next sample as
bit 2i. On lane 6 (bits 13 and 12) the eye monitor sees no mismatch while both bits are
equal, which lasts about 4,096 ramp samples, and it mismatches only near the four
changes of those bits in each ramp period. A tap counts as clean only with EYE_COUNT at
zero after at least one full ramp period of 16,384 samples (65.5 µs).

The testbench skews every lane by up to ±0.15 ns about the DCO centre, and its models give
ECLKSYNCB no delay and DELAYF 0.1 ns, so it does not exercise the tap range derived
here.

**Serial port.** ``adc_spi`` drives SCLK, CS and SDIO from fabric flip-flops on
``clk_ctrl``, eight cycles per bit. SCLK is high for 48 ns and low for 80 ns. On a write,
SDIO changes 64 ns before the rising SCLK edge and 64 ns after it. On a read, the ADC
changes SDIO after the falling edge, and the shell samples it 80 ns after the
``clk_ctrl`` edge that lowers SCLK. The ADC's output delay, both pad delays and the
board must stay inside those 80 ns. No converter has been chosen, so this is not checked
against a data sheet. The shell releases SDIO on the same edge that lowers SCLK at the end of the instruction,
so its output can overlap the ADC's first driven bit by the difference between its own
output disable time and the ADC's clock-to-output time, a few nanoseconds.
A waiting frame lowers CS in the second ``clk_ctrl`` cycle after the previous frame has
raised it, so CS can be high for only 16 ns between two frames.

Trigger clock phase
-------------------

``clk_trig`` rises with every second ``clk_dp`` edge, and which one is decided at every
lock. A toggle flip-flop on ``clk_trig`` is sampled by ``clk_dp``, and ``trig_phase`` is 1
in every ``clk_dp`` cycle that starts with a rising edge of ``clk_trig``. The measurement
runs continuously, so it is valid after every lock. The datapath leaves reset at least
320 control cycles after the PLL reports lock. The core starts its first frame only on a
cycle with ``trig_phase`` = 1 and launches all fixed-latency transfers towards
``clk_trig`` on such cycles, so the capturing ``clk_trig`` edge is always 16 ns after the
launch.

The toggle is captured on the falling edge of ``clk_dp`` (``toggle_fall``), half a period
after its launch, and then by a pair of rising-edge flip-flops (``toggle_seen``), so the
rising edge that coincides with the launch never decides between old and new value. A
rising-edge capture would hold only by the routing less the skew between the two clock
networks, which the crossing check's assumed skew does not leave (0.37 ns against 0.50 ns
on the shell routed with the stand-in core, "Shell comparison in the release rule and the R13 windows" run record). Each input then
takes ``trig_phase`` from a register of its own, placed with that input's capture logic,
and ``adc_valid`` and ``adc_resync`` are registered in the same way. A second capture
pair on the far side of the die would add a second phase crossing with its own routed
delay and hold margin, and the two inputs could then disagree on the phase after a lock.

Timing windows for the post-route check
---------------------------------------

Two crossings rely on a known phase between related clocks rather than on a
synchronizer outcome. nextpnr does not time them, so the post-route check must confirm
these windows from the routed delays. In both, *s* is the clock arrival of the launching
flip-flop minus that of the capturing flip-flop, and *p* is clock-to-output plus routing.
For the capture fifo *s* also includes the PLL's static phase error between CLKI and the
fed-back CLKOP, which nextpnr does not model. Its figure belongs to the device data sheet.

=========================================  ======================  ========================
Crossing                                   Launch to capture       Required window
=========================================  ======================  ========================
``wclk_a`` falling edge to ``clk_dp``      4 ns nominal            0.5 ns <= 4 + s + p
(channel A write pointer, all 5 bits)                              and 4 + s + p <= 7.5 ns
``clk_trig`` to ``clk_dp`` falling edge    4 ns nominal            0.5 ns <= 4 + s + p
(phase toggle)                                                     and 4 + s + p <= 7.5 ns
=========================================  ======================  ========================

The limits keep the arrival at least 0.5 ns clear of both capturing edges, which covers
the setup and hold times of a fabric flip-flop.

The crossing check holds every release run to both windows, with *p* taken from the
earliest and latest routed arrival and *s* from an assumed skew between the clock
networks, which includes the PLL's static phase error for the capture fifo. The rows,
the skew figures and the minimum cell delays are those of "Floorplan", Post-route
crossing bounds. A run that leaves a window fails the crossing check and with it the
release rule.

Resets
------

The reset controller in the control domain owns one reset request per domain. A request
asserts the domain's reset asynchronously, and ``reset_sync`` releases it on the second
edge of the domain's own clock. Each domain reports its release from a flip-flop of its
own, synchronized back into the control domain, so the controller knows when a domain is
really out of reset. A domain counts as in reset from its request until that report
arrives. In the datapath domain the spectrum, the band selector and the inverse transform
each take the reset through one more flip-flop of their own (``reset_stage``) and leave it
a clk_dp cycle after the framer, because Yosys maps an active-low reset through an
inverter LUT whose single net could not reach their flip-flops in the far corners of the
die within a clk_dp period. No frame reaches them that soon after a release. The
control domain itself is reset by ``rst_in_n`` or while the system PLL is unlocked, and a
control reset resets every domain.

=========  =====================================  =====================================================
Domain     Clocks and reset signals               Reset alone
=========  =====================================  =====================================================
capture    ``wclk_a``, ``wclk_b``, ``clk_dp``     Capture fifos, eye counters and the aligner restart.
           (``rst_cap_a_n``, ``rst_cap_b_n``,     The dividers are not restarted, because the datapath
           ``rst_cap_dp_n``)                      PLL runs from ``wclk_a``. Channel B is realigned
                                                  and the core receives ``adc_resync``. Latency is
                                                  unchanged.
datapath   ``clk_dp`` (``rst_dp_n``)              Core datapath and timestamp restart. Capture keeps
                                                  running, and delivery resumes with ``adc_resync``.
trigger    ``clk_trig`` (``rst_trig_n``)          Core trigger path restarts. The trigger output is
                                                  gated during the reset.
memory     ``clk_mem`` (``rst_mem_n``)            SDRAM controller, DMA and readout engine restart,
                                                  and the SDRAM is initialised again, without
                                                  the power-up wait, and calibrated before
                                                  ``mem_ready``.
                                                  The record group is reset with it. Also held
                                                  while the memory PLL is unlocked.
transmit   ``clk_tx`` (``rst_tx_n``)              MAC transmit and DATA frames stop, a frame in
                                                  progress is cut, the readout fifo is reset.
receive    ``clk_rx`` (``rst_rx_n``)              MAC receive restarts, frames in progress are
                                                  dropped. Stays in reset while the PHY gives no
                                                  clock.
=========  =====================================  =====================================================

A port never accepts a transfer while the logic behind it is in reset. Register requests
for a domain in reset are answered with an error at once by the request and acknowledge
bridge (``cdc_handshake``), which also gives up with an error after 255 cycles if a
target clock has stopped. The core receives the control-domain views ``dp_in_reset`` and
``trig_in_reset`` for its own bridges. Each view is a clk_ctrl flip-flop one cycle behind
the controller's flag, because every shell output into the core leaves a flip-flop. A capture fifo is reset as a whole: a reset of
either side resets both sides through their own ``reset_sync``, and the write side writes
nothing until it has seen the read side out of reset.

Soft resets are the CONTROL bits 5 to 0, and bit 6 resets the record group alone
("Record path", Reset group). A domain stays in reset while its bit is 1. A
capture soft reset sends the sequencer back through alignment when the bit is cleared.

Clock monitor
-------------

Each channel's word clock drives a free-running divide-by-16 counter. Its top bit, a
7.8125 MHz square wave that holds each level for four control cycles, is synchronized
into ``clk_ctrl``. A channel is present while that bit has changed within the last 32
control cycles (512 ns). Both channels count as stable once they have been present
without a break for STABLE_TIME units of 64 control cycles (1.024 us). The edges seen in
every window of 4,096 control cycles are reported in DCO_A_COUNT and DCO_B_COUNT, 1,024 at
250 MHz, so the DCO frequency in MHz is the count times 250/1,024.

Start and clock loss
--------------------

The sequencer takes the signal path out of reset in order and puts it back at once when
an ADC clock goes. Its state is readable in STATUS bits 27 to 24.

=====  ===========  ================================================================
State  Name         Action
=====  ===========  ================================================================
0      HOLD         Capture, datapath and trigger held in reset, datapath PLL in
                    reset, trigger output gated. Leaves after at least 64 cycles,
                    once both DCOs are stable.
1-4    STOP ...     Gearing restart as above, eight cycles per step.
5      PLL          PLL released. Leaves when lock has held for 320 cycles, or back
                    to HOLD if no lock comes within 65,536 cycles.
6      CAPTURE      Capture domain released. Goes on to ALIGN if CONTROL bit 8 is set,
                    else to DELIVER.
7-9    ALIGN        Ramp on, channel B aligned (alignment failed event after 65,536
                    cycles), ramp off, 64 cycles for the ADC to return to data.
10     DELIVER      Words delivered, datapath released, then trigger released.
11     RUN          Trigger output opened once the trigger path reports ready.
12     RECAPTURE    Capture soft reset in progress.
=====  ===========  ================================================================

From the PLL state on (64 cycles into it), a clock is lost when either DCO stops being
present or, after the PLL state, the datapath PLL loses lock. In the same cycle the
sequencer closes the trigger gate, requests reset of capture, datapath and trigger, puts
the PLL into reset, raises the clock-lost event (EVENTS bit 0) and counts the loss. The
gate drives the asynchronous clear of the trigger output's I/O register (OFS1P3DX)
through a ``reset_sync`` on ``clk_trig``, so the output falls even when ``clk_trig`` has
stopped, and it is released in step with ``clk_trig``. When the clocks have been stable
for STABLE_TIME, the sequence above runs again and the clock-returned event (bit 1) is
raised on reaching DELIVER.

The clock-lost event names channel B when channel A is present, the datapath PLL is
locked or not yet watched, and channel B is not present, and channel A otherwise. The
PLL runs from channel A's clock and loses lock a few reference periods after it stops,
while channel A still counts as present for up to 32 cycles. The clock-returned event
names the channel of the last clock-lost event.

The gate opens in RUN once the core reports ``trig_ready``. That level, on ``clk_trig``,
is 1 when both trigger engines have processed 16 band samples of the unusable first frame
after a start, or any sample of a usable frame, and it reaches ``clk_ctrl`` through a
synchronizer. The unusable frame can never trigger, so the gate is open well before the
first sample of the second frame, the first that can trigger. Opening on the first usable
sample instead came a few clk_trig cycles late for an event at the head of that frame.

Each engine drops its ready flag for the first 16 samples of every unusable frame, and
the core clears both flags while the datapath is in reset. After a capture reset alone
the datapath keeps running, and ``trig_ready`` stays high until the unusable first frame
of the new stream arrives. The sequencer therefore opens the gate only on a
``trig_ready`` that has been low since the last capture or datapath reset or capture
fault, and any of these closes the gate at once. A trigger reset alone leaves an open
gate open: the core drives its output inactive while in reset, the band samples after it
are fresh, and reopening the gate after the reset came one clk_trig cycle too late for an
event on the first samples (an edge 16 ns late in the full-size latency run).

Clock crossings
---------------

Every crossing in the design is listed here. nextpnr does not time any of them, and the
post-route check must hold each routed delay to the bound given. A bound of one period is
that of the capturing clock.

==================================  ====================  ======================  ==================================
Crossing                            From, to              Kind                    Routed bound
==================================  ====================  ======================  ==================================
capture fifo A write pointer        wclk_a, clk_dp        Gray, 2 flip-flops      window above
capture fifo B write pointer        wclk_b, clk_dp        Gray, 2 flip-flops      bit skew below 8 ns
capture fifo A and B read pointer   clk_dp, wclk_a/b      Gray, 2 flip-flops      bit skew below 8 ns
capture fifo storage (LUT RAM)      wclk_a/b, clk_dp      dual-clock RAM,         write to read data below 16 ns
                                                          read after pointer
capture fifo read-side live flag    clk_dp, wclk_a/b      2 flip-flops            one period
capture fifo combined reset         both sides            async assertion,        release one period
                                                          reset_sync release
channel B slip request              clk_dp, wclk_b        toggle, 2 flip-flops    one period
align run, deliver                  clk_ctrl, clk_dp      level, 2 flip-flops     one period
aligned, started, fault             clk_dp, clk_ctrl      level, 2 flip-flops     one period
``trig_ready``                      clk_trig, clk_ctrl    level, 2 flip-flops     one period
trigger phase toggle                clk_trig, clk_dp      related clocks          window above
DCO presence toggles                wclk_a/b, clk_ctrl    level, 2 flip-flops     one period
PLL lock (datapath, memory)         PLL, clk_ctrl         level, 2 flip-flops     one period
domain reset requests               clk_ctrl, each        async assertion,        release one period
                                                          reset_sync release
domain release reports              each, clk_ctrl        level, 2 flip-flops     one period
trigger gate                        clk_ctrl, clk_trig    async clear,            release one period
                                                          reset_sync release
timestamp snapshot                  clk_ctrl, clk_dp      request and             toggles one period, data buses
                                                          acknowledge             two periods
eye counter read and clear          clk_ctrl, wclk_a/b    request and             toggles one period, data buses
                                                          acknowledge             two periods
DELAYF MOVE, LOADN, DIRECTION       clk_ctrl, delay line  asynchronous            none (no clock at the delay line)
                                                          control
SDRAM DQ DELAYF MOVE, LOADN         clk_mem, delay line   asynchronous            none (no clock at the delay line,
                                                          control                 no read during a step)
ECLKSYNCB STOP, CLKDIVF and         clk_ctrl, primitives  asynchronous            none (sequenced eight cycles
IDDRX2F reset, PLL reset                                  control                 apart)
``trig_in`` pin                     pin, clk_ctrl         2 flip-flops            none
``trig_in`` pin (trigger)           pin, clk_trig         2 flip-flops, reset     none
                                                          high
ADC serial data in                  pin, clk_ctrl         sampled mid-bit,        none (64 ns settling)
                                                          own SCLK
``rst_in_n`` pin                    pin, clk_ctrl         reset_sync              none (asynchronous)
JTAG request                        jtck, clk_ctrl        request and             toggles one period, data buses
                                                          acknowledge             two periods
JTAG answer                         clk_ctrl, jtck        request and             toggles one period, data buses
                                                          acknowledge             two periods
JTAG handshake reset                clk_ctrl, jtck        async assertion,        release one period
                                                          reset_sync release
band-sample buffer (core)           clk_dp, clk_trig      dual-clock RAM,         listed only
                                                          trig_phase schedule
band read tag and slot (core)       clk_dp, clk_trig      held, loaded a cycle    two clk_trig periods less
                                                          after the start pulse   one clk_dp period (24 ns)
window RAM banks (core)             clk_ctrl, clk_dp      dual-clock RAM,         quasi-static until the epoch
                                                          epoch-selected bank     switches
band configuration (core)           clk_ctrl, clk_dp,     quasi-static, bank      a bank is written only when no
                                    clk_trig              by epoch parity         stage can take its epoch again
epoch reports (core)                clk_dp, clk_trig,     level, 2 flip-flops     one period
                                    clk_ctrl
datapath reset to clk_trig (core)   clk_dp, clk_trig      async assertion,        release one period
                                                          reset_sync release
core register bridges (core)        clk_ctrl, clk_dp,     request and             toggles one period, data buses
                                    clk_trig              acknowledge             two periods
record fifo write pointer           clk_trig, clk_mem     Gray, 2 flip-flops      bit skew below 7.5 ns
record fifo read pointer            clk_mem, clk_trig     Gray, 2 flip-flops      bit skew below 7.5 ns
record fifo storage (EBR)           clk_trig, clk_mem     dual-clock RAM, read    write to read data below 15 ns
                                                          after pointer
readout fifo pointers               clk_mem, clk_tx and   Gray, 2 flip-flops      bit skew below 7.5 ns
                                    back
readout fifo storage (EBR)          clk_mem, clk_tx       dual-clock RAM, read    write to read data below 15 ns
                                                          after pointer
record and readout fifo resets      both sides            async assertion,        release one period
                                                          reset_sync release
record group reset                  clk_ctrl, clk_trig    async assertion,        release one period
                                    and clk_mem           reset_sync release
frozen flags, close toggle (core)   clk_mem, clk_trig     level, 2 flip-flops     one period
history RAM (core)                  clk_trig, clk_mem     dual-clock RAM, frozen  none (written before the freeze is
                                                          band only               seen)
readout request                     clk_ctrl, clk_mem     request and             toggles one period, data buses two
                                                          acknowledge             periods
trigger and record-closed events    clk_trig, clk_mem to  request and             toggles one period, data buses two
                                    clk_ctrl              acknowledge, drop when  periods
                                                          busy
dropped event pulses                clk_trig, clk_mem to  toggle, 2 flip-flops    one period
                                    clk_ctrl
event crossing reset                clk_ctrl to clk_trig  async assertion,        release one period
                                    and clk_mem           reset_sync release
SDRAM calibration done              clk_mem, clk_ctrl     level, 2 flip-flops     one period
SDRAM calibration results           clk_mem, clk_ctrl     quasi-static, read      two periods
                                                          after the done flag
record registers                    clk_ctrl, clk_mem     request and             toggles one period, answer two
                                                          acknowledge, DMA        periods, command three periods
                                                          strobe a cycle late
receive buffer pointers             clk_rx, clk_ctrl and  Gray, 2 flip-flops      bit skew below 8 ns
                                    back
receive buffer storage (EBR)        clk_rx, clk_ctrl      dual-clock RAM, read    write to read data below 16 ns
                                                          after commit
MAC counter reads                   clk_ctrl, clk_rx and  request and             toggles one period, data buses two
                                    clk_tx                acknowledge             periods
control frame buffer                clk_ctrl, clk_tx      Gray count and          bit skew below 8 ns, data below 16
                                                          pointer, dual-clock     ns
                                                          RAM
MDIO data in                        pin, clk_ctrl         2 flip-flops, sampled   none (MDC below 2 MHz)
                                                          mid-bit
==================================  ====================  ======================  ==================================

A reset request is asserted asynchronously, and its release must reach the reset
synchronizer within one period of the faster clock, as a synchronizer input must.

The write data of a bridge (``cdc_handshake``) is launched on the same source edge as the
request toggle and held until the acknowledge returns. The toggle reaches the target no
earlier than that edge and passes two flip-flops there, and the strobe that takes the
data and captures the answer acts on the next edge, so the data has at least two target
periods from its launch. The answer is held in the target domain until the next request,
and the source takes it no earlier than three of its own cycles after the acknowledge
toggle arrives. Both are therefore bounded by two periods of the clock that samples them.
Logic between the held data and the capturing register counts against that bound,
because a crossing is timed from its launch.

The record registers' command passes the DMA's release logic (region states and frozen
flags) on its way to the DMA's registers, a long path across the memory side. The shell
gives the DMA its strobe one clk_mem cycle after the bridge strobe, which leaves the
command three periods (8.40 ns at most in the routed designs of release run r14, against
22.5 ns). The answer is
still captured with the bridge strobe and keeps two periods. This is safe because no
record register answer depends on the effect of a write.

The band buffer's read tag and slot are loaded one clk_dp cycle after the start pulse
leaves, and are taken on the clk_trig edge after the pulse has passed two flip-flops.
They are therefore stable for two clk_trig periods less one clk_dp period, 24 ns.

The JTAG master works the other way round. Its request is held on ``jtck`` until the
acknowledge and taken one ``clk_ctrl`` cycle after the synchronizer, which gives it two
periods. Its answer is held on ``clk_ctrl`` until the next request, which only ``jtck``
can launch, and the scan captures it together with the synchronized done bit. That bit
reads 1 only from two ``jtck`` periods after the answer was launched. The ``jtck`` side
runs on the falling edge, and its domain appears as ``u_jtag.jtck`` in the table.

The source side of the event crossings takes the control reset alone, not the reset of
the trigger or memory domain. A reset of the source side by itself would clear a request
toggle that the control side has already seen, and the control side would take the change
for an event whose fields are all 0.

Shell registers
---------------

The shell decodes byte addresses 0x00_0000 to 0x00_FFFF and the record registers
0x01_0040 to 0x01_007F on the register bus, and passes every other address from
0x01_0000 up to the core. The host port's registers lie at 0x00_1000 to 0x00_10FF
("Host protocol", Device implementation) and the MAC's at 0x00_1100 to 0x00_11FF
("Ethernet port"). The record registers are served by the DMA on clk_mem
("Record path"). A misaligned or unknown address, a write to a read-only
register and a read of a write-only register other than APPLY, which reads as 0, are
answered with an error. Every register can
also be reached through the JTAG port, as "Ports and registers", JTAG access, describes.

========  ===========  ======  ========================================================
Address   Name         Access  Content
========  ===========  ======  ========================================================
0x0000    ID           R       0x5254_5341
0x0004    VARIANT      R       bits 7:0 bands in total (4 or 16), bit 8 narrow,
                               bits 31:16 frame length N
0x0008    STATUS       R       bit 0 DCO A present, 1 DCO B present, 2 both stable,
                               3 datapath PLL locked, 4 memory PLL locked, 5 ADC clock
                               lost or not yet usable, 6 capture started, 7 channel B
                               aligned, 8 capture fault, 9 trigger output gated,
                               10 ``trig_in`` level, 11 SDRAM read calibration done
                               with a pin that has no clean tap, 21:16 domains in
                               reset (capture, datapath, trigger, memory, transmit,
                               receive), 27:24 sequencer state
0x000C    EVENTS       R/W1C   bit 0 clock lost, 1 clock returned, 2 alignment failed,
                               3 capture fault
0x0010    CONTROL      RW      bits 5:0 soft resets in the order of STATUS 21:16,
                               bit 6 record group reset, bit 8 automatic alignment,
                               read as the sequencer leaves CAPTURE (reset 0)
0x0014    STABLE_TIME  RW      bits 15:0 in units of 64 control cycles (reset 1,000)
0x0018    DCO_A_COUNT  R       bits 10:0 toggle edges per 4,096 control cycles
0x001C    DCO_B_COUNT  R       as DCO_A_COUNT for channel B
0x0020    LOSS_COUNT   R       bits 15:0 clock losses since control reset
0x0024    TS_SNAP      W       take a snapshot of ``adc_ts`` (error while the datapath
                               is in reset)
0x0028    TS_LO        R       snapshot bits 31:0
0x002C    TS_HI        R       snapshot bits 63:32
0x0030    ADC_SPI      RW      write: send frame bits 23:0 (bit 23 set for a read; error
                               while busy). Read: bit 31 busy until the host's frame
                               has been sent, bits 7:0 last byte read by a host frame
0x0034    PATTERN_ON   RW      bits 23:0 frame that switches the ADC to its ramp
0x0038    PATTERN_OFF  RW      bits 23:0 frame that returns the ADC to data
0x003C    TRIG_IN      R       bits 31:0 rising edges of ``trig_in`` since control reset
0x0040    DELAY_TAP    RW      one register per lane at 0x0040 + 4 * lane, lanes 0 to 6
                               on channel A and 7 to 13 on channel B. Bits 6:0 tap
                               target, bit 31 set until the tap equals its target
0x0080    EYE_COUNT    R, W    one register per lane at 0x0080 + 4 * lane. Bits 15:0
                               ramp mismatches at the current tap, saturating. A write
                               clears the lane. Error while capture is in reset
0x00C0    MEM_CAL      R       one register per SDRAM data pin at 0x00C0 + 4 * pin,
                               pins 0 to 31. Bits 6:0 tap set, 14:8 width of the run
                               it was taken from in taps (0 for no clean tap, 127 for
                               all 128), bit 16 calibration done since the last memory
                               reset, bit 17 no clean tap. Reads 0 until done
========  ===========  ======  ========================================================

The serial port sends 24-bit frames (16-bit instruction, one data byte), most
significant bit first, at 7.8 MHz. For a read it releases SDIO on the falling SCLK edge
after the instruction. The ADC's test pattern register is not fixed by the shell, which
only sends the frames it is given.

The sequencer's PATTERN_ON and PATTERN_OFF frames and the host's ADC_SPI frames share the
port, which sends one frame at a time. A frame started while the other side's frame is
being sent waits, and at most one frame of each side can wait. When both sides start in
the same cycle, the sequencer's frame goes first. The sequencer sees only the end of its
own frames, and ADC_SPI bit 31 covers the host frame's waiting time as well as its
sending. A control reset drops a waiting frame with the one on the pins.

The eye monitor predicts every lane of every sample from the previous sample plus one,
taking the carry from the lower lanes of that sample, so a bit error is counted on the
lane that made it as long as the lanes below it are right. The counts are meaningful only while the ADC sends its ramp. Taps step
one at a time, eight control cycles per step, from zero after a control reset.

Lane deskew
-----------

Every data lane has its own DELAYF tap, which moves the lane against the edge clock. The
taps are set once the signal path runs, by the host program's deskew command ("Host
program", ADC deskew), with the ADC sending its ramp. The procedure is:

#. The sequencer must be in RUN (STATUS bits 27 to 24 equal to 11). PATTERN_ON and
   PATTERN_OFF are read. TRIG_SOURCE is read and kept, and 0 is written to it, so that no
   event is made during the sweep. The PATTERN_ON frame is then written to ADC_SPI. The
   frame has gone once ADC_SPI bit 31 reads 0.
#. Lane *k* of channel A and lane *k* + 7 of channel B are swept together, for *k* from 0
   to 6. At every tap both DELAY_TAP registers are written and read until bit 31 is 0,
   then both EYE_COUNT registers are cleared and read again after the dwell time.
#. A tap is clean when its count is 0. Each lane is set to the centre of its widest run of
   clean taps, rounded down (taps 9 to 12 give 10), and the lower run is taken when two are
   equally wide. The next pair of lanes is swept only after these taps have stopped.
#. The PATTERN_OFF frame is written to ADC_SPI, and STATUS and LOSS_COUNT are read again.
   The kept TRIG_SOURCE value is written back, unless a control reset has set the
   register to its reset value in the meantime.

The lanes are swept in order because of the carry. A lane outside its eye also makes the
lanes above it in its channel count mismatches, whenever its noise changes the carry out of
the lower lanes. Once lanes 0 to *k* − 1 are centred, the count of lane *k* depends on
that lane alone.

The dwell must be at least one ramp period, 16,384 samples or 65.5 µs. The two upper
bits of a sample change only every 4,096 samples, and a bit slip on lane 6 is invisible
while bits 13 and 12 are equal.

A lane without a clean tap keeps the tap that it had before, and so do the lanes above it
in its channel, which cannot be measured. The command then reports the lane as failed and
exits with an error. The other lanes are centred.

When deskew is finished, channel B must be aligned again on clean data. This is done by a
capture soft reset (CONTROL bit 0 set and cleared, bit 8 set), which sends the sequencer
through alignment.

Resets during deskew
~~~~~~~~~~~~~~~~~~~~

A control reset puts every tap back to 0, clears PATTERN_ON, PATTERN_OFF and CONTROL and
sets STABLE_TIME to 1,000, but it does not reach the ADC, which may stay on its ramp. The command sees
the reset by the new reset count of the host session. It stops the sweep at once, writes
to ADC_SPI the PATTERN_OFF frame that it read at the start, and exits with an error. It
does not start again, because the shell must first be set up again as after power-up.

A capture reset or a clock loss during the sweep restarts the eye counters, and the
sequencer may switch the ramp off. An EYE_COUNT read refused with DOMAIN_IN_RESET, a
change of LOSS_COUNT or a sequencer state other than RUN at the end stops the command.
It then writes the PATTERN_OFF frame, puts back the taps that it found and exits with an
error.

A capture reset that begins and ends between two reads is seen by none of these checks.
With CONTROL bit 8 set, the sequencer's PATTERN_OFF frame then returns the ADC to data
under the sweep, and the lanes are set from counts taken on data ("Design review", R17).
The PATTERN_OFF frame that the command writes after a refused read can also meet the
sequencer's PATTERN_ON frame when the reset ends within the 3.07 µs of the frame. The
port then sends the sequencer's frame after the command's, as "Ports and registers",
Concurrent requests, gives ("Design review", R18).
