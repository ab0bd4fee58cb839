Floorplan
=========

The shell is placed once and locked, and both variants are placed with every
shell cell and I/O cell bound to its locked site, so that only the core
differs between them. The lock is taken from the wide variant placed and
routed with the shell free on the committed seed, because the shell placed
alone inside the shell regions below missed three of its clocks ("Shell
placement"). The core of each variant is then placed around the locked shell
with its multipliers bound to their sites before placement, and the core
region is every site that the lock leaves free. The shell and core regions
below are drawn and counted but not used by the release.

Regions follow the rows of the block resources rather than plain rectangles,
because the multipliers and block RAMs of the LFE5U-85F sit in fixed rows that
run across the whole die. The shell keeps to the edges: ADC capture beside the
LVDS banks on the left and right, the SDRAM controller and record DMA along
the top beside banks 0 and 1, the MAC and host port in the upper left corner
beside bank 7, and the control logic in the upper right corner beside bank 2.

All coordinates in this chapter are nextpnr coordinates (``X`` column,
``Y`` row, row 0 at the top edge beside banks 0 and 1).

Device grid
-----------

The figures below were read from the nextpnr chip database through its Python
interface and from the Trellis I/O database for the CABGA381 package. The
region survey reproduces them::

    echo '{"modules":{"top":{"ports":{},"cells":{},"netnames":{}}}}' > build/floorplan/empty.json
    RTSA_FLOORPLAN_SITES=build/floorplan/sites.json nextpnr-ecp5 --85k --package CABGA381 \
        --json build/floorplan/empty.json --run flow/floorplan.py
    python3 flow/floorplan.py build/floorplan/sites.json

The bank rows come from ``pio_metadata`` in the Trellis ``iodb`` of the
LFE5U-85F.

=====================  =========================================  ==========================
Resource               Location                                   Count
=====================  =========================================  ==========================
Grid                   columns 0 to 126, rows 0 to 95             127 by 96 tiles
Logic (slices)         columns 2 to 124, rows 2 to 93 except the  10,455 tiles, 83,640 LUT4
                       seven block rows
MULT18X18D             rows 10, 34 and 58, columns 4 to 119       52 per row, 156
DP16KD                 rows 22, 46, 70 and 82, columns 4 to 120   52 per row, 208
EHXPLLL                (1, 4), (125, 4), (2, 94), (124, 94)       4
DCCA                   (3, 46), (123, 46), (67, 0), (67, 95)      14, 14, 12 and 16
DCSC                   (66, 22), (66, 70)                         2
ECLKSYNCB              (0, 46) bank 7, (0, 47) bank 6,            2 per bank, 2 bridge
                       (126, 46) bank 2, (126, 47) bank 3
CLKDIVF                (0, 46), (126, 46)                         2 per side
=====================  =========================================  ==========================

The multiplier sites of a row come in blocks of four at columns x, x+1, x+4
and x+5, with x = 4, 13, 22, 31, 40, 49 and 58 on the left half and 69, 78,
87, 96, 105 and 114 on the right. A row therefore holds 28 multipliers left of
the clock spine (columns 64 to 68) and 24 right of it. EBR sites sit every
second column in groups of four, 28 left and 24 right in each row.

==========  ==============  ===================  ===========
Bank        Edge            Rows or columns      Bonded pins
==========  ==============  ===================  ===========
7           left            rows 11 to 44        32
6           left            rows 47 to 92        33
2           right           rows 11 to 44        34
3           right           rows 47 to 92        33
0           top             columns 4 to 65      27
1           top             columns 69 to 121    33
8           bottom          columns 4 to 18      13
==========  ==============  ===================  ===========

This confirms the multiplier and EBR rows of "Zoom trigger architecture,
Floorplan" (rows 10, 34 and 58 with 52 multipliers each, rows 22, 46, 70 and
82 with 52 EBR each) and its bank rows. The grid size given there, 126 columns
by 95 rows, is the highest column and row index. The grid has 127 columns and
96 rows, of which 123 columns and 85 rows hold logic.

