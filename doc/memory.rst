SDRAM controller
================

The SDRAM controller (``sdram_ctrl``) executes the DMA's burst commands on the
record memory, a 64 MB SDR SDRAM with a 32-bit bus, on clk_mem at 133.33 MHz.
Each command opens one row, moves 1 to 256 words in a single full-page burst and
closes the row again. While a burst runs, the controller opens the bank of the
next command, so consecutive bursts on different banks follow each other
without a gap on the data bus. Refresh is issued between bursts. Every SDRAM
output, the data output enable and the data input are registered in the I/O
cells, and the SDRAM clock is forwarded from an output DDR cell. Every data
input also passes a delay line, whose tap the controller sets for each pin by
a read calibration after every initialisation.

The memory port is defined in "Ports and registers", Memory port, and the pins
in its top-level port table.

Assumed part
------------

No part has been chosen. The controller is designed for the part below, and
every figure in this table is an assumption.

===============  ================================  ====================
Figure           Value                             At 7.5 ns (clk_mem)
===============  ================================  ====================
Organisation     4 banks, 8,192 rows,
                 512 columns, 32 bits
Speed grade      133 MHz, CAS latency 3
tRCD             15 ns                             3 cycles
tRP              15 ns                             3 cycles
tRAS             42 ns minimum                     6 cycles
tRC              60 ns                             8 cycles
tRRD             15 ns                             2 cycles
tWR              2 clocks                          2 cycles
tRFC             60 ns, budgeted as 66 ns          9 cycles
tMRD             2 clocks                          2 cycles
Refresh          8,192 per 64 ms                   one per 960 cycles
Power-up wait    200 µs with the clock running     26,667 cycles
===============  ================================  ====================

tRCD at 15 ns would fit in two cycles only with no margin, so three are used.

Parameters
----------

The timing parameters are counted in clk_mem cycles. Their defaults are the
values above, except the refresh interval, which is shorter than the part
needs to leave room for a memory reset (see Reset). ``POWER_UP_CYCLES`` may be
shortened for simulation only.

=====================  =======  ===============================================
Parameter              Default  Meaning
=====================  =======  ===============================================
``T_RCD``              3        ACTIVE to READ or WRITE
``T_RP``               3        PRECHARGE to ACTIVE or REFRESH
``T_RAS``              6        ACTIVE to PRECHARGE
``T_RC``               8        ACTIVE to ACTIVE, same bank
``T_RRD``              2        ACTIVE to ACTIVE, other bank
``T_WR``               2        last write word to PRECHARGE, at least 2
``T_RFC``              9        REFRESH to the next command
``T_MRD``              2        LOAD MODE REGISTER to the next command
``REFRESH_CYCLES``     960      refresh interval
``INIT_REFRESHES``     8        refreshes during initialisation
``POWER_UP_CYCLES``    26667    wait before the first command after
                                configuration
=====================  =======  ===============================================

An elaboration check rejects a set in which tRC is longer than tRAS + tRP,
because a precharge reloads the bank's activate timer with tRP alone. It also
rejects a ``POWER_UP_CYCLES`` that is not longer than the restart after a
reset (``RESTART_CYCLES``, the larger of ``T_RFC`` and ``T_RAS``).

Address mapping
---------------

The word address of the memory port is split as below, so consecutive 512-word
blocks fall in consecutive banks and a record or readout stream walks through
all four banks before it returns to a bank.

===========  ===========  ==================================
Word bits    SDRAM        Use
===========  ===========  ==================================
23:11        A12:A0       row, with ACTIVE
10:9         BA1:BA0      bank
8:0          A8:A0        column, with READ and WRITE
===========  ===========  ==================================

A10 is low with READ and WRITE (no auto precharge), low with a single-bank
PRECHARGE and high with PRECHARGE ALL.

Initialisation
--------------

When ``rst_mem_n`` is first released after configuration, the controller
drives the forwarded clock and deselects the part for ``POWER_UP_CYCLES``. It
then issues PRECHARGE ALL, eight AUTO REFRESH commands tRFC apart, and LOAD
MODE REGISTER with the word 0x037: full-page bursts, sequential order, CAS
latency 3 and write bursts of the programmed length. Eight refreshes satisfy
parts that ask for two as well as those that ask for eight. The read
calibration follows, and ``mem_ready`` rises when it ends, whether every pin
found a clean tap or not. ``mem_cmd_ready`` is low until then.

