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
passed in 6 min 7 s from a clean clone of commit 74ae46a with an empty HOME on
an otherwise idle machine, in 10 min 55 s on f613507 with the system's Python
first on PATH, which takes NumPy, pytest and docutils from Debian's packages,
and in 10 min 58 s on a66a19e beside the eight
place-and-route runs of release run r14, and in 11 min 0 s on 36985e1 beside
those of r13. Builds and runs share one pool of processors, the
top-level benches build at -O2 and the longest cases start first.

Targets outside CI:

| Command | What it does | Time |
|---|---|---|
| `make sim-full` | the top-level testbench of both variants at N = 8,192 against the model: traffic, latency, resets, clock loss, reconfiguration and the first frame after a reset | 36 min 36 s at `JOBS=5` beside a release (a66a19e) |
| `make release` | synthesis, placement and routing of both variants on four seeds, the crossing check of every routed run, and the summary of every run | 66 min 7 s for the eight runs side by side (r14 on a66a19e) |
| `make ooc` | out-of-context timing of every unit, a third above its clock | about 1 h |
| `make model` | the Murphi models of the host protocol and the record pipeline (installs rumur) | 2 min 24 s on 15 threads (fabd30a) |
| `flow/coverage.sh`, `flow/four_state.sh`, `flow/netlist_smoke.sh` | line coverage, the four-state run and the netlist smoke test | see `runs/release_checks.md` |
| `python3 -m pytest -m full model/tests` | the full-size model tests, spur figures included | a few seconds |

`build/` holds every generated file and starts empty. Each stage reruns when the
content of its inputs changes.

## Status

Figures come from the runs named below, whose records are in `runs/`, on the
commits given there. Placement and routing, the full-size runs and the release
checks come from commit a66a19e (release run r14). The commits after it change
only documents, run records and the name of one log in the test list.

| Item | State | Figure and run |
|---|---|---|
| Reference model, bit-exact path and double-precision reference | met | fixed-point spurs −83.4 dB (wide) and −85.9 dB (narrow) below a full-scale tone against 80 dB ("Reference model" chapter) |
| Short-frame top-level and unit testbenches, both variants, through the host port and the SDRAM and PHY models | met | 150 passed, 0 failed, no listed miss (CI run of `.ci/run` on a66a19e, 10 min 58 s) |
| Records compared word by word with the model, re-arm, trigger, record-group, capture and memory resets in mid-record, a region filled, clock loss (R3, R7, R12) | met at N = 512 | top_*_record_* in the same CI run |
| Host protocol at the RGMII pins: counterexample replays (R8, R9), loss, duplication, reordering, every domain reset | met | host_* and top_* in the same CI run |
| Full-size top-level runs, both variants: traffic, latency, resets, clock loss, reconfiguration, first frame after a reset, record overlap | met | `make sim-full`, 50 passed, 0 failed, every band sample and event equal to the model (a66a19e, `runs/fullsize_top.md`) |
| Readout payload rate at the minimum gap | met | 119.62 MB/s wide and narrow at N = 8,192, 89 DATA frames, every gap 12 bytes, no other frame between, against 118 MB/s (record overlap case, a66a19e, `runs/fullsize_record.md`) |
| Record writes and readout together at N = 8,192 | met | 32,000 words written at 124.7 MB/s while the held record was read, SDRAM load 46.7% of the peak (67% of the 70% the memory budget uses), record FIFO peak 345 / 344 of 2,048, both records equal to the model word by word (same run); at the controller 96.5% data cycles on alternating 256-word bursts (SDRAM smoke bench on the scheduler of 9135099, "Memory" chapter) |
| Trigger latency, identical after every reset kind | met | 79.880150 / 79.896150 µs wide and 73.592150 µs plus 16 ns per position narrow at N = 8,192 after power-up, each domain reset, a board reset and clock recovery (same full-size run) |
| Protocol models of the host protocol and the record pipeline | met | `make model`, five checks, no error found, 2 min 24 s with the rumur install on fabd30a, whose RTL and models are those of a66a19e ("Host protocol" and "Record path" chapters, `runs/release_checks.md`) |
| Pins and I/O standards of every port | met | `flow/check_pins.py`, 98 ports, 0 problems (CI run on a66a19e) |
| Planted faults | met | 18 caught, 6 listed as equivalent (`tests/faults.tsv`, same CI run) |
| Line coverage of `rtl/` by the CI tests | met | 96.1% (3,772 of 3,924 lines) against 90% (`flow/coverage.sh`, a66a19e, `runs/release_checks.md`) |
| Four-state run and netlist smoke test | met | four-state run 5 passed, no unknown control output; netlist and RTL agree on 74 events, 19 trigger edges and 805 SDRAM lines (a66a19e, `runs/release_checks.md`) |
| Out-of-context timing of every unit, a third above its clock | not met on one seed | spectrum 158.48 / 175.72 / 179.05 MHz (seed 1 below 167), band inverse transform 206.19 / 216.03 / 216.45 narrow and 181.19 / 192.64 wide (9c8a7f3, `runs/ooc_butterfly_ram.md`); band selector 179.05 to 198.57, pretrigger 288.77 MHz or more on clk_mem (068e20c, 07bbb04, `runs/ooc_dp_paths.md`); framer 191.61 / 189.29 / 194.25 (31a7e42, `runs/framer_timing.md`); trigger engine 210.7 / 189.5 MHz (`runs/ooc_trigger_engine.md`); record DMA 185.84 / 198.73 / 186.43 MHz at 178 MHz (0c3eccc, `runs/ooc_rec_dma_paths.md`); SDRAM controller 216.83 / 212.86 / 210.93 MHz (9135099, `runs/ooc_sdram_sched.md`); host port, MAC and readout FIFO together 178.22 / 177.24 / 186.29 MHz on clk_tx (8a65296, `runs/ooc_clk_tx.md`) |
| Complete design placed and routed, both variants, four seeds | met | every clock met on all eight runs, no hold violation, bitstream packed for each: clk_dp 131.03 to 141.60, clk_tx 149.75 to 181.65, clk_rx 185.77 to 208.99, word clocks 176.34 to 206.87 MHz against 125; clk_mem 136.05 to 155.98 MHz against 133.33; clk_trig 114.88 to 126.57 and clk_ctrl 99.41 to 110.34 MHz against 62.5; jtck 206.36 to 265.82 MHz against 25 (`make release`, r14 on a66a19e, `runs/pnr_complete.md`) |
| Clock crossings bounded in the routed delays | met | `flow/crossings.py` after every route, 0 failures among 2,749 (wide) and 4,081 (narrow) crossing endpoints on every r14 run (same release run) |
| Floorplan regions and the shell lock | not met | tools written, not used; only the multipliers are bound to sites |
| Drop-out triggering and holdoff | not started | |