Slice rules
-----------

The regions are sized by the packing rules of nextpnr-ecp5 0.11.1
(``ecp5/pack.cc`` and ``ecp5/arch_place.cc``), not by LUT count alone.

* A logic tile holds four slices, each with two LUT4 and two flip-flops. All
  eight flip-flops of a tile share one clock and one set/reset, with the same
  inversion and mode, and the two flip-flops of a slice share one clock enable.
* A carry chain runs along one row, four CCU2C per tile, each next tile one
  column to the right. A chain whose carry input comes from the fabric gets a
  feed-in CCU2C, and one whose carry output is used gets a feed-out CCU2C.
* A LUT RAM (``TRELLIS_DPR16X4``) takes slices A and B of one tile for its
  LUTs and slice C for its write port, so it uses six LUT4 sites.
* A flip-flop whose data input is driven by a LUT output is packed into one
  cluster with that LUT, and a flip-flop fed by a carry or LUT RAM output joins
  that cluster. Every cell of a cluster must lie in the cluster's region.

Yosys maps a saturation or rounding clamp that forces a constant onto the
flip-flop's synchronous set or reset, and such a net often serves one to a few
flip-flops, each of which then needs a tile of its own. In a full core the
legaliser finds such a tile only far from the logic that drives the
flip-flop, and the route then costs a clk_dp period ("Narrow release timing"
run record). The core synthesis
(``flow/synth.sh``) therefore stops ``synth_ecp5`` before its flip-flop
mapping, and ``flow/sync_resets.py`` selects every flip-flop whose synchronous
set or reset net, with its polarity, serves fewer than eight of them.
``dffunmap -srst-only`` turns their set or reset into logic in front of the
data input, which the LUT mapping takes into the data cone. After the merge
the same script fails if a core flip-flop is left on such a net. The shell is
synthesized without this step, so that its lock still holds, and the netlist
smoke test takes it across the whole design.

The longest shell chain is the 64-bit timestamp ``adc_ts`` in the capture
logic, 32 CCU2C and two feed cells, which takes nine tiles of one row. The
first region of the ADC capture was eight columns wide, so the chain fitted
nowhere in it. The flip-flops of a region need at least the tiles given under
"FF tiles" below, counted from their clock, set/reset and enable nets.

Regions
-------

Each region is a set of BELs. Its logic part is a union of boxes in which
every slice belongs to it, and its EBR and multiplier sites are given by boxes
of their own, so a region can own the block sites of a row that its logic does
not cover. Together the regions cover all 83,640 LUT4 and all 208 EBR without
overlap. The shell uses no multiplier, and every multiplier site belongs to a
core region.

=================  ===================================================  ======================  ==============================
Region             Logic (columns, rows)                                EBR                     MULT18X18D
=================  ===================================================  ======================  ==============================
shell_capture_a    2-13, 47-93                                          none                    none
shell_capture_b    113-124, 47-93                                       none                    none
shell_host         2-37, 2-9 and 2-29, 11-33 and 2-13, 35-45            row 22, 4-28            none
shell_memory       38-98, 2-9 and 63-110, 11-21                         row 22, 98-120          none
shell_control      99-124, 2-9 and 111-124, 11-29 and 117-124, 30-45    none                    none
core_fft_a         30-44, 30-33 and 14-44, 35-93                        rows 46, 70, 82, 4-37   row 10, 4-18, rows 34, 58,
                                                                                                4-45
core_fft_b         82-116, 30-45 and 82-112, 47-93                      row 46, 96-120, rows    row 10, 105-119, rows 34,
                                                                        70, 82, 87-120          58, 78-119
core_band_a        30-62, 11-29 and 45-62, 30-57                        row 22, 31-64, row 46,  row 10, 22-63, rows 34, 58,
                                                                        40-64                   49-63
core_band_b        63-110, 23-29 and 63-81, 30-69                       row 22, 69-96, row 46,  row 10, 69-101, rows 34, 58,
                                                                        69-93                   69-74
