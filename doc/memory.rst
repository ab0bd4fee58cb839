SDRAM controller
================

The SDRAM controller (``sdram_ctrl``) executes the DMA's burst commands on the
record memory, a 64 MB SDR SDRAM with a 32-bit bus, on clk_mem at 133.33 MHz.
Each command opens one row, moves 1 to 256 words in a single full-page burst and
closes the row again. While a burst runs, the controller opens the bank of the
next command, so consecutive bursts on different banks follow each other
without a gap on the data bus. Refresh is issued between bursts. Every SDRAM
output, the data output enable and the data input are registered in the I/O
cells, and the SDRAM clock is forwarded from an output DDR cell.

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
Refresh          8,192 per 64 ms                   one per 1,040 cycles
Power-up wait    200 µs with the clock running     26,667 cycles
===============  ================================  ====================

tRCD at 15 ns would fit in two cycles only with no margin, so three are used.

Parameters
----------

The timing parameters are counted in clk_mem cycles. Their defaults are the
values above. ``POWER_UP_CYCLES`` may be shortened for simulation only.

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
``REFRESH_CYCLES``     1040     refresh interval
``INIT_REFRESHES``     8        refreshes during initialisation
``POWER_UP_CYCLES``    26667    wait before the first command
=====================  =======  ===============================================

An elaboration check rejects a set in which tRC is longer than tRAS + tRP,
because a precharge reloads the bank's activate timer with tRP alone.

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

After ``rst_mem_n`` is released, the controller drives the forwarded clock and
deselects the part for ``POWER_UP_CYCLES``. It then issues PRECHARGE ALL, eight
AUTO REFRESH commands tRFC apart, and LOAD MODE REGISTER with the word 0x037:
full-page bursts, sequential order, CAS latency 3 and write bursts of the
programmed length. Eight refreshes satisfy parts that ask for two as well as
those that ask for eight. ``mem_ready`` rises three cycles after LOAD MODE
REGISTER, in cycle 26,744 after the release with the default parameters
(200.6 µs).
``mem_cmd_ready`` is low until then.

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
``mem_wr_data`` is loaded straight into the data output registers of the I/O
cells in each of these cycles, so it must come from a register with no logic
behind it. The DMA keeps the word of the next pop in such a register. Read words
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

A counter requests one refresh every 1,040 cycles (7.80 µs) from the end of
initialisation. A request waits at most for the burst on the bus, 256 words
and its end, so it is never late by more than about 2 µs and never accumulates.
8,192 refreshes therefore take at most 63.9 ms plus that delay, inside 64 ms. A request stops
further ACTIVE commands, and when the bus is idle the controller issues
PRECHARGE ALL (if a bank is open), waits tRP and issues AUTO REFRESH. The next
ACTIVE follows after tRFC.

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
costs at most about 21 cycles in 1,040 (PRECHARGE ALL after tWR and the stale
cycle, tRP, tRFC and the next ACTIVE with tRCD), so the controller keeps above
95% of the peak, or about 510 MB/s. The record stream at 125 MB/s and readout at up to 118 MB/s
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
register loads a fabric register with no LUT between them, and the data input
registers feed ``mem_rd_data`` in the same way. The output enable is loaded
from a register of its own that is high while the data pins are released.

=====================================  ===========  =====================
Pins                                   Cell         In reset
=====================================  ===========  =====================
``sdram_cs_n``, ras, cas, we           OFS1P3BX     high
``sdram_dqm``                          OFS1P3BX     high
``sdram_ba``, ``sdram_addr``           OFS1P3DX     low
``sdram_dq`` output                    OFS1P3DX     low
``sdram_dq`` output enable             OFS1P3BX     released
``sdram_dq`` input                     IFS1P3DX     low
``sdram_clk``                          ODDRX1F      low (stopped)
=====================================  ===========  =====================

The three registers of a data pin share the set/reset line of their I/O cell,
so all three use the same reset. The forwarded clock is inverted (D0 low, D1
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
===================================================  ================

**Command, address, DQM and write data.** The clock and the signal leave
through the same kind of I/O register, so only their skew (0.5 ns), the trace
mismatch (0.4 ns) and the duty-cycle error (0.2 ns) eat into the half period.
Setup at the part is 3.75 − 1.1 = 2.65 ns against tIS = 1.5 ns (1.15 ns
margin), and hold is the same 2.65 ns against tIH = 0.8 ns (1.85 ns margin).

**Read capture.** With the READ launched at 0 ns, the part's clock edge n + 2
is at 15 + 3.75 ± 0.2 ns plus clock to pad and trace. Word 0 is valid at the
FPGA pad from 15 + 3.95 + 4.5 + 0.7 + 5.4 + 0.7 = 30.25 ns at the latest, until
22.5 + 3.55 + 2.5 + 0.3 + 2.7 + 0.3 = 31.85 ns at the earliest. The input
register needs 30.0 to 32.0 ns for the edge at 30.0 ns. With the full
clock-to-pad spread counted against a fixed capture clock, the window is 0.4 ns
too narrow (setup −0.25 ns, hold −0.15 ns). The forwarded clock and the input
register are driven from the same clock tree, however, and with only ±0.5 ns of
the clock-to-pad spread left untracked the window runs from 29.75 to 32.35 ns,
which gives 0.25 ns of setup and 0.35 ns of hold margin. The read capture is
therefore the tightest point of the interface, and it holds only under that
tracking assumption. Edges 3 (22.5 ns) and 5 (37.5 ns) lie outside the window
for any of the figures.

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

``rst_mem_n`` is asserted asynchronously and clears every register. The pins
are driven to their inactive levels at once by the I/O registers' own set and
clear, and the forwarded clock stops low. ``mem_ready``, ``mem_cmd_ready``,
``mem_wr_pop`` and ``mem_rd_valid`` are low in reset, so no command is taken
and no word moves.

The part keeps its contents and mode through a memory reset alone, but the
controller cannot know what was in flight, so the full initialisation runs
again after every reset, including the power-up wait. A write burst cut by the
reset leaves its row partly written. A read or write burst that was running
inside the part is masked by DQM, which is high from the reset on, and ended by
the PRECHARGE ALL of the initialisation. Rows are not refreshed while the
controller is in reset or in its power-up wait, so the part's retention figure
covers a reset only if the reset and the wait together stay well below the
64 ms refresh period.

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
just after its edge or for tOH.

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