The part stays powered through every later memory or board reset, so the
power-up wait runs only once. A flip-flop without reset (``power_up_done``),
0 at configuration, is set when the wait ends. After every later reset the
controller deselects the part for ``RESTART_CYCLES`` (9) instead and then
issues the same sequence. The forwarded clock stops in reset, so the part has
counted no clock edge since the last command before the reset, and these
cycles let a refresh or an ACTIVE issued just before the reset complete in
the part's own clock edges. A reset that falls inside the first wait, before
it ends, leaves the wait to run again in full.

The default parameters give the cycles below, counted in clk_mem edges from
the release, with a command counted at the edge that loads it into the I/O
register. They do not depend on the taps that the calibration finds.

=====================================  ===================  ==================
Event                                  After configuration  After a reset
=====================================  ===================  ==================
PRECHARGE ALL                          26,668               10
LOAD MODE REGISTER                     26,743               85
First request of the refresh counter   27,704               1,046
``mem_ready`` rises                    31,565 (236.7 µs)    4,907 (36.8 µs)
=====================================  ===================  ==================

Read calibration
----------------

The calibration writes an eight-word pattern and reads it back at every tap of
the delay lines, with all 32 pins on the same tap. The pattern word is
0x3C5A_96E1 and its complement in turn, so every pin changes from one word to
the next, and a pin that catches a word a cycle early or late reads the wrong
value. A pin is clean at a tap when all eight words read back correctly on
that pin. The calibration proceeds as follows.

#. The taps are loaded with 0 from the reset until the calibration starts.
   The pattern is written to word addresses 0x00_0000 to 0x00_0007.
#. For every tap from 0 to 127 the pattern is read, and each pin's run of
   consecutive clean taps is updated. Each pin keeps the end and length of its
   longest run so far, and a later run replaces it only when it is longer, so
   the lower of two equally long runs is kept. All pins then step up by one
   tap.
#. Each pin is set to the centre of its widest run, rounded down (taps 9 to
   12 give 10), as the ADC lane deskew does ("Clocks and resets", Lane
   deskew). A pin without a clean tap is set to tap 0 and reported.
#. The delay lines are loaded with 0 again and stepped up in 127 steps, each
   pin until it reaches its own tap. The steps are always all made, so the
   calibration takes the same time on every device, and unknown read data in
   a four-state simulation cannot reach the calibration's state.

DELAYF has no clock. Its tap moves on the rising edge of MOVE, which the
controller holds high for two cycles and low for at least two (15 ns each)
before the next step or read. No figure was found for the shortest MOVE pulse
that the delay line accepts, so these are assumed. The run state of the 32 pins is updated by one stage that
the state passes through in a 32-cycle rotation, which runs beside the next
tap's step and read.

The calibration is made of ordinary bursts, so the scheduler, the timing
checks and refresh work as in normal operation, and refresh requests count
from the start of the calibration. Its reads do not appear on
``mem_rd_valid``, and its writes do not raise ``mem_wr_pop``.

==============================================  =====================
Step                                            Cycles
==============================================  =====================
Pattern write and 128 taps read, with refresh   4,238
Last update, centring and tap load              75
Setting the taps, 127 steps                     508
Total                                           4,821
==============================================  =====================

