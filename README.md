# surabaya-rtsa zoom trigger

The zoom trigger of a spectrum analyzer, for one LFE5U-85F-8 in CABGA381. It takes a
dual 250 MS/s, 14-bit ADC through overlap-save band extraction to band triggers, in
two variants built from one SystemVerilog source: four wideband zoom bands of up to
25 MHz (`VARIANT="wide"`) or sixteen narrowband zoom bands of up to 6 MHz
(`VARIANT="narrow"`). A trigger freezes each band's pretrigger history on chip and
streams the record into the board's 64 MB SDR SDRAM, and a host reads records,
events and registers over gigabit Ethernet (RGMII, UDP). The reference manual is in
`doc/`, starting at `doc/index.rst` with the specification, the datapath arithmetic,
the ports and registers, the record path, the memory and Ethernet chapters, the host
protocol and host program, the clock and reset plan, the pin and bank plan, the
floorplan, the reference model, the test plan and the design review. Run records are
in `runs/`. The host program is in `host/` (`host/rtsa_host --help`).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It lints the RTL with Verilator and Yosys `read_slang` at both frame lengths, runs
the reference-model, flow and host-program tests, checks the documents and the pin
plan, and then runs three stages side by side: the short-frame testbenches of both
variants against the model (`flow/sim.sh`), the planted-fault table
(`flow/faults.py`), and synthesis of both variants at full size, packed with
nextpnr. It needs Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database,
ecppack, Verilator 5, Icarus Verilog and Python 3 with NumPy, pytest and docutils;
`.ci/run` installs what is missing. On this machine it
passed in 13 min 0 s (136 min of processor time) from a clean clone of commit
1671155 with an empty HOME on an otherwise idle machine, and in 15 min 50 s on
b9a7c82 beside the eight place-and-route runs of a release, against 26 min 21 s
on 11b0392 and 28 min 39 s on cba1d5e. Builds and runs share one pool of processors, the top-level
benches build at -O2 and the longest cases start first.

Targets outside CI:

| Command | What it does | Time |
|---|---|---|
| `make sim-full` | the top-level testbench of both variants at N = 8,192 against the model: traffic, latency, resets, clock loss, reconfiguration and the first frame after a reset | about 2 h |
| `make release` | synthesis, placement and routing of both variants on four seeds, the crossing check of every routed run, and the summary of every run | 70 min 42 s for the eight runs side by side (r12 on 592954a) |
| `make ooc` | out-of-context timing of every unit, a third above its clock | about 1 h |
| `make model` | the Murphi models of the host protocol and the record pipeline (installs rumur) | about 8 min |
| `flow/coverage.sh`, `flow/four_state.sh`, `flow/netlist_smoke.sh` | line coverage, the four-state run and the netlist smoke test | see `runs/release_checks.md` |
| `python3 -m pytest -m full model/tests` | the full-size model tests, spur figures included | a few seconds |

`build/` holds every generated file and starts empty. Each stage reruns when the
content of its inputs changes.

## Status

Figures come from the runs named below, whose records are in `runs/`, on the
commits given there. The figures of placement, routing and the full-size runs
come from the RTL of b9a7c82, which holds the framer (12515b1), SDRAM write path
(661e216) and MAC (8a65296) changes that followed the first routed runs. The
latest commit also rewrites the Gray decode of three clock-crossing buffers into
the same function with a shallower LUT structure (58f005b), which has run in CI
but has not been placed.

