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
passed in 15 min 2 s from a clean clone of commit bfbfa9a with an empty HOME and
the system's Python first on PATH, beside the free placement that made the shell
lock, the coverage run and other work, and in 6 min 7 s on 74ae46a on an
otherwise idle machine. Builds and runs share one pool of processors, the
top-level benches build at -O2 and the longest cases start first.

Targets outside CI:

| Command | What it does | Time |
|---|---|---|
| `make sim-full` | the top-level testbench of both variants at N = 8,192 against the model: traffic, latency, resets, clock loss, reconfiguration and the first frame after a reset | 155 min 31 s at `JOBS=4` beside a release and the release checks (015b26f) |
| `make release` | synthesis, placement and routing of both variants on four seeds around the committed shell lock, the crossing check of every routed run, and the summary of every run with the shell comparison | 75 min 26 s for the eight runs side by side (r23 on 51a0acf) |
| `make shell-lock` | synthesis of both variants, the shell boundary check, a free placement of the wide variant on `LOCK_SEED` and the lock taken from it into `constraints/shell_lock.json` | about 40 min |
| `make ooc` | out-of-context timing of every unit, a third above its clock | about 1 h |
| `make model` | the Murphi models of the host protocol, with request trains, and of the record pipeline (installs rumur) | 12 min 55 s on four threads beside other work (7af16a0) |
| `flow/coverage.sh`, `flow/four_state.sh VARIANT`, `flow/netlist_smoke.sh VARIANT` | line coverage, the four-state run and the netlist smoke test | see `runs/release_checks.md` |
| `python3 -m pytest -m full model/tests` | the full-size model tests, spur figures included | a few seconds |

`build/` holds every generated file and starts empty. Each stage reruns when the
content of its inputs changes.

## Status

Figures come from the runs named below, whose records are in `runs/`, on the
commits given there. The RTL is that of 3a2fffe, on which the full-size runs
and the release checks ran. bfbfa9a adds the shell's pairing LUTs after
synthesis and the lock check, 1f942b6 the lock made again, and 9d3a67b the
static placer for locked runs, on which release run r20 ran. The commits after
it change documents, run records and the placement pictures.