The sweep takes about 33 cycles per tap, set by the 32-cycle rotation. A
calibration costs 4,821 cycles (36.2 µs) after every memory reset. The figures
were measured in the unit testbenches with refresh every 1,040 cycles ("SDRAM
read calibration" run record). With 960 cycles the refreshes fall
differently in the sweep, which takes 10 cycles longer, and the first
``mem_ready`` of both SDRAM unit testbenches moves by the same 10 cycles.

The results are read through the shell registers MEM_CAL and STATUS bit 11
("Clocks and resets", Shell registers). Each MEM_CAL register gives the tap
set, the width of the run it was taken from and a flag for a pin without a
clean tap. A run over all 128 taps reads as 127 wide. The results change only
between the end of the initialisation and the end of the calibration, while
the done flag is low.

Bursts
------

The DMA hands over one command at a time into a one-entry slot.
``mem_cmd_ready`` is high while the controller is ready and the slot is empty.
A command's bank is opened (ACTIVE) as soon as the bank is closed and tRP, tRC
and tRRD allow it, even while another bank's burst is on the data bus. The
READ or WRITE follows once tRCD has passed and the data bus is free.

A burst is a full-page READ or WRITE at the first column. It is ended in the
cycle after its last word by one of three commands:

- the next command's READ or WRITE, when that command's bank is already open
  and the direction allows it, which makes the two bursts seamless;
- a PRECHARGE of the burst's own bank, for a read of more than one word whose
  row has been open for tRAS;
- BURST TERMINATE otherwise.

A bank whose burst has ended is precharged as soon as tRAS and tWR allow it and
the command bus is free. The end of a burst has priority over every other
command, then refresh, then a new burst, then precharge, then ACTIVE.

The scheduler decides from flags that are registered one cycle ahead. They
are computed from the state that the next cycle holds if no command is issued,
so a command makes them stale for one cycle. In that cycle only the end of a
burst is issued, and a READ or WRITE also when the command before was a
single-bank PRECHARGE, an AUTO REFRESH or an ACTIVE. A command is opened at
the earliest in the second cycle after it is taken, and a bank is precharged
at the earliest in the second cycle after its burst has ended. In simulation
the controller stops with an error when it issues a command that the state of
its own cycle does not allow.

Data at the memory port
~~~~~~~~~~~~~~~~~~~~~~~

``mem_wr_pop`` is high for exactly the burst's length in consecutive cycles, and
``mem_wr_data`` is loaded into the data output registers of the I/O cells in
each of these cycles through one LUT, which puts the calibration pattern on
the pins while the calibration runs. It must therefore come from a register
with no logic behind it. The DMA keeps the word of the next pop in such a register. Read words
come back in command order on ``mem_rd_valid``, one burst's words in consecutive
cycles. With the bank closed and idle, the first ``mem_wr_pop`` is at the
earliest in the sixth cycle after the command is taken and the first
``mem_rd_valid`` in the twelfth.

Turnaround
~~~~~~~~~~

A write after a read waits until CAS latency + 2 cycles after the cycle that
ended the read, which leaves two idle data cycles. DQM is high in every cycle
in which no word is due, so it is high in the two cycles before such a write.
The extra cycle beyond the usual one lets the part's output turn off (tHZ after
the clock edge that follows the last word) before the I/O cells drive the bus,
as derived in the budget below. A read may end a write burst directly, because
its data appear CAS latency cycles later.

Refresh
-------

A counter requests one refresh every 960 cycles (7.20 µs) from the end of
initialisation. A request stops further ACTIVE commands, and when the bus is
idle the controller issues PRECHARGE ALL (if a bank is open), waits tRP and
issues AUTO REFRESH. The next ACTIVE follows after tRFC.

A request waits at most for a 256-word write burst that starts in the cycle
of the request, its BURST TERMINATE, the stale cycle, PRECHARGE ALL and tRP.
The AUTO REFRESH then reaches the pins 262 cycles (1.97 µs) after the request,
so requests never accumulate. 8,192 refreshes take 58.98 ms plus that delay,
which leaves 5.02 ms of the 64 ms period. Reset derives from it the longest
memory reset that every row survives.

Efficiency
----------

Peak transfer is 133.33 MHz × 4 bytes = 533.3 MB/s. A burst costs its words
plus the idle data cycles between its last word and the next burst's first.

=================================  ============  ======================================
Next burst                         Idle cycles   Reason
=================================  ============  ======================================
same direction, other bank (open)  0             seamless READ or WRITE
write after read, other bank       2             turnaround
read after write, other bank       3             CAS latency
write after read, same bank        3             PRECHARGE cut, tRP, tRCD
read after write, same bank        11            tWR, stale cycle, tRP, tRCD, CAS latency
=================================  ============  ======================================

With 256-word bursts alternating write and read, the worst case is both bursts
on one bank each time, 14 idle cycles per 512 words, which is 97.3%. A refresh
costs at most about 21 cycles in 960 (PRECHARGE ALL after tWR and the stale
cycle, tRP, tRFC and the next ACTIVE with tRCD), or 2.2%, so the controller
keeps 95.2% of the peak, or about 508 MB/s. The record stream at 125 MB/s and readout at up to 118 MB/s
need 243 MB/s, 45.6% of the peak and well inside the 70% design target.
Shorter bursts cost the same idle cycles, so 16-word bursts on one bank fall to
2 × 16 / (2 × 16 + 14) = 70%. The DMA must therefore use 256-word bursts for
the streams.