core_centre        45-62, 59-93 and 63-81, 71-93                        rows 70, 82, 40-84      none
=================  ===================================================  ======================  ==============================

Each forward transform needs 48 multipliers (four per twiddle point), so it takes the
40 sites of rows 34 and 58 on its side and eight row-10 sites at its outer edge
(columns 4 to 18 and 105 to 119). Input A has 28 multipliers per row on its side and
input B only 24, so rows 34 and 58 leave 16 for band A and 8 for band B, and row 10
gives band A its 20 sites from column 22 to 63 and band B 16 from column 69 to 101.
The 156 sites are then all assigned, 48 + 48 + 36 + 24, against 140 for the wide core
and 132 for the narrow one.

Shell fill
----------

The shell netlist of ``flow/synth_shell.sh`` is counted per region before
packing, with the cells assigned by the prefixes under "Cell assignment". The
fill counts a CCU2C as two LUT4 and a LUT RAM as six. Chain tiles are those of
the longest chain with its two feed cells, against the widest box of the
region. I/O is the number of ports whose pins the region serves.

=================  ======  =====  =====  ===  =====  =====  =====  ========  =====  ========  =====  ===
Region             Sites   LUT4   CCU2C  DPR  Fill   FF     Fill   FF tiles  Chain  Tiles     EBR    I/O
=================  ======  =====  =====  ===  =====  =====  =====  ========  =====  ========  =====  ===
shell_capture_a     4,224     60     51    7     5%    299     7%  43/528       32  9/12      0/0      8
shell_capture_b     4,224     28      9    7     2%     85     2%  15/528        3  2/12      0/0      8
shell_host          8,288  2,852    487   30    48%  4,927    59%  634/1036     16  5/36      2/12    14
shell_memory        8,128  4,343    570    0    67%  3,710    46%  487/1016     16  5/61      8/11    56
shell_control       4,640  2,396    380    0    68%  2,136    46%  304/580      16  5/26      0/0     12
=================  ======  =====  =====  ===  =====  =====  =====  ========  =====  ========  =====  ===

``python3 flow/floorplan.py --shell SITES.json NETLIST.json`` prints this table
from the merged netlist that ``flow/place_shell.sh`` writes. The host region is
the tightest, with 61% of its tiles needed by the control sets of its
flip-flops, and control logic is at 68% of its LUT4 sites. Both leave room for
the per-input copies of the ADC control signals and the pipelined record DMA,
which add a few hundred cells.

Core fill
---------

The fill of the core regions is that of the wide and narrow variants
synthesized at N = 8,192 with ``flow/synth.sh`` on the shell of this chapter.
Each fill is given as LUT4, EBR and multiplier use, a CCU2C counting as two
LUT4.

=================  ======  ===  ====  ===================  ===================
Region             LUT4    EBR  MULT  Wide                 Narrow
=================  ======  ===  ====  ===================  ===================
core_fft_a         14,120   48    48  91% / 92% / 100%     91% / 92% / 100%
core_fft_b         15,112   44    48  85% / 100% / 100%    85% / 100% / 100%
core_band_a         8,496   28    36  90% / 82% / 61%      82% / 64% / 50%
core_band_b         8,312   25    24  94% / 92% / 92%      84% / 72% / 75%
core_centre         8,096   40     0  23% / 80% / -        23% / 80% / -
=================  ======  ===  ====  ===================  ===================

``python3 flow/floorplan.py SITES.json NETLIST.json ...`` prints this table with
the unit table's estimates beside it. The shell regions took columns from both
forward transforms and rows from band B, so core_band_b and core_fft_a are
above 90% in the wide variant. These regions could not hold their units with
room for placement, which is one reason the core is placed without them. In the
wide core 224 LUT4, and in the narrow core 335, lie outside every unit region.

Cell assignment
---------------