| Item | State | Figure and run |
|---|---|---|
| Reference model, bit-exact path and double-precision reference | met | fixed-point spurs −83.4 dB (wide) and −85.9 dB (narrow) below a full-scale tone against 80 dB ("Reference model" chapter) |
| Short-frame top-level and unit testbenches, both variants, through the host port and the SDRAM and PHY models | met | 150 passed, 0 failed, no listed miss (CI run of `.ci/run` on b9a7c82, 15 min 50 s) |
| Records compared word by word with the model, re-arm, trigger, record-group, capture and memory resets in mid-record, a region filled, clock loss (R3, R7, R12) | met at N = 512 | top_*_record_* in the same CI run |
| Host protocol at the RGMII pins: counterexample replays (R8, R9), loss, duplication, reordering, every domain reset | met | host_* and top_* in the same CI run |
| Readout payload rate at the minimum gap | met | 119.62 MB/s wide and narrow at N = 8,192, 89 DATA frames, every gap 12 bytes, no other frame between (`runs/fullsize_record.md`, e941b69), against 118 MB/s |
| Record writes and readout together at N = 8,192 | met | 32,000 words written at 124.8 / 124.7 MB/s while the held record was read, SDRAM load 46.7% of the peak (67% of the 70% the memory budget uses), record FIFO peak 344 / 343 of 2,048, both records equal to the model word by word (`runs/fullsize_record.md`, e941b69); at the controller 97.2% data cycles (sdram_streams, 0cacc57) |
| Trigger latency, identical after every reset kind | met | 79.880150 / 79.896150 µs wide and 73.592150 µs plus 16 ns per position narrow at N = 8,192 after power-up, each domain reset, a board reset and clock recovery (`runs/fullsize_top.md`, e941b69) |
| Full-size top-level runs, both variants | met, not repeated on the latest RTL | 16 runs on 16a83ac, every band sample and event equal to the model, and the two latency cases rerun on e941b69 (`runs/fullsize_top.md`); the framer, DMA and MAC changes after e941b69 ran only at N = 512 |
| Protocol models of the host protocol and the record pipeline | met, not rerun | `make model`, five checks, 8 min 15 s (earlier commit, "Host protocol" and "Record path" chapters) |
| Pins and I/O standards of every port | met | `flow/check_pins.py`, 98 ports, 0 problems (same CI run) |
| Planted faults | met | 18 caught, 6 listed as equivalent (`tests/faults.tsv`, same CI run) |
| Line coverage of `rtl/` by the CI tests | met, not rerun | 96.1% against 90% (3220a0e) (`runs/release_checks.md`) |
| Four-state run and netlist smoke test | met, not rerun on the latest RTL | no unknown control output; netlist and RTL agree on 74 arbiter events (`runs/release_checks.md`); four-state run 5 passed on 8a65296 |
| Out-of-context timing of every unit, a third above its clock | not met on one seed | spectrum 169.7 to 190.8 MHz, band path 175.75 / 184.91 MHz, trigger engine 210.7 / 189.5 MHz, pretrigger and packer 167.2 MHz or more on clk_trig; record DMA 187.20 / 178.09 / 181.95 MHz and SDRAM controller 162.44 / 182.92 / 190.95 MHz on clk_mem (661e216, `runs/ooc_clk_mem_pads.md`); host port, MAC and readout FIFO together 178.22 / 177.24 / 186.29 MHz on clk_tx (8a65296, `runs/ooc_clk_tx.md`) |
| Complete design placed and routed, both variants, four seeds | routed, release rule not met | all eight runs route; clk_dp 119.12 to 143.95 MHz (narrow seed 3 below 125), clk_tx 138.97 to 173.13, clk_rx 153.30 to 184.16 MHz against 125; clk_mem 96.45 to 128.37 MHz against 133.33 on every run; every other clock met; no hold violation (`make release`, r12 on 592954a, `runs/pnr_complete.md`) |
| Clock crossings bounded in the routed delays | not met | the check runs after every route; 1,503 to 1,505 failures on every r12 run, 1,488 of them crossings the table does not list (`runs/pnr_complete.md`) |
| Floorplan regions and the shell lock | not met | tools written, not used; only the multipliers are bound to sites |
| Drop-out triggering and holdoff | not started | |

## Known issues

1. The release rule is not met, because clk_mem misses 133.33 MHz on every
   run: 96.45 to 128.37 MHz in `make release` r12 on 592954a, where every other
   clock meets its target on seven of the eight runs (`runs/pnr_complete.md`).
   Narrow seed 3 also misses clk_dp at 119.12 MHz, on the status report from
   the spectrum's frame tag into the configuration block. The
   clk_mem worst paths lie in the SDRAM controller's scheduler (`next_write` to
   `activate`, eight LUTs), in the DMA's region state and record FIFO read
   control, which reach across the placement, and at the pretrigger block RAM
   output, read without its output register. The controller alone reaches
   162.44 MHz on one seed of three out of context (661e216). With the static placer the framer paths from the shell's single
   `adc_valid`, `adc_resync` and `adc_ts` registers, which feed the framers of
   both inputs on opposite sides of the die, were the clk_dp worst paths (8.6 to
   10.3 ns, mostly routing). HeAP placed them within budget in r12, but one
   register per input would remove that dependence. No bitstream was packed,
   because `flow/pnr.sh` packs only a run that meets timing.
2. The clock crossing check (`flow/crossings.py`, now run after every route)
   fails on every routed design: on the r12 runs 1,503 to 1,505 of 2,749
   (wide) and 4,081 (narrow) crossing endpoints. 1,488 of them are crossings
   that `constraints/crossings.tsv` does not list (held data of the register
   bridges and the readout request, the band read launch from clk_dp to
   clk_trig), 13 rows match nothing, and two to four listed crossings exceed
   their bound (on wide seed 1 the record register answer at 12.75 ns against
   7.50 ns and the eye-scan answer at 10.21 ns against 8.00 ns). The table was
   written against the shell stand-in. The
   capture FIFO window of review case R13 and the clk_dp to clk_trig phase
   window are therefore not bounded either. The host port's DATA builder
   samples the readout FIFO's asynchronously reset read-side flags, as the
   crossing table's asynchronous FIFO reset entry allows. nextpnr's ECP5 model
   gives clock nets no delay, so skew is not part of its hold check.