The smoke testbench (``tb/unit/tb_sdram_smoke.sv``, outside CI) measured 96.5% on
24 pairs of 256-word writes and reads, 12,288 words in 12,731 cycles with 17
refreshes, on the controller of 9135099.

I/O cells and clock
-------------------

``sdram_pads`` holds the I/O cells. Every register is placed in the I/O logic
of its pin and takes ``rst_mem_n`` as its asynchronous set or clear. The pins
sit at the die edge, far from the controller and the DMA, so every output
register loads a fabric register with no LUT between them, except the data
outputs with the pattern multiplexer, and the data input registers feed
``mem_rd_data`` with no LUT. The output enable is loaded
from a register of its own that is high while the data pins are released.

=====================================  ===========  =====================
Pins                                   Cell         In reset
=====================================  ===========  =====================
``sdram_cs_n``, ras, cas, we           OFS1P3BX     high
``sdram_dqm``                          OFS1P3BX     high
``sdram_ba``, ``sdram_addr``           OFS1P3DX     low
``sdram_dq`` output                    OFS1P3DX     low
``sdram_dq`` output enable             OFS1P3BX     released
``sdram_dq`` input delay               DELAYF       tap 0 (LOADN low)
``sdram_dq`` input                     IFS1P3DX     low
``sdram_clk``                          ODDRX1F      low (stopped)
=====================================  ===========  =====================

The three registers of a data pin share the set/reset line of their I/O cell,
so all three use the same reset. The delay line (``u_delay`` in each
``g_dq`` iteration) sits between the pad buffer and the input register, in
user mode with its tap stepped from the controller, and nextpnr places it in
the same I/O logic as the three registers. The forwarded clock is inverted (D0 low, D1
high), so its rising edge at the pin comes half a period after the clk_mem edge
that launched a command or write word, and the part samples each of them in the
middle of its period.

A READ whose command leaves the I/O register on clk_mem edge n is answered by
the part on its clock edge n + 3. The data input register catches word i of
the burst on clk_mem edge n + 4 + i, four edges after the launch.
``mem_rd_data`` is registered once more, and a decision of the scheduler reaches
``mem_rd_valid`` seven cycles later.

I/O timing budget
~~~~~~~~~~~~~~~~~

All figures of the part, the board and the ECP5 I/O below are assumptions. The
ECP5 figures stand for LVCMOS33 at the default drive and must be replaced by
the data sheet's values for the -8 grade before the budget is final.

===================================================  ================
Assumed figure                                       Value
===================================================  ================
ECP5 clock to pad, output register or ODDRX1F        2.5 to 4.5 ns
Part of that spread that does not track the input    ±0.5 ns
register's clock
Skew between two SDRAM output pads                   ±0.5 ns
clk_mem duty-cycle error                             ±0.2 ns
ECP5 input register setup and hold at the pad        0.0 and 2.0 ns
Board trace, every SDRAM signal                      0.3 to 0.7 ns
Part input setup tIS and hold tIH                    1.5 and 0.8 ns
Part access time tAC at CAS latency 3                5.4 ns maximum
Part output hold tOH                                 2.7 ns minimum
Part output turn-off tHZ                             5.4 ns maximum
Part output turn-on tLZ                              1.0 ns minimum
DELAYF step, as in "Clocks and resets"               25 ps
DELAYF own delay at tap 0                            0 ns
Drift of the read timing after calibration           ±0.5 ns
===================================================  ================

The drift stands for temperature and supply changes after the calibration in
the ECP5 output and input paths, the board and the part, and for the
difference between the calibration pattern and the worst data pattern.

**Command, address, DQM and write data.** The clock and the signal leave
through the same kind of I/O register, so only their skew (0.5 ns), the trace
mismatch (0.4 ns) and the duty-cycle error (0.2 ns) eat into the half period.
Setup at the part is 3.75 − 1.1 = 2.65 ns against tIS = 1.5 ns (1.15 ns
margin), and hold is the same 2.65 ns against tIH = 0.8 ns (1.85 ns margin).