``flow/floorplan.py`` runs as a nextpnr pre-place script. Every slice, EBR and
multiplier cell is given the region of the first matching prefix of its name,
and then every packer cluster is placed whole in the region that most of its
named cells choose. Yosys names a LUT after one of its nets, so the LUT of a
LUT and flip-flop pair is often named after a neighbouring instance. In the
shell netlist 636 clusters carry the names of two regions, and the first
attempt, which constrained cells one by one, left such pairs split across two
regions and unplaceable. Carry feed cells carry no hierarchy in their names
and follow their chain.

========================================================  ================
Prefix                                                    Region
========================================================  ================
``u_shell.u_capture_dp.u_fifo_b.``                        shell_capture_b
``u_shell.u_capture_a``                                   shell_capture_a
``u_shell.u_capture_b``                                   shell_capture_b
other ``u_shell.u_capture_dp.``                           shell_capture_a
``u_shell.u_sdram``, ``u_shell.u_dma``                    shell_memory
``u_shell.u_mac``, ``u_shell.u_host``                     shell_host
``u_shell.u_rdo_request``, ``u_shell.u_trig_event``,      shell_host
``u_shell.u_closed_event``, ``u_shell.u_trig_dropped``,
``u_shell.u_closed_dropped``
other ``u_shell.``                                        shell_control
``u_core.g_input[0].u_framer.``, ``u_spectrum.``          core_fft_a
``u_core.g_input[1].u_framer.``, ``u_spectrum.``          core_fft_b
other ``u_core.g_input[0].``                              core_band_a
other ``u_core.g_input[1].``                              core_band_b
``u_core.u_pretrigger``, ``u_core.u_packer``              core_centre
``u_core.u_trigger_arbiter.``, ``u_core.u_core_config.``  core_centre
other ``u_core.``                                         all core regions
========================================================  ================

The capture prefixes have no trailing dot, so that new instances named after a
channel's capture logic (``u_capture_a_...``) go with that channel. Capture
FIFO B is written on the word clock of channel B, so its LUT RAM sits beside
that channel on the right edge, and the rest of the capture logic, all in
clk_dp, sits on the left.

Shell placement
---------------

With the regions above the shell and the stand-in legalise in one HeAP run
(``flow/place_shell.sh``, seed 1, commit 0a3c16b), but the shell is slow
there. nextpnr's estimates after placement fail seven clocks, among them
clk_dp at 57.17 MHz, clk_mem at 63.18 MHz and clk_ctrl at 44.34 MHz. The same
netlist placed without regions passes every estimate (clk_dp 203.79 MHz,
clk_mem 133.42 MHz), but crowds the whole shell into the upper left quarter,
where the core needs its room. Routed, the placement inside the regions misses
clk_dp (77.63 MHz), wclk_a (83.26 MHz) and clk_mem (102.36 MHz) and meets the
other clocks ("Second floorplan run" run record). The clk_dp path is the read
side of capture FIFO B, split between the FIFO on the right edge and the rest
of the capture logic on the left. The wide variant placed with a lock taken
from that placement legalised, with 24,889 shell cells bound, and then failed
in routing on an arc of the shell's clock-loss logic.

The lock is therefore taken from a complete variant. Placed freely on seed 1,
the wide variant met every clock at commit 3a2fffe (clk_dp 136.33 MHz, clk_mem
150.31 MHz) and again at bfbfa9a, whose shell carries the pairing LUTs below
(clk_dp 132.19 MHz, clk_mem 159.97 MHz, crossing check 0 failures among 2,732
endpoints, 2,086 s), and the shell placement of that run is the lock. Its shell cells sit beside the units they
serve, the capture logic beside the forward transforms and the memory and host
logic beside their pins, instead of in separate regions. The narrow variant
placed freely on the same seed met every clock as well (clk_dp 143.88 MHz,
clk_mem 152.39 MHz), with its shell in other places.