| Item | State | Figure and run |
|---|---|---|
| Reference model, bit-exact path and double-precision reference | met | fixed-point spurs −83.4 dB (wide) and −85.9 dB (narrow) below a full-scale tone against 80 dB ("Reference model" chapter) |
| Short-frame top-level and unit testbenches, both variants, through the host port and the SDRAM and PHY models | met | 160 passed, 0 failed, no listed miss (CI run of `.ci/run` on bfbfa9a, 15 min 2 s beside the lock run) |
| Records compared word by word with the model, re-arm, trigger, record-group, capture and memory resets in mid-record, a region filled, clock loss (R3, R7, R12) | met at N = 512 | top_*_record_* in the same CI run |
| Host protocol at the RGMII pins: counterexample replays (R8, R9), request trains, loss, duplication, reordering, every domain reset | met on the host bench | host_* and top_* in the same CI run; the train replays (host_case_train_*) run on the host bench, which has no variant |
| ADC deskew by the host program's `deskew` command | met at the top level over taps 0 to 15 | top_wide_deskew and top_narrow_deskew in the same CI run, with lane windows in the testbench's ADC model, a lane without a clean tap and a control reset in mid-sweep; host program loopback tests ("Host program", `runs/release_checks.md`) |
| Full-size top-level runs, both variants: traffic, latency, resets, clock loss, reconfiguration, first frame after a reset, record overlap | met | `make sim-full`, 50 passed, 0 failed, every band sample and event equal to the model, 42 min 7 s at `JOBS=4` beside a release (3a2fffe, `runs/fullsize_top.md`) |
| Readout payload rate at the minimum gap | met | 119.62 MB/s wide and narrow at N = 8,192, 89 DATA frames, every gap 12 bytes, no other frame between, against 118 MB/s (record overlap case of the same run) |
| Record writes and readout together at N = 8,192 | met | 32,000 words written at 124.7 MB/s while the held record was read, SDRAM load 46.7% of the peak, record FIFO peak 344 / 345 of 2,048, both records equal to the model word by word (same run) |
| Trigger latency, identical after every reset kind | met | 79.880150 / 79.896150 µs wide and 73.592150 µs plus 16 ns per position narrow at N = 8,192 after power-up, each domain reset, a board reset and clock recovery (same run, unchanged from a66a19e) |
| Protocol models of the host protocol, with request trains of two, and of the record pipeline | met | `make model`, seven checks, no error found, 12 min 55 s on four threads (7af16a0); 12 of 12 bad variants refuted on 67a166a ("Host protocol" and "Record path" chapters, `runs/release_checks.md`) |
| Pins and I/O standards of every port | met | `flow/check_pins.py`, 98 ports, 0 problems (same CI run) |
| I/O timing budget of every external interface, assumed figures marked | met on assumed figures except the SDRAM read capture | ADC capture 0.91 ns of the 2.0 ns bit after deskew ("Clocks and resets"), RGMII 0.2 / 0.5 ns transmit and 0.3 / 0.6 ns receive setup and hold margins and MDIO ("Ethernet"), serial port, trigger in and out ("Ports and registers"); SDRAM read capture missed, known issue 6 |
| Planted faults | met with one listed miss | 23 caught, 6 listed as equivalent, F029 listed as a miss (`tests/faults.tsv`, CI run on bfbfa9a) |
| Line coverage of `rtl/` by the CI tests | met | 97.0% (3,839 of 3,958 lines) against 90% (`flow/coverage.sh`, 3a2fffe, `runs/release_checks.md`) |
| Four-state run and netlist smoke test, both variants | met at N = 512 | four-state run 5 passed in each variant, no unknown control output; netlist and RTL agree on 74 events, 19 trigger edges and 805 SDRAM lines (wide) and on 27 events, 24 edges and 839 SDRAM lines (narrow) (3a2fffe, `runs/release_checks.md`) |
| Out-of-context timing of every unit, a third above its clock | met | spectrum 206.74 / 216.17 / 204.67 MHz, band inverse transform 189.57 / 177.97 / 184.64 wide and 199.68 / 207.64 / 213.40 narrow (88f9a04, `runs/ooc_butterfly_ram.md`, `runs/ooc_spectrum.md`); band selector 202.72 to 222.42 (44c194a, `runs/ooc_band_path.md`); record DMA 187.62 / 184.98 / 197.90 at 178 MHz (363a645, `runs/ooc_rec_dma_paths.md`); capture to clk_dp 182.88 to 195.43 (4e75aa7, `runs/framer_timing.md`); framer 191.61 / 189.29 / 194.25 (31a7e42); trigger engine 210.7 / 189.5 MHz (`runs/ooc_trigger_engine.md`); SDRAM controller 216.83 / 212.86 / 210.93 MHz (9135099); host port, MAC and readout FIFO 178.22 / 177.24 / 186.29 MHz on clk_tx (8a65296) |
| Complete design placed and routed with the shell lock, both variants, four seeds | met | release run r20 on 9d3a67b: all eight runs meet every clock with no hold violation, release rule met for both variants; clk_dp 133.35 to 135.61 MHz wide and 128.01 to 130.82 narrow against 125, clk_mem 152.46 to 165.81 against 133.33; 1,863 to 3,494 s a run, 62 minutes for `make release` (`runs/shell_lock_release.md`) |
| Clock crossings bounded in the routed delays, with the R13 and phase windows | met | `flow/crossings.py` on every r20 run, 0 failures among 2,732 endpoints wide and 4,064 narrow, channel A pointer arriving 3.85 to 6.11 ns and the `trig_phase` toggle 4.57 to 5.64 ns in their 0.50 to 7.50 ns windows with the assumed skews (`runs/shell_lock_release.md`) |
| Shell lock: every shell cell and I/O register in the same place in both variants | met | 25,462 cells of which 180 I/O in `constraints/shell_lock.json` (`make shell-lock`, 1f942b6); `flow/compare_shell.py` finds 0 of 25,282 shell cells and 180 I/O cells differing on all 16 wide and narrow pairs of r20, and the release rule fails with one shell flip-flop moved in a copy of r20 |
| External trigger input as a trigger source | not met | `trig_in` is counted but starts nothing (known issue 7) |
| Drop-out triggering and holdoff | not started | |