**Read capture at tap 0.** With the READ launched at 0 ns, the part's clock edge n + 2
is at 15 + 3.75 ± 0.2 ns plus clock to pad and trace. Word 0 is valid at the
FPGA pad from 15 + 3.95 + 4.5 + 0.7 + 5.4 + 0.7 = 30.25 ns at the latest, until
22.5 + 3.55 + 2.5 + 0.3 + 2.7 + 0.3 = 31.85 ns at the earliest. The input
register needs 30.0 to 32.0 ns for the edge at 30.0 ns. With the full
clock-to-pad spread counted against a fixed capture clock, the window is 0.4 ns
too narrow (setup −0.25 ns, hold −0.15 ns). The forwarded clock and the input
register are driven from the same clock tree, however, and with only ±0.5 ns of
the clock-to-pad spread left untracked the window runs from 29.75 to 32.35 ns,
which gives 0.25 ns of setup and 0.35 ns of hold margin. Edges 3 (22.5 ns) and
5 (37.5 ns) lie outside the window for any of the figures.

**Read capture after calibration.** Let *P* be the time at which the part's
clock edge n + 2 appears at the FPGA pad, through the clock to pad of the
forwarded clock and both traces. *P* lies between 15 + 3.75 − 0.2 + 2.5 + 0.3 +
0.3 = 21.65 ns and 15 + 3.75 + 0.2 + 4.5 + 0.7 + 0.7 = 24.85 ns. Word 0 is valid
at the pad from *P* + 5.4 to *P* + 10.2 ns, and with a delay *d* the input
register needs 30.0 − *d* to 32.0 − *d*. The clean delays of a pin therefore run
from 21.8 − *P* to 24.6 − *P*, 2.8 ns wide.

The calibration measures this run on each device and pin, so every static
part of the timing drops out of the budget:

* per device, the clock to pad of the forwarded clock, the clock tree to the
  input registers, the clk_mem duty-cycle error, the part's tAC and tOH at the
  time of the calibration, the input register's own setup and hold, the delay
  line's step, and its own delay where the run is not cut off at tap 0;
* per pin, the trace mismatch, the skew between the input pads and the part's
  skew between its data outputs.

What remains is the drift after calibration (±0.5 ns), the placing error of
the chosen tap (each end of a run is found to within one tap and the centre is
rounded down, 0.04 ns in all), and the reach of the taps. A tap only delays
the data, so the taps move the sampling point up to 3.175 ns earlier than at
tap 0 and never later. The centre of the clean run needs a delay of 1.55 ns
for the earliest device, and −1.65 ns, a sampling point later than at tap 0,
for the latest. For
*P* above 21.8 ns the run is cut off at tap 0, the pin is set to the middle of
the part that remains, and its margin is (24.6 − *P*) / 2 ns on the setup side.
The delay line's own delay then lies in every tap, tap 0 included, and comes
off the setup margin in full. The budget takes it as 0 ns, whereas the
simulation model's 0.1 ns would cost 0.1 ns in every row below that is cut off.

==========  ==================  ===========  ==========  ================
*P* (ns)    Clean delays (ns)   Tap set      Margin      Left after drift
==========  ==================  ===========  ==========  ================
21.65       0.15 to 2.95        62           1.40        0.86
22.65       0 to 1.95           39           0.98        0.44
23.25       0 to 1.35           27           0.68        0.14
23.52       0 to 1.08           21           0.54        0.00
24.25       0 to 0.35           7            0.18        −0.37
24.85       none                0            −0.25       −0.79
==========  ==================  ===========  ==========  ================

The calibrated capture therefore closes on the stated figures only for
devices whose *P* is at most 23.52 ns, the earlier 1.87 ns of the 3.2 ns
spread. It does not close over the whole spread. The best figure is the
latest corner, where no tap is clean by the data sheet figures and tap 0 keeps
the setup shortfall of −0.25 ns. Calibration closes the hold side for every
device, but it cannot help the setup side, because a later sampling point
would need a negative delay. Under the tracking assumption of the tap-0
budget, *P* lies between 22.15 and 24.35 ns against the capture clock. The
latest device then finds taps 0 to 10 clean and is set to tap 5, which leaves
0.125 ns of setup margin against 0.25 ns at tap 0, so centring a run that is
cut off at tap 0 loses margin there. Drift makes this worse. A device that
calibrates at 23.85 ns finds taps 0 to 30 clean and is set to tap 15
(0.375 ns), and after +0.5 ns of drift its setup margin is −0.125 ns, where
tap 0 would keep +0.25 ns ("Design review", R20).