Many nets cross between the regions. The shell register block, in
``shell_control`` at the upper right, holds logic of the ADC word clocks and of
clk_dp beside the capture logic on the left, and the shell's top-level glue of
every domain falls to ``shell_control`` as well. Moving the eye monitors, the
timestamp capture and the clk_tx and event glue beside their units did not
raise the estimates. HeAP also spreads a constrained unit over the bounding box
of its region: the flip-flops of the RGMII receive clock, which stay beside
their pins without regions, fill most of ``shell_host``.

The wide variant placed with the lock legalised, with 24,889 shell cells
bound, and then failed in routing on an arc of the shell's clock-loss logic.

Block sites in use
------------------

The core of either variant is placed without the core regions. Its
multipliers and the block RAMs of its inverse transforms are bound before
placement, by ``flow/block_sites.py`` as a nextpnr pre-place script, and the
placer puts the logic around them. Without this binding the placer spread the
four multipliers of one complex product over all three multiplier rows
("Complete design" run record, r9).

===========================  ==============================================  =========================
Cells                        Input A (columns left of the spine)             Input B (right)
===========================  ==============================================  =========================
Forward lane, even samples   row 58, one block of four per twiddle stage,    row 58, from column 114
                             from column 4 inward                            inward
Forward lane, odd samples    row 34, the same blocks                         row 34, the same blocks
Combination                  row 58, block at column 49                      row 58, block at column 69
Split                        row 34, block at column 49                      row 34, block at column 69
Window multiply              row 10, block at column 49                      row 10, block at column 69
Inverse lane                 row 10, outward from column 40                  row 10, outward from 78
Magnitude                    row 10, the next block outward                  row 10, the next block
===========================  ==============================================  =========================

A block of four holds one complex product (``rr``, ``ri``, ``ir``, ``ii`` at
columns x, x+1, x+4 and x+5). The narrow inverse lane has one stage fewer, so
its magnitude sits one block further in. The script stops nextpnr when a
multiplier has no rule or two multipliers share a site.

The inverse lane's delay and twiddle block RAMs and the band buffer in front
of it go to row 22, the block RAM row above the lane's multipliers. Each takes
the free site nearest in column to the multiplier block that its stage feeds
(the twiddle of its own stage or of the next stage that has one, or the
magnitude after the last), and the buffer takes the sites nearest the window
multiply. Placed freely by the static placer, one delay RAM of the wide lane
of input A sat at column 64, row 46, and its butterfly at column 3, row 2, and
clk_dp missed on that route ("Release runs with the shell lock", r22).