3. The design is placed without the floorplan's regions and without the shell
   lock, so the requirement that every shell cell and I/O register sit in the
   same place in both variants is not met. Only the multipliers are bound to
   sites (`flow/block_sites.py`). The region script could not legalise the
   shell inside its regions, and `shell_control` is 18% over its region in the
   "Floorplan" fill table.
4. Resource use is above the unit table's estimates: 54,315 LUT4 and 140
   multipliers wide, 52,804 LUT4 and 132 multipliers narrow, against 50,400 /
   52,400 LUT4 and 108 / 102 multipliers (`flow/unit_usage.py`,
   `runs/pnr_complete.md`, 658d5d2). Every twiddle point uses a four-multiplier
   complex product (48 multipliers per forward transform against 36), the wide
   inverse transforms are 4,882 LUT4 over, and the host port, the record DMA
   and the shell's glue logic are over their estimates. Both designs hold about
   60,000 flip-flops.
5. The SDRAM read capture meets its window only under the assumption that all
   but ±0.5 ns of the clock-to-pad spread tracks between the forwarded clock and
   the input registers (0.25 ns setup and 0.35 ns hold margin). With the full
   assumed spread it misses by 0.25 ns (setup) and 0.15 ns (hold). Every part,
   board and I/O figure of the budget is an assumption ("Memory", I/O timing
   budget).
6. `trig_in` is synchronized and its level and rising edges are readable
   (STATUS, TRIG_IN), but it starts no trigger or record.
7. Drop-out triggering and holdoff, the addition after the first release, are
   not started.
8. The wide variant's spur margin is 3.4 dB. The worst line sits at the tone
    and is a gain error from coding every unit twiddle as 131,071.
9. The Murphi model of the host protocol has one request outstanding, while
    the testbench's host and the documented host may send trains of up to
    eight. Trains are checked only in simulation (host_traffic and every
    top-level configuration). `make model` was not rerun in this session.
10. The JTAG register master follows public descriptions of the JTAGG
    primitive and has not been checked against the configuration
    documentation. The netlist smoke test runs only the wide variant at
    N = 512.
11. Planted faults F001, F013 and F015 to F018 are listed as equivalent. The argument
    for F018 predates the restructured record DMA of 45bd297 and was not
    checked again.
12. Not checked in the host port: several hosts at once, the host model's
    keepalive timer, and DATA frames of a readout replaced by a newer READOUT.
    The PHY model samples at fixed points, so the Ethernet I/O timing budget is
    not simulated.
13. The Python host program (`host/rtsa_client`) sends a configuration one
    write at a time, not as a request train.
14. The full-size record case covers 1/131 of a region-filling record (32,000
   sample times wide, 8,000 narrow, about 1 ms), one seed per variant, because
   a region-filling record would take about 30 hours of simulation. Its first
   record had a pretrigger history of 2 sample times, no record was read while
   still being written (the device answers an open record with NO_RECORD), and
   neither stream saturated the SDRAM, so the run does not show how close to the
   memory budget's 70% the controller gets. With the specified 50 ms event
   repeat no EVENT frame fell inside the run, so the end-of-run check of
   trigger events at the host is off for that case (`runs/fullsize_record.md`).
15. A unit-level test of the spectrum unit's cut-frame marking is missing; it
    is covered only at the top level and by the framer test. No CI case now
    keeps a record open across a datapath reset, so the dump of the band
    samples recorded after that reset is not exercised.
16. Found by reasoning or in out-of-context runs, and not changed. The
    crossing table's bound for the control frame buffer now equals the minimum
    write-to-read time instead of lying under it. If the record FIFO's
    trigger-side reset lands inside an SDRAM write cycle, the DMA now writes
    the previous word there instead of 0, past the record's length either way
    (not seen in any run). In `flow/tests.sh` a host case's conversion log has
    the name of its run log, so a later filtered run overwrites it. The MAC
    receive buffer's Gray decode, which left clk_rx at 155.04 MHz on one
    out-of-context seed against 167 MHz, is rewritten in 58f005b but was not
    timed again. The DATA builder clears its checksum sums and descriptor
    index both in its LOAD, WAIT and SEND states and on a memory reset, two
    places for one clear. The nextpnr scripts `flow/block_sites.py`,
    `flow/crossings.py`, `flow/floorplan.py` and `flow/shell_lock.py` each
    carry their own copy of the iterator helper `walk`, because nextpnr runs
    each one alone, and `flow/host_link.sv` repeats the shell's wiring of the
    host port, MAC and readout FIFO for its out-of-context run.