A later sampling point cannot come from a clock of its own for the input
registers, because the input, output and tristate registers of a pin share one
I/O logic cell with a single clock (nextpnr stops with "conflicting clocks").
Forwarding ``sdram_clk`` from the memory PLL's CLKOS instead, 13/8 of a VCO
period (2.44 ns) after clk_mem, would move the part's clock and with it the
read data later against the capture clock. Over the whole spread it leaves
0.04 ns of write setup and 0.09 ns of read margin after drift, but only while
the skew between CLKOS and clk_mem at the I/O cells stays within −0.04 to
+0.18 ns. No ECP5 figure for that skew was found, and the crossing check
assumes 0.50 ns between two clock networks ("Floorplan", Post-route crossing
bounds). With ±0.50 ns the latest read misses by 0.16 ns or the write setup by
0.46 ns, so this is not built either ("Read capture phase" run record).

**Write after read.** The part drives the last word of a read until its output
turns off, at most tHZ = 5.4 ns after the clock edge that follows that word. The
output enable of the I/O cells turns on with the first write word, half a period
before the WRITE edge, and so at least 3.75 − 1.1 = 2.65 ns after the edge
before the WRITE. A WRITE on the edge right after the turn-off edge would
overlap the part's output by up to 2.75 ns. The WRITE therefore comes one edge
later, and the bus is clear for 4.75 ns.

**Read after write.** The output enable turns off on the edge after the last
write word, about 2.65 ns before the part's clock edge. The part turns its
output on no earlier than tLZ after edge CAS latency − 1 of the READ, at least
two periods later.

Reset
-----

``rst_mem_n`` is asserted asynchronously and clears every register except
``power_up_done``. The pins are driven to their inactive levels at once by the
I/O registers' own set and clear, and the forwarded clock stops low.
``mem_ready``, ``mem_cmd_ready``, ``mem_wr_pop`` and ``mem_rd_valid`` are low
in reset, so no command is taken and no word moves.

The part keeps its contents and mode through a memory reset alone and through
a board reset, because it stays powered. The controller cannot know what was
in flight, so it initialises the part again after every reset, without the
power-up wait once that has ended (see Initialisation). A write burst cut by
the reset leaves its row partly written. A read or write burst that was
running inside the part is masked by DQM, which is high from the reset on, and
ended by the PRECHARGE ALL of the initialisation.

The reset also loads every delay line with tap 0 and clears the calibration's
done flag, and the calibration runs again after the initialisation. Its
pattern overwrites word addresses 0x00_0000 to 0x00_0007, the SDRAM copy of the
header of region 0. Held records survive a memory reset that keeps the
refresh period (see below, and "Record path", Memory-domain reset), but
readout takes the header words from the region table and reads SDRAM only
from word 8 of a region ("Record path", Readout engine), so the pattern
changes nothing that the host reads. A record that was open in
region 0 gets its header written at its close, which follows the calibration.
After a memory reset, the SDRAM header of a record held in region 0 is
therefore the pattern and no longer equals the table.

Refresh across a reset
~~~~~~~~~~~~~~~~~~~~~~

Rows are not refreshed while the controller is in reset, and the refresh
counter starts again with the calibration. The part refreshes its rows in
turn, so a row is refreshed again by the 8,192nd AUTO REFRESH after its own.
Let G be the time from the assertion of ``rst_mem_n`` to its release. A row
goes longest without refresh when the reset falls just before a refresh that
a burst has held back for the full 262 cycles. That refresh is lost, and the
row's last refresh lies up to 960 + 262 cycles before the reset. After the
release, the eight refreshes of the initialisation count toward the 8,192,
the counter's first request follows in cycle 1,046 and the others every 960
cycles. The 8,184th request therefore comes 1,046 + 8,183 × 960 cycles after
the release, and its refresh up to 262 cycles later. The row waits at most

   G + (960 + 262) + 1,046 + 8,183 × 960 + 262 = G + 7,858,210 cycles (G + 58.937 ms).