## Known issues

1. The release rule is met in r14 (a66a19e) on every seed of both variants, but
   with little margin on some runs: clk_mem 136.05 MHz on narrow seed 3 (2.0%
   above 133.33 MHz) and clk_dp 131.03 MHz on wide seed 4 (4.8% above
   125 MHz). The clk_mem worst paths lie in the record DMA and its readout
   engine (descriptor select, `cap_cmd_req` to the capture state,
   `region_mask` to `frozen`, `mark_flags` to `region_state`), four to seven
   LUTs with 5 to 6 ns of routing. The clk_dp worst path is the band selector's
   window block RAM, read without its output register, on six runs, and on
   two the framer's write address enable, six LUTs from the shell's single
   `adc_valid` and `trig_phase` registers, which feed the framers of both
   inputs on opposite sides of the die (`runs/pnr_complete.md`). The packed
   bitstreams were not loaded into a device.
2. Out of context the spectrum unit misses 167 MHz on seed 1 (158.48 MHz, the
   bank RAM read into `held_b`) and passes on seeds 2 and 3 (9c8a7f3,
   `runs/ooc_butterfly_ram.md`). Reading the bank RAMs through their output
   register was tried and not kept (`runs/ooc_butterfly_ram.md`). `flow/ooc.sh`
   times every clock of a unit at the unit's frequency, so a clk_trig path of
   a unit with two clocks can be reported failing although clk_trig runs at
   62.5 MHz.
3. The crossing check passes, but nextpnr's ECP5 model gives clock nets no
   delay, so skew is not part of its hold check or of the routed crossing
   delays. The host port's DATA builder samples the readout FIFO's
   asynchronously reset read-side flags, as the crossing table's asynchronous
   FIFO reset entry allows.
4. The design is placed without the floorplan's regions and without the shell
   lock, so the requirement that every shell cell and I/O register sit in the
   same place in both variants is not met. Only the multipliers are bound to
   sites (`flow/block_sites.py`). The region script could not legalise the
   shell inside its regions, and `shell_control` is 18% over its region in the
   "Floorplan" fill table.