The forward lanes' delay and twiddle block RAMs go to the block RAM row beside
their multipliers, row 70 for the even lane (multipliers in row 58) and row 46
for the odd lane (row 34), each to the free site nearest in column to the
multiplier block that its stage feeds, or to the combination or split after the
last twiddle stage. Placed freely, they sat up to 119 tiles from their
butterflies ("Narrow release timing" run record). The script stops nextpnr
when a RAM's row has no free site left. The core's other block RAMs are placed
freely. Binding the shell's
block RAMs to row 22 below their pins as well was tried and left out, because
with HeAP it lowered the estimates of clk_dp, clk_tx and clk_ctrl ("Complete
design" run record, r11).

Shell lock
----------

``make shell-lock`` makes the lock from a clean checkout. It synthesizes both
variants, runs the boundary check below on both merged netlists, places and
routes the wide variant with ``SHELL_LOCK=none flow/pnr.sh`` on ``LOCK_SEED``
(1 unless set), and ``python3 flow/shell_lock.py ROUTED LOCK`` then writes the
BEL of every ``u_shell.`` cell and of every I/O cell to
``constraints/shell_lock.json``, one cell a line. The file is generated and
is committed with its generator, which its ``generated_by`` key names. The
lock must be made again whenever the shell RTL or its synthesis changes,
because the variants are synthesized with the same shell netlist and a changed
shell no longer matches the lock. The committed lock was made by
``make shell-lock`` on 963b2a0 and holds 27,557 cells, of which 180 are I/O
cells.

``flow/pnr.sh`` places every run with the committed lock, and stops before
nextpnr when the lock file is missing. Only the run that makes a lock sets
``SHELL_LOCK=none``.

A variant is placed with ``RTSA_SHELL_LOCK=constraints/shell_lock.json`` and
``--pre-place flow/shell_lock.py`` before ``--pre-place flow/block_sites.py``
(the option may be given more than once, and the scripts run in that order),
so that the core's block RAMs bound by the second script avoid the shell's.
The script binds every shell and I/O cell to its locked BEL at locked
strength. It stops nextpnr if a shell or I/O cell of the design is missing from
the lock, if the lock names a cell that the design lacks, or if a cell type
differs. Cells of the constraint file keep their ``BEL`` attribute and are only
compared.

Carry feed cells that the packer inserts are numbered across the whole design,
so their names differ between variants. The lock keys them by their
connections to named cells instead. A feed cell belongs to the chain it sits
in, and a shell cell is keyed only by its shell neighbours, because the core
cells around it are named differently in the stand-in and in each variant.

``python3 flow/compare_shell.py A.json B.json`` compares two routed designs
cell by cell over every shell cell and I/O cell and returns 1 on any
difference. The release summary (``flow/summarize_pnr.py``) makes the same
comparison for every wide run against every narrow run, sixteen pairs on four
seeds, and reads each routed netlist once. A missing or unreadable
``routed.json``, a netlist without ``u_shell.`` cells, a single variant and any
differing cell each fail the release rule of both variants, and every verdict
is printed. The requirement that every shell cell and I/O register sits in the
same place in both routed designs is checked this way.

Conditions
~~~~~~~~~~

Three conditions must hold for the lock to apply:

* Every signal between shell and core is driven by a flip-flop. A flip-flop
  is packed into one cluster with the LUT that drives it, and such a pair split
  between a locked shell cell and a free core cell cannot be placed.
  ``python3 flow/shell_lock.py --check-boundary NETLIST`` lists every net
  between ``u_shell.`` and ``u_core.`` cells that is not driven by a
  ``TRELLIS_FF``, leaves out nets driven by a PLL, clock divider or clock
  buffer, and fails on any other such net or when it finds no boundary at
  all. ``make shell-lock`` runs it on both merged netlists before placing.
* The locked runs use the static placer. Around the locked shell HeAP
  legalised the core into 12% more wire than the static placer (597k against
  547k for the wide variant on seed 1), and router1 had not routed either
  variant on seed 1 after 80 minutes, where the static placer's run routed in
  20 (release run r19 and its probes, run record "Release runs with the shell lock"). With the region
  lock of the second floorplan run the static placer stopped on an assertion
  (``relptr.h:56``, ``index < length``) in its refinement once carry-chain
  cells were bound. It has not stopped so with the committed lock.
* The shell netlist of the variants is the one the lock was made from, and
  nextpnr packs it alike in both. The packer pairs a flip-flop with the LUT
  that drives its data input, and where one LUT or carry output drives several
  flip-flops the first one it meets wins, in an order that differs between the
  variants. A flip-flop packed with its LUT in one variant and fed through the
  slice's M input in the other cannot hold one site in both. After the shell is
  synthesized, ``flow/pair_shell.py`` therefore gives every such flip-flop a
  LUT of its own, a copy of the driving LUT or a buffer behind a carry output.
  A flip-flop with a constant data input, such as the first stage of a reset
  synchronizer, gets a constant LUT of its own too, because nextpnr feeds
  every such input from one shared constant driver that it packs with
  whichever flip-flop it meets first. The shell holds 273 of these LUT4, 68 of
  them constant. The lock records for every flip-flop
  whether it takes ``DI`` or ``M``, and the pre-place script stops nextpnr when
  the design packs a locked flip-flop otherwise.

Three shell outputs into the core are set from logic that the shell also uses
itself, and each has a flip-flop of its own at the boundary:

* ``dp_in_reset`` and ``trig_in_reset`` are clk_ctrl flip-flops behind the
  reset controller's flags (``request | ~released``), so each view follows its
  flag by one cycle. It rises at the edge at which ``request_q`` asserts the
  domain's reset, so a bridge access started in the cycle before is cleared by
  that reset and ends with the same error one cycle later.
* Each view falls one cycle after the controller's flag, at least one cycle
  of the domain's clock and three clk_ctrl cycles after the domain has left
  reset. An apply counts a reset only once it has seen 16 cycles of it after
  writing the bank, more than the release synchronizer and the epoch crossing
  take, so a view that falls late cannot end apply-busy early. A restarted
  trigger engine takes the settings of its first band sample's epoch from
  that epoch's bank, which no apply rewrites while an engine can still take
  that epoch. The trigger settings, and
  with them both trigger sources, arrive one cycle later after a trigger reset.
* ``rec_ready`` is a clk_trig flip-flop set from the record FIFO's free count,
  so it is one cycle older than the count. The FIFO takes at most one
  entry per cycle (``wr_en`` is the single ``rec_valid`` bit), so the count can
  have fallen by one since, and the flip-flop compares with 17 to leave the
  room that 16 left.

The reset controller's sequence and the trigger output gate keep the
controller's own flags, so neither the reset sequence nor the trigger latency
moves. On the netlists of 092a928 at N = 8,192 (``flow/synth_shell.sh``,
``flow/synth.sh`` and ``python3 flow/shell_lock.py --check-boundary``) the
boundary check finds 415 nets between shell and core in the wide variant and
429 in the narrow one, each driven by a flip-flop.

Post-route crossing bounds
--------------------------

nextpnr does not time paths between two clock nets, so
``flow/crossings.py`` finds them in the routed design and bounds their
routed delays. It needs three inputs from one nextpnr run: the routed netlist
(``--write``), the report (``--report``) for the clock constraints and the
cell delays of its critical paths, and the delay of every routed net, which the
same script writes when nextpnr runs it as ``--post-route`` with
``RTSA_NET_DELAYS`` set. The figures of the report's detailed net timings are
arrival times from the launching clock edge, not net delays, so they are not
used.

A crossing is a path from a flip-flop, a block RAM output, a multiplier
output or a LUT RAM read in one clock domain, through LUTs and carry logic, to
an input of a sequential cell in another domain. Its latest arrival is
clock-to-out, routed net delays, LUT delays and setup. Cell delays are taken from the
report's critical paths where they appear there, with floors of 0.40 ns for a
flip-flop clock-to-out, 4.30 ns for EBR and multiplier outputs, 1.00 ns for a
LUT RAM read, 0.40 ns per LUT and 0.30 ns setup. Its earliest arrival uses the
same routed net delays with the fast figures of the Trellis timing database for
speed grade 8:

==============================  =======
Cell delay                      Minimum
==============================  =======
flip-flop clock-to-out          0.33 ns
I/O register clock-to-out       0.35 ns
multiplier output               0.48 ns
EBR output (output register)    0.68 ns
LUT RAM write to read           0.71 ns
LUT or wide-function mux        0.14 ns
carry in to carry out           0.05 ns
==============================  =======

A dual-clock block RAM is a crossing of its own without a path. A domain is
named after the plainest name of its clock net, with ``u_shell.`` removed.

Every crossing must match a row of ``constraints/crossings.tsv``, whose
columns are source domain, destination domain, kind, a pattern for the
destination cell, a pattern for the launching cell and a note. Domains and
cells are shell-style patterns, and ``*`` accepts any launching cell. The
first matching row applies. A source domain written ``NAME@fall`` matches only
launches from flip-flops that the routed netlist clocks on the falling edge of
``NAME`` (``CLKMUX`` inverted), and ``NAME@rise`` only the others. Without an
edge a row matches both. Yosys names a flip-flop after the net it drives,
so held data often arrives at a cell named after its consumer, and such a
crossing is matched on its source. Launches that match different source
patterns are kept apart at an endpoint, so one endpoint can meet two rows. An unlisted crossing, a row that matches nothing,
a domain without a clock constraint and a net without a routed delay each
fail the check.

========  =======================================================  ======================================
Kind      Crossing                                                 Bound
========  =======================================================  ======================================
sync      first stage of a two-flop synchronizer                   one period of the faster clock
reset     reset request into a reset synchronizer                  one period of the faster clock
gray      Gray-coded pointer bit into its synchronizer             one period of the faster clock, and
                                                                   skew among the bits of one pointer
                                                                   below one destination period
phase     toggle or transfer launched on a clock edge that         arrival within the window below
          coincides with a capture edge, taken by a later one
window    pointer launched on the falling edge into a clock        arrival within the window below,
          locked near the rising edge                              counted from the falling edge
data      FIFO word read after its pointer has been synchronized   two destination periods
static    value held stable by a protocol                          two destination periods
late      held value acted on one destination cycle after its      three destination periods
          synchronized strobe
trailing  held value launched one source cycle after its           two destination periods less one
          synchronized strobe                                      source period
ram       dual-clock block RAM                                     listed only
========  =======================================================  ======================================

A phase or window crossing must arrive between two edges of the capturing
clock. Time is counted from the last capture edge at or before the launch,
where the rising edges of the two clocks coincide, so a falling-edge launch
adds half a source period and a falling-edge capture half a destination
period. The earliest arrival less the skew must be at least 0.5 ns, and the
latest arrival without setup plus the skew at most one destination period less
0.5 ns. The 0.5 ns margins stand for the setup and hold time of the capturing
flip-flop. This is the window of "Clocks and resets", Timing windows for the
post-route check, with *s* bounded by the skew.

nextpnr gives the nets of the global clock networks no delay, so the skew
between two networks is not in any routed figure. It is added from ``skew``
lines of the crossing table (``skew``, source pattern, destination pattern,
figure in ns, note). A phase or window row whose clock pair has no skew line
fails the check.

=====================  ==========  =============================================
Clock pair             Skew        Made up of
=====================  ==========  =============================================
``domain_clk[0]``,     1.00 ns     0.50 ns between two global networks and
``clk_dp``                         0.50 ns static phase error of the datapath PLL
``clk_trig``,          0.50 ns     0.50 ns between two global networks
``clk_dp``
=====================  ==========  =============================================

Both figures are assumptions. No skew between two ECP5 primary clock
networks and no static phase error of the ECP5 PLL was found in the public
documentation at hand, so they must be replaced by data sheet figures when
those are known.

Two rows use the windows. The capture FIFO of channel A launches its write
pointer on the falling edge of ``wclk_a`` (``domain_clk[0]@fall``) into
``clk_dp``, which gives an arrival of 4 ns plus the path. The ``trig_phase``
toggle leaves on a rising edge of ``clk_trig`` that coincides with a ``clk_dp``
edge and is taken on the falling edge of ``clk_dp`` (``toggle_fall``), which
also gives 4 ns plus the path. The check reads the capturing edge from the
flip-flop's clock inversion as it reads the launching one, and counts the
arrival from the last capturing edge at or before the launch. The channel B pointer is launched on the falling edge too, but its
synchronizer decides nothing, so it keeps the gray bound.

Not covered
-----------

* The skew figures are assumptions, not data sheet figures.
* A net has one routed figure in nextpnr, used for the earliest and the latest
  arrival alike. The Trellis interconnect database gives fast-corner pip delays
  a median 20% below the slow ones across its pip classes, so the earliest
  arrivals are optimistic by about that much of their routing.
* Only the phase and window kinds are held to an earliest arrival. The other
  kinds print it and are bounded on their latest arrival only.
* Inputs of hard blocks without a clock in nextpnr's model (PLL reset,
  ``CLKDIVF`` reset and ``ALIGNWD``, ``ECLKSYNCB`` stop) are not crossings to
  the script and are not checked.
* Clock nets that carry a bus alias are named after it, so the word clocks
  appear as ``domain_clk[0]`` and ``domain_clk[1]`` in the table.