Every row keeps the assumed part's 64 ms period for a memory reset of up to
5.06 ms. Resets that follow each other within 64 ms share this margin. A
longer reset can lose SDRAM contents, and so can a loss of clk_mem, which holds
the memory domain in reset until the memory PLL locks again. A row that was
open at the reset also stays open through it, beyond the 120 µs tRAS maximum
of the SDRAM model, when the reset lasts longer than that.

Simulation models
-----------------

The behavioural models of the I/O cells (``ODDRX1F``, ``OFS1P3BX``,
``OFS1P3DX``, ``IFS1P3DX``, ``BB``) are written from the Lattice ECP5
documentation. ``ODDRX1F`` drives D0 in the high half of SCLK after the rising
edge that took it and D1 in the low half. The output cells have no delay.
The input register ``IFS1P3DX`` sees its pin 4.5 ns late, which stands for the
clock to pad of the forwarded clock and the two traces that simulation does not
model. With it, a model of the part that samples at the rising edge of
``sdram_clk`` and presents word i of a read at its edge n + 3 + i is caught on
clk_mem edge n + 4 + i as in hardware, whether the model holds each word until
just after its edge or for tOH. ``DELAYF`` adds 0.1 ns and 25 ps per tap, as
for the ADC lanes. The project's SDRAM model (``tb/sdram_model.sv``) changes
each word 5.4 ns after its edge, so taps 0 to 49 are clean and every pin is set
to tap 24. The smoke testbench's own model holds each word for a whole period,
so every tap is clean and every pin is set to tap 63. Neither model has windows
that differ between pins.

Verification
------------

The smoke testbench ``tb/unit/tb_sdram_smoke.sv`` carries its own model of the
part. The model checks tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC and tMRD, commands
to closed or open banks, the initialisation order, the mode word, the refresh
gap, DQM before a write that follows a read, the bus turnaround and bus
contention, and the inactive pins during reset. The bench writes and reads
bursts of 1 to 256 words over every bank, runs the alternating record and
readout pattern, resets the memory domain in mid-burst and reads back the data
written before the reset. It passed with 26,899 checks. It failed with a
corrupted expected word, with ``T_RCD`` built as 2, and with the write-after-read
wait shortened by two cycles.

With the project's SDRAM model (``tb/unit/tb_sdram.sv``), the random, stream,
reset and model-rule tests passed with no model violation, and the stream test
measured 97.1% data cycles with refresh on alternating 256-word bursts
(``JOBS=1 ./flow/sim.sh ^sdram`` on 9135099, 97.2% before the scheduler flags
were registered). The same testbench failed, as intended, with ``T_RCD`` of one
clock. The stale decision check stopped the random test on copies of the
controller that left the ACTIVE out of the stale cycle or cut a burst before
tRAS. These runs are recorded in "SDRAM scheduler flags registered a cycle
ahead".

The placement of the I/O registers was checked by placing and routing the
controller with the SDRAM pins of the constraint file and a stand-in for the
DMA. The packer log names an I/O logic component for each of the 56 pins, and
the routed netlist holds 56 I/O logic cells with the register modes of the
table above and no flip-flop of ``sdram_pads`` in a slice. The run is recorded
in "SDRAM controller out of context at 178 MHz".

``flow/io_levels.py`` traces the synthesized shell netlist from every I/O cell
register of the SDRAM pins to the nearest fabric register and fails when a LUT
lies between them. It passed at 661e216 with no LUT on any of these paths, and
the run is recorded in "SDRAM pads fed from registers".
Since the read calibration was added, the data output registers are loaded
through the pattern multiplexer, so the check will find one LUT on those 32
paths. It has not been run since.

The same placement with the delay lines (6c7760a) put each data pin's delay
line, input, output and tristate registers into one I/O logic cell with the
delay line's MOVE connected, and left no register of ``sdram_pads`` in a slice.
The controller alone met 178 MHz out of context on three seeds. Every unit and
top-level testbench runs the calibration after each memory reset. Their models
give every pin the same window (taps 0 to 49 in the project's SDRAM model, all
taps in the smoke testbench's), so they show that a clean run is found and
centred and that records stay equal to the model, but not pins with different
windows, a pin without a clean tap or the MEM_CAL registers. These runs are
recorded in "SDRAM read calibration".