5. Resource use is above the unit table's estimates: 54,351 LUT4, 176 EBR and
   140 multipliers wide, 52,864 LUT4, 166 EBR and 132 multipliers narrow,
   against 50,400 / 52,400 LUT4, 150 / 142 EBR and 108 / 102 multipliers
   (`flow/unit_usage.py` on the r14 netlists, `runs/pnr_complete.md`). Every
   twiddle point uses a four-multiplier complex product (48 multipliers per
   forward transform against 36), the butterfly delay lines of 64 entries or
   more read through block RAM output registers, the wide inverse transforms
   are 4,881 LUT4 over, and the host port, the record DMA (about 3,700 LUT4 and
   462 carry cells) and the shell's glue logic are over their estimates. Both
   designs hold about 59,500 flip-flops.
6. The SDRAM read capture meets its window only under the assumption that all
   but ±0.5 ns of the clock-to-pad spread tracks between the forwarded clock and
   the input registers (0.25 ns setup and 0.35 ns hold margin). With the full
   assumed spread it misses by 0.25 ns (setup) and 0.15 ns (hold). Every part,
   board and I/O figure of the budget is an assumption ("Memory", I/O timing
   budget).
7. `trig_in` is synchronized and its level and rising edges are readable
   (STATUS, TRIG_IN), but it starts no trigger or record.
8. Drop-out triggering and holdoff, the addition after the first release, are
   not started.
9. The wide variant's spur margin is 3.4 dB. The worst line sits at the tone
    and is a gain error from coding every unit twiddle as 131,071.
10. The Murphi model of the host protocol has one request outstanding, while
    the testbench's host and the documented host may send trains of up to
    eight. Trains are checked only in simulation (host_traffic and every
    top-level configuration). `make model` passed on fabd30a, which
    carries the models of release run r14.
11. The JTAG register master follows public descriptions of the JTAGG
    primitive and has not been checked against the configuration
    documentation. The netlist smoke test runs only the wide variant at
    N = 512.
12. Planted faults F001, F013 and F015 to F018 are listed as equivalent. The argument
    for F018 predates the restructured record DMA of 45bd297 and was not
    checked again.
13. Not checked in the host port: several hosts at once, the host model's
    keepalive timer, and DATA frames of a readout replaced by a newer READOUT.
    The PHY model samples at fixed points, so the Ethernet I/O timing budget is
    not simulated.
14. The Python host program (`host/rtsa_client`) sends a configuration one
    write at a time, not as a request train.
15. The full-size record case covers 1/131 of a region-filling record (32,000
   sample times wide, 8,000 narrow, about 1 ms), one seed per variant, because
   a region-filling record would take about 30 hours of simulation. Its first
   record had a pretrigger history of 2 sample times, no record was read while
   still being written (the device answers an open record with NO_RECORD), and
   neither stream saturated the SDRAM, so the run does not show how close to the
   memory budget's 70% the controller gets. With the specified 50 ms event
   repeat no EVENT frame fell inside the run, so the end-of-run check of
   trigger events at the host is off for that case (`runs/fullsize_record.md`).
16. A unit-level test of the spectrum unit's cut-frame marking is missing; it
    is covered only at the top level and by the framer test. No CI case now
    keeps a record open across a datapath reset, so the dump of the band
    samples recorded after that reset is not exercised.
17. Found by reasoning or in out-of-context runs, and not changed. The
    crossing table's bound for the control frame buffer equals the minimum
    write-to-read time instead of lying under it. If the record FIFO's
    trigger-side reset lands inside an SDRAM write cycle, the DMA writes the
    previous word there instead of 0, past the record's length either way
    (not seen in any run). The DATA builder clears its checksum sums and
    descriptor index both in its LOAD, WAIT and SEND states and on a memory
    reset, two places for one clear. The nextpnr scripts
    `flow/block_sites.py`, `flow/crossings.py`, `flow/floorplan.py` and
    `flow/shell_lock.py` each carry their own copy of the iterator helper
    `walk`, because nextpnr runs each one alone, and `flow/host_link.sv`
    repeats the shell's wiring of the host port, MAC and readout FIFO for its
    out-of-context run. The band selector's epoch flag copies rely on a
    `keep` attribute to stay apart. The record DMA's release logic into the
    frozen flags was not timed out of context, and the SDRAM controller keeps
    paths of five LUT levels (burst registers, stored conditions and
    `refresh_due` into the command address, activate timer reload).
18. Changes of the record path since e941b69 move some events by a cycle: a
    record opens a cycle after its last start entry (CAP_TAKE), a record FIFO
    entry is fetched a cycle later, and the DMA sees the record register
    strobe a cycle after the bridge. The SDRAM scheduler decides from
    conditions registered a cycle ahead, so the first write word is taken in
    the sixth cycle and the first read word returns in the twelfth, and
    16-word bursts reach 70% data cycles at worst ("Memory" chapter).
