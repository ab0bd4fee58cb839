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
passed in 26 min 21 s (131 min of processor time) from a clean clone of commit
11b0392 with an empty HOME, while other jobs kept 9 to 18 processes running on
the 15 cores, against 28 min 39 s (184 min) on cba1d5e beside one other
simulation job, so it is above the twenty minutes that CI aims at (see known
issues).

Targets outside CI:

| Command | What it does | Time |
|---|---|---|
| `make sim-full` | the top-level testbench of both variants at N = 8,192 against the model: traffic, latency, resets, clock loss, reconfiguration and the first frame after a reset | about 2 h |
| `make release` | synthesis, placement and routing of both variants on four seeds, the crossing check of every routed run, and the summary of every run | about 1 h 10 min with the eight runs side by side (@R12TIME@) |
| `make ooc` | out-of-context timing of every unit, a third above its clock | about 1 h |
| `make model` | the Murphi models of the host protocol and the record pipeline (installs rumur) | about 8 min |
| `flow/coverage.sh`, `flow/four_state.sh`, `flow/netlist_smoke.sh` | line coverage, the four-state run and the netlist smoke test | see `runs/release_checks.md` |
| `python3 -m pytest -m full model/tests` | the full-size model tests, spur figures included | a few seconds |

`build/` holds every generated file and starts empty. Each stage reruns when the
content of its inputs changes.

## Status

Figures come from the runs named below, whose records are in `runs/`, on the
commits given there. The RTL of the latest commit is that of b9a7c82, which
holds the framer (12515b1), SDRAM write path (661e216) and MAC (8a65296)
changes that followed the first routed runs.

| Item | State | Figure and run |
|---|---|---|
| Reference model, bit-exact path and double-precision reference | met | fixed-point spurs −83.4 dB (wide) and −85.9 dB (narrow) below a full-scale tone against 80 dB ("Reference model" chapter) |
| Short-frame top-level and unit testbenches, both variants, through the host port and the SDRAM and PHY models | met | @CI@ |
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
| Complete design placed and routed, both variants, four seeds | @PNRSTATE@ | @PNR@ |
| Clock crossings bounded in the routed delays | not met | the check runs after every route; 1,505 / 1,506 failures on the r11 runs, nearly all crossings the table does not list (`runs/pnr_complete.md`) |
| Floorplan regions and the shell lock | not met | tools written, not used; only the multipliers are bound to sites |
| Drop-out triggering and holdoff | not started | |

## Known issues

1. The complete design has not been placed and routed. In `make release` on
   658d5d2 (`runs/pnr_complete.md`) the wide seeds 1 to 3 were still in their
   first legalisation after 1 h 46 min, and wide seed 4 and the four narrow
   seeds placed in 47 to 60 minutes but did not finish routing: router2's
   overused wires stopped falling at 24,000 to 28,000, and router1 in an earlier run
   routed about 1,100 arcs a minute with 111,791 left. The estimates after
   placement miss clk_dp, clk_mem and clk_tx by far (77.85 to 102.15, 77.77 to
   91.90 and 104.07 to 108.12 MHz against 125, 133.33 and 125 MHz). The cause
   is congestion at 72% of the device's LUTs and flip-flops with no floorplan
   regions. So no post-route frequency, hold figure, bitstream or placement of
   the complete design exists, the release rule is not met for either variant,
   and the runs of the earlier, smaller design (`runs/pnr_first.md`) no longer
   stand for it.
2. The design is placed without the floorplan's regions and without the shell
   lock, so the requirement that every shell cell and I/O register sit in the
   same place in both variants is not met. The region script could not
   legalise the shell inside its regions, and `shell_control` is 18% over its
   region in the "Floorplan" fill table.
3. Resource use is above the unit table's estimates: 54,315 LUT4 and 140
   multipliers wide, 52,804 LUT4 and 132 multipliers narrow, against 50,400 /
   52,400 LUT4 and 108 / 102 multipliers (`flow/unit_usage.py`,
   `runs/pnr_complete.md`). Every twiddle point uses a four-multiplier complex
   product (48 multipliers per forward transform against 36), the wide inverse
   transforms are 4,882 LUT4 over, and the host port, the record DMA and the
   shell's glue logic are over their estimates. Both designs hold about 60,000
   flip-flops.