## Known issues

1. The locked release (r20, 9d3a67b) meets the release rule on the static
   placer. With HeAP, as before 9d3a67b, router1 had not routed either
   variant on seed 1 after 80 minutes (r18 and r19), and two earlier locked
   releases failed on a shell flip-flop packed otherwise in the narrow variant
   (r16 and r17, fixed in bfbfa9a). The smallest margin of r20 is clk_dp at
   2.4% (narrow seed 3). No bitstream was loaded into a device ("Release runs
   with the shell lock" run record).
2. The shell regions of "Floorplan" legalise the shell alone, but inside them
   the shell misses clk_dp (77.63 MHz), wclk_a (83.26 MHz) and clk_mem
   (102.36 MHz), so the lock is taken from a complete wide placement instead
   and the shell's cells sit among the core's rather than in regions of their
   own (`runs/floorplan_second.md`). Keeping the shell's slices for the shell
   lowered nextpnr's clk_dp estimate after placement from 94 to 104 MHz (r16)
   to 74 to 92 MHz (r17), so it was taken out again.
3. Three shell outputs are combinational (`dp_in_reset`, `trig_in_reset`
   from LUTs and `rec_ready` from a carry), against the floorplan's rule that
   every signal between shell and core leaves a flip-flop. Each feeds only
   core LUTs, so the lock still applies, and the boundary check lists them as
   waived. Registering them would delay the in-reset flags and the record
   FIFO's ready by a cycle. `flow/pair_shell.py` adds 205 LUT4 to the shell
   so that both variants pack it alike. The netlist smoke test synthesizes
   the design in one piece and does not include them.
4. The crossing check adds assumed skews between the clock networks (1.00 ns
   from the word clock of channel A to clk_dp, 0.50 ns from clk_trig), because
   nextpnr gives clock nets no delay and no ECP5 figure was found. The earliest
   arrivals use the routed delays unchanged, which the fast pip delays of the
   Trellis database put about 20% lower. The `trig_phase` toggle is taken on the
   falling clk_dp edge (034d604), because with a rising-edge capture its hold
   side failed the assumed skew on the stand-in shell (0.37 ns against 0.50 ns).
   The host port's DATA builder samples the readout FIFO's asynchronously reset
   read-side flags, as the crossing table's asynchronous FIFO reset entry allows.
5. Resource use is above the unit table's estimates: 54,630 LUT4, 176 EBR and
   140 multipliers wide, 53,157 LUT4, 166 EBR and 132 multipliers narrow,
   against 50,400 / 52,400 LUT4, 150 / 142 EBR and 108 / 102 multipliers
   (`flow/unit_usage.py` on the netlists of bfbfa9a, `runs/shell_lock_release.md`). Every
   twiddle point uses a four-multiplier complex product (48 multipliers per
   forward transform against 36), the butterfly delay lines of 64 entries or
   more read through block RAM output registers, the wide inverse transforms
   are 4,881 LUT4 over, and the host port, the record DMA and the shell's glue
   logic are over their estimates. Both designs hold about 59,500 flip-flops.
6. The SDRAM read capture meets its window only under the assumption that all
   but ±0.5 ns of the clock-to-pad spread tracks between the forwarded clock and
   the input registers. With the full assumed spread it misses by 0.25 ns
   (setup) and 0.15 ns (hold), because the data window is 0.4 ns narrower than
   the input register needs, so no fixed capture phase or input delay closes
   it. A read calibration at start-up that steps the memory PLL's phase would
   leave 0.21 ns either side, if no more than ±0.5 ns of drift follows the
   calibration. It is not built. Every part, board and I/O figure of the budget
   is an assumption ("Memory", I/O timing budget).
7. `trig_in` is synchronized and its level and rising edges are readable
   (STATUS, TRIG_IN), but it starts no trigger or record.
8. Drop-out triggering and holdoff, the addition after the first release, are
   not started.
9. The wide variant's spur margin is 3.4 dB. The worst line sits at the tone
   and is a gain error from coding every unit twiddle as 131,071.
10. The host protocol model checks trains of two requests, not the eight that
    the host may send. Each train run leaves out either the host restart or the
    control reset, to stay under five minutes on four threads. The
    counterexample replays run on the host bench, which has no variant, and not
    in the wide or narrow top level.
11. The JTAG register master follows public descriptions of the JTAGG
    primitive and has not been checked against the configuration
    documentation. The netlist smoke test and the four-state run use
    N = 512. The block RAM model of the netlist runs loads no initial
    contents, so no netlist simulation reads a twiddle table placed as
    DP16KD; the N = 512 netlists have none. The tables' contents are computed
    at synthesis in `fft_twiddle` and compared with the table files in every
    simulation.
12. Planted faults F001, F013 and F015 to F018 are listed as equivalent, F018
    with its argument against the record DMA of b26c06b ("Test plan", Planted
    faults). F029 is a listed miss: it empties the block loop of `ram_tdp`,
    which exists only under SYNTHESIS, and no CI check counts the placed
    blocks.
13. Not checked in the host port: several hosts at once, the host model's
    keepalive timer, and DATA frames of a readout replaced by a newer READOUT.
    The PHY model samples at fixed points, so the Ethernet I/O timing budget is
    not simulated. The RGMII receive budget assumes that RXC and the data are
    balanced at the IDDRX1F cells, but the receive pins have no input delay and
    no tool here measures the clock path.
14. The host program sends configurations as request trains of up to eight, but
    they are tested only against the reference device over the loopback
    server. Its deskew command has run only against that server. The top-level
    deskew cases run the testbench's own copy of the procedure over taps 0 to
    15, and the dwell has not been related to a bit error rate.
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
    (not seen in any run). A record-group reset in the exact cycle of a write
    burst request could let that burst be taken behind the header, which no
    test reaches. The DATA builder clears its checksum sums and descriptor
    index both in its LOAD, WAIT and SEND states and on a memory reset, two
    places for one clear. The nextpnr scripts `flow/block_sites.py`,
    `flow/crossings.py`, `flow/floorplan.py` and `flow/shell_lock.py` each
    carry their own copy of the iterator helper `walk`, because nextpnr runs
    each one alone, `flow/host_link.sv` repeats the shell's wiring of the host
    port, MAC and readout FIFO for its out-of-context run, and
    `flow/place_shell.sh` repeats the set-up of `flow/synth.sh`. The band
    selector's epoch flag copies and the shell's per-input strobe copies
    (`dp_strobes`) rely on a `keep` attribute to stay apart. The record DMA's
    capture state keeps a six-LUT cone, its release match and region-state
    enables four, and the arbiter's take reaches the header fetch in five; the
    SDRAM controller keeps paths of five LUT levels.
18. Changes of the record path since e941b69 move some events by a cycle: a
    record opens a cycle after its last start entry (CAP_TAKE), a record FIFO
    entry is fetched a cycle later, the DMA sees the record register strobe a
    cycle after the bridge, and a release takes effect at the second clk_mem
    edge after its strobe (363a645). The SDRAM scheduler decides from
    conditions registered a cycle ahead, so the first write word is taken in
    the sixth cycle and the first read word returns in the twelfth, and 16-word
    bursts reach 70% data cycles at worst ("Memory" chapter).
19. The ADC capture works only after per-lane deskew, and the budget's
    converter, board, clock-path and DELAYF-step figures are assumptions. The
    eye monitor takes each lane's carry from the lower lanes of the previous
    sample, so a lane outside its eye also charges mismatches to the lanes
    above it. The deskew command therefore sweeps the lanes in order, and a
    lane above a failed one is not measured.