4. The static placer does not converge on this design (block RAM overlap stuck
   at 18%), and the HeAP placer's default limit on legalisation attempts
   overflows at this size, so `flow/pnr.sh` uses HeAP with that limit removed.
5. CI took 26 min 21 s (131 min of processor time) on 11b0392, against the
   twenty minutes it aims at and 28 min 39 s (184 min) on cba1d5e. It ran from a
   clean clone with an empty HOME while other jobs kept 9 to 18 processes
   running on the 15 cores, and the one-minute load average was 11 to 35
   (median 27) with its own jobs. The simulation stage is the longest chain. Its
   three first top-level builds took about 8 minutes each for under 4 minutes of
   processor time, and the narrow record_clock_loss run then took 886 s for
   364 s of processor time. In that run the 35 top-level runs took 3,508 s of
   processor time at -O2 (5,714 s at -Os on cba1d5e), the 22 testbench builds
   1,770 s, and the planted faults ended after 763 s, inside the simulation
   stage. The build order of 150c9d9, which starts the wide region and tRCD
   builds before the runs, was checked on three cores only. The idle-machine
   time has not been measured.
6. No post-route bound has been checked for any clock crossing, including the
   capture FIFO sampling window of review case R13, the clk_dp to clk_trig
   phase window and the two reset synchronizers added for the trigger and
   record-closed event crossings. The host port's DATA builder samples the
   readout FIFO's asynchronously reset read-side flags, as the crossing table's
   asynchronous FIFO reset entry allows. nextpnr's ECP5 model gives clock nets
   no delay, so skew is not part of its hold check.
7. The SDRAM read capture meets its window only under the assumption that all
   but ±0.5 ns of the clock-to-pad spread tracks between the forwarded clock and
   the input registers (0.25 ns setup and 0.35 ns hold margin). With the full
   assumed spread it misses by 0.25 ns (setup) and 0.15 ns (hold). Every part,
   board and I/O figure of the budget is an assumption ("Memory", I/O timing
   budget).
8. `trig_in` is synchronized and its level and rising edges are readable
   (STATUS, TRIG_IN), but it starts no trigger or record.
9. Drop-out triggering and holdoff, the addition after the first release, are
   not started.
10. The wide variant's spur margin is 3.4 dB. The worst line sits at the tone
    and is a gain error from coding every unit twiddle as 131,071.
11. The Murphi model of the host protocol has one request outstanding, while
    the testbench's host and the documented host may send trains of up to
    eight. Trains are checked only in simulation (host_traffic and every
    top-level configuration). `make model` was not rerun in this session.
12. The JTAG register master follows public descriptions of the JTAGG
    primitive and has not been checked against the configuration
    documentation. The netlist smoke test runs only the wide variant at
    N = 512.
13. Planted faults F001, F013 and F015 to F018 are listed as equivalent. The argument
    for F018 predates the restructured record DMA of 45bd297 and was not
    checked again.
14. Not checked in the host port: several hosts at once, the host model's
    keepalive timer, and DATA frames of a readout replaced by a newer READOUT.
    The PHY model samples at fixed points, so the Ethernet I/O timing budget is
    not simulated.
15. The Python host program (`host/rtsa_client`) sends a configuration one
    write at a time, not as a request train.
16. No full-size record has been written and read back at the top level, so
    the record write rate, the readout payload rate with its frame count and
    gap, the peak record FIFO fill and the word comparison at N = 8,192 are not
    measured there. The combined rate and efficiency come from the SDRAM
    controller's own bench, and the readout rate from host_rate at N = 512.
17. The full-size runs were last made on 16a83ac, before the fixes of the
    board-reset latency (b8cb5c4, 8f83983), and both latency cases failed
    there. They have not been rerun. A full-size run then took about 35 minutes
    of wall time, most of it the 8,212 register writes of the configuration sent
    one at a time; the configuration now goes as a request train.
18. A unit-level test of the spectrum unit's cut-frame marking is missing; it
    is covered only at the top level and by the framer test. No CI case now
    keeps a record open across a datapath reset, so the dump of the band
    samples recorded after that reset is not exercised.
