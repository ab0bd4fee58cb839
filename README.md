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
`.ci/run` installs what is missing. From a clean clone of eb29f0b with an
empty HOME it passed in 24 min 34 s beside the line coverage run and one
routing run (206 passed, 0 failed, 36 faults caught, 7 stages). From a clean clone of b6c93bb
it passed in 22 min 5 s on an otherwise idle machine with 15
processors (194 passed, 0 failed, 36 faults caught, 7 stages), and on 0d73762,
whose code is the same, in 23 min 40 s beside release run r25. From a clean
clone of 65eb623 it passed in 33 min 59 s beside the coverage and model runs, and on
babec58 on an otherwise idle machine it took 32 min 2 s, with both deskew
top-level cases stopped at the 900 s limit they had then (known issue 24). It
passed in 15 min 2 s on bfbfa9a, before the external trigger and read
calibration cases, beside other work. Builds and runs share one pool of processors, the
top-level benches build at -O2 and the longest cases start first.

Targets outside CI:

| Command | What it does | Time |
|---|---|---|
| `make sim-full` | the top-level testbench of both variants at N = 8,192 against the model: traffic, latency, resets, clock loss, reconfiguration and the first frame after a reset | 155 min 31 s at `JOBS=4` beside a release and the release checks (015b26f) |
| `make release` | synthesis, placement and routing of both variants on four seeds around the committed shell lock, the crossing check of every routed run, and the summary of every run with the shell comparison | 75 min 26 s for the eight runs side by side (r23 on 51a0acf) |
| `make shell-lock` | synthesis of both variants, the shell boundary check, a free placement of the wide variant on `LOCK_SEED` and the lock taken from it into `constraints/shell_lock.json` | about 40 min |
| `make ooc` | out-of-context timing of every unit, a third above its clock | about 1 h |
| `make model` | the Murphi models of the host protocol, with request trains, and of the record pipeline (installs rumur) | 9 min 43 s on four threads beside the coverage run (1083493) |
| `flow/coverage.sh`, `flow/four_state.sh VARIANT`, `flow/netlist_smoke.sh VARIANT` | line coverage, the four-state run and the netlist smoke test | see `runs/release_checks.md` |
| `python3 -m pytest -m full model/tests` | the full-size model tests, spur figures included | a few seconds |

`build/` holds every generated file and starts empty. Each stage reruns when the
content of its inputs changes.

## Release 1.0

Release 1.0 is commit 4855641, which added the line coverage and protocol
model results to this section. Its RTL, testbenches and test list are those of
015b26f, on which the simulations and release checks ran, and its placement
flow is that of 51a0acf, on which release run r23 ran from a clean clone. Line
coverage and `make model` ran on 1083493, whose RTL and tests are those of
015b26f with the deskew limits of 65eb623. Between them and the release commit lie the
block RAM sites of the inverse transforms (51a0acf), the model copy of the
four-state script (dd83528), the time limits of the deskew cases (65eb623) and
documents and run records.

Both variants meet every clock around one shell lock, wide on all four seeds
and narrow on seeds 1 and 3, with the shell comparison, the crossing check and
the R13 window passed on every run. The full-size runs, the netlist smoke tests
and the four-state runs of both variants pass. Open are the SDRAM read capture
budget, which three attempts have missed (known issue 6), drop-out triggering
and holdoff (known issue 8), which follow this release, the findings of the
late review of the external trigger, the deskew support and the read
calibration, whose fixes are proposed (known issues 20 and 21), and the CI
time (known issue 24). Line coverage is 97.1% with every run passing, and the
seven protocol model checks find no error within their five-minute limit. No
bitstream has been loaded into a device.

## After release 1.0

Three findings of the late review and two faults of the configuration epochs
and clock events are fixed on main after the release, and the shell lock was
made again for the shell changes. The figures of this section come from the
runs named in it, release run r31 on 8007f75 and the simulations and release
checks on 0db9e7b, whose RTL is that of 8007f75, and every other figure of the
status table comes from release 1.0.

- The ADC serial port keeps a waiting frame and its own done or busy flag for
  each side, so a sequencer frame and a host frame that meet are both sent once
  (R18, adc_spi unit bench).
- The SDRAM controller runs the 200 µs power-up wait only after
  configuration and refreshes every 960 cycles, so a memory reset of up to
  5.06 ms keeps every row within 64 ms (R21, sdram_reset_refresh).
- The host program's deskew command sweeps with TRIG_SOURCE at 0 and writes
  the kept value back (R19, host tests).
- The band settings are held in two banks by epoch parity, and every selector
  and trigger engine takes the bank of its frame's epoch. Apply-busy ends only
  when no stage can take an earlier epoch again, by its report or by a reset
  of its domains held after the epoch reached the framer ("Specification",
  Configuration epochs). Before, an APPLY soon after a restart from a held
  path, or a trigger reset soon after an APPLY, applied the new band settings
  to frames of the previous epoch (top_*_apply_restart and
  top_*_apply_trigger_reset, which fail on 5a57a63).
- Clock events name the channel whose clock was lost, a loss of the datapath
  PLL's lock naming channel A, and the returned event names the channel of the
  last loss (top_*_clock_channel, which fails on 5a57a63 for channel A).
- The spectrum, the band selector and the inverse transform each take a
  registered copy of the datapath reset, released a clk_dp cycle later,
  because the reset's one inverter LUT could not reach their flip-flops in the
  far corners of the die within a clk_dp period (release runs r26 and r27).
- The band selector registers its input's frame start for the inverse
  transform, the spectrum writes its frame tag queue from registers beside it,
  and the core configuration registers the framer's tag before the
  APPLY_FRAME compare, so that the long routes between these units carry no
  logic in front of wide enables and LUT RAM writes.
- The core synthesis turns a synchronous set or reset that serves fewer than
  eight flip-flops into logic in front of the data input, so that no such
  flip-flop needs a logic tile of its own, and the forward lanes' block RAMs
  are bound beside their multipliers ("Floorplan", Slice rules and Block sites
  in use).
- The band selector's RTL has a second copy of its valid flag for the inverse
  transform's lane counters, but Yosys merges the two flip-flops, because only
  the copy carries `keep` (known issue 25).

No ECO was made. The layout was run again from the RTL, and the run records
are "Configuration epochs in two banks" (`runs/config_epochs.md`) and
"Narrow release timing after the configuration epochs"
(`runs/narrow_timing.md`).

| Check | Result |
|---|---|
| Short-frame testbenches | 206 passed, 0 failed, the six top-level cases of the epoch mend among them (`JOBS=5 flow/sim.sh` on 0db9e7b) |
| New cases on the RTL before the mend | apply_restart, apply_trigger_reset and clock_channel failed in both variants on 5a57a63 (clock_channel for channel A only) |
| Full-size cases of the mend | `flow/sim_full.sh apply_restart apply_trigger_reset` on 2898f0b, 11 passed, 0 failed, every band sample and event equal to the model; not run on 0db9e7b |
| `make shell-lock` | free wide run on seed 1 of 8deb467 met every clock but clk_dp (122.82 MHz, on the core's datapath reset); the lock was taken from it by hand, 27,737 cells of which 180 I/O (8dbe939) |
| Release run r31 (8007f75) | release rule met in both variants: wide meets every clock, hold too, on all four seeds (clk_dp 132.03 to 136.44 MHz), narrow on seeds 1, 2 and 4 (132.66, 134.41 and 129.99 MHz), and narrow seed 3 misses clk_dp at 122.61 MHz; 0 of 27,557 shell cells and 180 I/O cells differ on all 16 pairs; crossings 0 failures on all eight runs; `make release` from a clean clone, 3 h 55 min 38 s, narrow seed 4 taking 13,164 s of router1 time (known issue 1) |
| Out-of-context timing | trigger engine 155.11 MHz narrow and 218.15 wide at 83, band selector 214.59 to 226.40 at 167 (8deb467); not run after, and `flow/ooc.sh` does not take the synchronous-reset step |
| CI | 206 passed, 0 failed, 36 faults caught, 7 stages, 30 min 50 s from a clean clone of 8007f75 with an empty HOME, beside release run r31 at the lowest priority |
| Four-state run | 5 passed, 0 failed in each variant (`flow/four_state.sh` on 0db9e7b) |
| Netlist smoke test | 7 passed, 0 failed in each variant, netlist and RTL events equal (74 wide and 27 narrow), with the synchronous-reset step taken across the whole design (`JOBS=3 flow/netlist_smoke.sh` on 0db9e7b) |
| Line coverage | 97.2% (4,099 of 4,217 lines) against 90%, 116 passed, 0 failed (`JOBS=4 flow/coverage.sh` on 0db9e7b, 56 min 49 s beside release and CI runs) |
| `make sim-full`, `make model` | not run after the release beyond the two full-size cases above; the models do not depend on the RTL |

## Status

Figures come from the runs named below, whose records are in `runs/`, and
give the state of release 1.0. For the lock, the placement runs, CI, the
four-state runs, the netlist smoke tests and line coverage of main after the
release, see "After release 1.0" above, whose lock in
`constraints/shell_lock.json` replaces the one named here. The simulations and release checks
ran on 015b26f and the placement runs on 51a0acf, which differs from it
only in the block RAM sites of the inverse transforms (`flow/block_sites.py`,
`flow/pnr.sh`) and the four-state script's model copy. 65eb623 raises the time
limit of the deskew cases. The commits after
51a0acf change documents and run records.

| Item | State | Figure and run |
|---|---|---|
| Reference model, bit-exact path and double-precision reference | met | fixed-point spurs −83.4 dB (wide) and −85.9 dB (narrow) below a full-scale tone against 80 dB ("Reference model" chapter) |
| Short-frame top-level and unit testbenches, both variants, through the host port and the SDRAM and PHY models | met | 190 passed, 0 failed, no listed miss (`.ci/run` from a clean clone of 65eb623 with an empty HOME, 33 min 59 s beside the coverage and model runs); on babec58, with the deskew cases under the former 900 s limit, 186 passed and 4 failed |
| Records compared word by word with the model, re-arm, trigger, record-group, capture and memory resets in mid-record, a region filled, clock loss (R3, R7, R12) | met at N = 512 | top_*_record_* in the same CI run |
| Host protocol at the RGMII pins: counterexample replays (R8, R9), request trains, loss, duplication, reordering, every domain reset | met on the host bench | host_* and top_* in the same CI run; the train replays (host_case_train_*) run on the host bench, which has no variant |
| ADC deskew by the host program's `deskew` command | met at the top level over taps 0 to 15 | top_wide_deskew and top_narrow_deskew in the same CI run, with lane windows in the testbench's ADC model, a lane without a clean tap and a control reset in mid-sweep; host program loopback tests ("Host program", `runs/release_checks.md`); open findings R17 to R19 (known issues 14 and 20) |
| External trigger input as a trigger source, with its own event, timestamp and source | met at N = 512 | top_*_external_record, top_*_external_source and top_*_external_latency in the same CI run, and the external unit benches against the model; pin-to-output edge 104 ns in both variants ("Ports and registers", External trigger); not simulated at N = 8,192 (known issue 7) |
| SDRAM read calibration | met at the top level | top_*_memcal_* and sdram_calibration in the same CI run, with a read window of its own for every data pin in the SDRAM model |
| Full-size top-level runs, both variants: traffic, latency, resets, clock loss, reconfiguration, first frame after a reset, record overlap | met | `make sim-full` on 015b26f, 50 passed, 0 failed, every band sample and event equal to the model, 155 min 31 s at `JOBS=4` beside release run r22 and the release checks (`runs/release_checks.md`) |
| Readout payload rate at the minimum gap | met | 119.62 MB/s wide and narrow at N = 8,192, 89 DATA frames, every gap 12 bytes, no other frame between, against 118 MB/s (record overlap case of the same run) |
| Record writes and readout together at N = 8,192 | met | 32,000 words written at 124.7 MB/s while the held record was read, SDRAM load 46.7% of the peak, record FIFO peak 345 (wide) and 344 (narrow) of 2,048, both records equal to the model word by word (same run) |
| Trigger latency, identical after every reset kind | met | 79.880150 / 79.896150 µs wide and 73.592150 µs plus 16 ns per position narrow at N = 8,192 after power-up, each domain reset, a board reset and clock recovery (same run, unchanged from a66a19e) |
| Protocol models of the host protocol, with request trains of two, and of the record pipeline | met | `make model` on 1083493, seven checks, no error found, the longest host_readout in 169 s and record_pipeline in 142 s against the five-minute limit, 9 min 43 s on four threads beside the coverage run; `make -C model/murphi mutants`, 18 of 18 bad variants refuted (same commit, "Host protocol" and "Record path" chapters, `runs/release_checks.md`); on 015b26f and 65eb623, beside the release runs or CI, host_readout and record_pipeline had each reached the limit once (known issue 10) |
| Pins and I/O standards of every port | met | `flow/check_pins.py`, 98 ports, 0 problems (same CI run) |
| I/O timing budget of every external interface, assumed figures marked | met on assumed figures except the SDRAM read capture | ADC capture 0.91 ns of the 2.0 ns bit after deskew ("Clocks and resets"), RGMII 0.2 / 0.5 ns transmit and 0.3 / 0.6 ns receive setup and hold margins and MDIO ("Ethernet"), serial port, trigger in and out ("Ports and registers"); SDRAM read capture missed after three attempts, best figure −0.25 ns of setup at the latest corner (known issue 6) |
| Planted faults | met with two listed misses | 33 caught, 8 listed as equivalent, F029 and F036 listed as misses (`tests/faults.tsv`, fault stage of the CI runs on 015b26f and babec58, 33 passed, 0 failed) |
| Line coverage of `rtl/` by the CI tests | met | 97.1% (4,020 of 4,140 lines) against 90%, 108 passed, 0 failed, both deskew runs included (`JOBS=4 flow/coverage.sh` on 1083493, 48 min 43 s, `runs/release_checks.md`); on 015b26f the two deskew runs had reached the former 1,800 s limit beside other work |
| Four-state run and netlist smoke test, both variants | met at N = 512 | four-state run 5 passed in each variant, no unknown control output; netlist and RTL agree on 74 events, 19 trigger edges and 2,096 SDRAM lines (wide) and on 27 events, 24 edges and 2,130 SDRAM lines (narrow) (015b26f, `runs/release_checks.md`) |
| Out-of-context timing of every unit, a third above its clock | met | spectrum 206.74 / 216.17 / 204.67 MHz, band inverse transform 189.57 / 177.97 / 184.64 wide and 199.68 / 207.64 / 213.40 narrow (88f9a04, `runs/ooc_butterfly_ram.md`, `runs/ooc_spectrum.md`); band selector 202.72 to 222.42 (44c194a, `runs/ooc_band_path.md`); record DMA 187.62 / 184.98 / 197.90 at 178 MHz (363a645, `runs/ooc_rec_dma_paths.md`); capture to clk_dp 182.88 to 195.43 (4e75aa7, `runs/framer_timing.md`); framer 191.61 / 189.29 / 194.25 (31a7e42); trigger engine 210.7 / 189.5 MHz (`runs/ooc_trigger_engine.md`); external trigger 405.35 (wide) and 326.80 MHz (narrow) at 83 MHz (fc3788b, `runs/external_trigger.md`); SDRAM controller with the read calibration 208.99 / 187.30 / 209.42 MHz at 178 (6d30429, `runs/read_calibration.md`); host port, MAC and readout FIFO 178.22 / 177.24 / 186.29 MHz on clk_tx (8a65296) |
| Complete design placed and routed with the shell lock, both variants, four seeds | met | release run r23 on 51a0acf: release rule met for both variants; wide meets every clock on all four seeds, narrow on seeds 1 and 3 (seeds 2 and 4 clk_dp 124.44 and 119.79 MHz); clk_dp 135.12 to 136.52 MHz wide and 126.47 / 133.17 narrow against 125, clk_mem 141.16 to 151.77 against 133.33, no hold violation; 2,909 to 4,058 s a run, 75 min 26 s for `make release` (`runs/shell_lock_release.md`) |
| Clock crossings bounded in the routed delays, with the R13 and phase windows | met | `flow/crossings.py` on every r23 run, 0 failures among 2,738 endpoints wide and 4,070 narrow, channel A pointer arriving 3.71 to 6.12 ns and the `trig_phase` toggle 5.20 to 6.27 ns in their 0.50 to 7.50 ns windows with the assumed skews (`runs/shell_lock_release.md`) |
| Shell lock: every shell cell and I/O register in the same place in both variants | met | 27,557 cells of which 180 I/O in `constraints/shell_lock.json` (`make shell-lock` on 963b2a0); `flow/compare_shell.py` finds 0 of 27,377 shell cells and 180 I/O cells differing on all 16 wide and narrow pairs of r23, and the release rule fails with one shell flip-flop moved in a copy of r23 |
| Drop-out triggering and holdoff | not started | the addition after the first release |

## Known issues

1. The release rule is met with small margins and long routing. In release run
   r31 (8007f75) every clock is met, hold too, wide on all four seeds and
   narrow on seeds 1, 2 and 4. Narrow seed 3 misses clk_dp at 122.61 MHz on the
   spectrum's enable of its 75-bit finished tag, decoded from the lane's first
   flag (`block_last`) at X92/Y62 and routed 4.67 ns to a tag flip-flop at
   X39/Y8. The same path sets narrow seed 4's clk_dp, 7.69 ns or 129.99 MHz,
   the smallest clk_dp margin of a passing run (4.0%). The smallest margin of
   any clock in a passing run is clk_mem on wide seed 4, 135.08 MHz against
   133.33 (1.3%), on the enable of the SDRAM controller's calibration-failed
   flag, 1.29 ns of logic and 6.11 ns of routing. Below the reported paths,
   `flow/layout_survey.py paths` puts the framer's issue queue (7.6 to 7.8 ns
   on narrow seeds 1 and 2) and the capture FIFO B enables (7.4 to 7.6 ns)
   next. Narrow seed 4 needs 13,164 s of router1 time, the last 7,391 s of it
   with 67 to 394 arcs left, and the other runs take 1,516 to 3,937 s in all
   ("Narrow release timing" run record). Locked runs use the static placer,
   because with HeAP router1 had not routed either variant on seed 1 after 80
   minutes (r18 and r19). No bitstream was loaded into a device.
2. The shell regions of "Floorplan" legalise the shell alone, but inside them
   the shell misses clk_dp (77.63 MHz), wclk_a (83.26 MHz) and clk_mem
   (102.36 MHz), so the lock is taken from a complete wide placement instead
   and the shell's cells sit among the core's rather than in regions of their
   own (`runs/floorplan_second.md`). Keeping the shell's slices for the shell
   lowered nextpnr's clk_dp estimate after placement from 94 to 104 MHz (r16)
   to 74 to 92 MHz (r17), so it was taken out again.
3. `flow/pair_shell.py` adds 273 LUT4 to the shell, 68 of them constant, so
   that both variants pack it alike ("Floorplan", Conditions). The netlist
   smoke test synthesizes the design in one piece and does not include them,
   and it turns the small synchronous sets and resets into logic in the shell
   too, which the shell of the layout keeps ("Floorplan", Slice rules).
   The registered boundary outputs move the in-reset views a clk_ctrl cycle
   later, and the trigger settings now reach the trigger domain 8 to 10
   clk_trig cycles after a trigger reset. No test fills the record FIFO to
   within 17 entries, so the registered `rec_ready` threshold rests on its
   argument ("Floorplan", Shell lock).
4. The crossing check adds assumed skews between the clock networks (1.00 ns
   from the word clock of channel A to clk_dp, 0.50 ns from clk_trig), because
   nextpnr gives clock nets no delay and no ECP5 figure was found. The earliest
   arrivals use the routed delays unchanged, which the fast pip delays of the
   Trellis database put about 20% lower. The `trig_phase` toggle is taken on the
   falling clk_dp edge (034d604), because with a rising-edge capture its hold
   side failed the assumed skew on the stand-in shell (0.37 ns against 0.50 ns).
   The host port's DATA builder samples the readout FIFO's asynchronously reset
   read-side flags, as the crossing table's asynchronous FIFO reset entry allows.
5. Resource use is above the unit table's estimates: 56,476 LUT4, 176 EBR and
   140 multipliers wide, 56,418 LUT4, 166 EBR and 132 multipliers narrow,
   against 50,400 / 52,400 LUT4, 150 / 142 EBR and 108 / 102 multipliers
   (`flow/unit_usage.py` on the netlists of r31, 8007f75).
   Every twiddle point uses a four-multiplier complex product (48 multipliers
   per forward transform against 36), the butterfly delay lines of 64 entries
   or more read through block RAM output registers, the wide inverse
   transforms are 4,837 LUT4 over, and the record DMA with the read
   calibration (6,183 LUT4 against 3,900), the host port and the shell's glue
   logic are over their estimates. The designs hold 61,243 (wide) and 62,230
   (narrow) flip-flops.
6. The SDRAM read capture budget is not met after three attempts ("Memory",
   I/O timing budget). A fixed capture phase or input delay misses by 0.25 ns
   (setup) and 0.15 ns (hold) with the full assumed clock-to-pad spread. The
   read calibration that is built centres every data pin's delay line at
   start-up and closes the budget for devices whose part clock reaches the
   pad up to 23.52 ns after the READ, the earlier 1.87 ns of the 3.2 ns
   spread. Its best figure is the latest corner, −0.25 ns of setup, because a
   delay line cannot sample later than its tap 0. A clock of its own for the
   input registers cannot be packed (one clock per I/O logic cell), and a
   forwarded SDRAM clock from the memory PLL's CLKOS closes the budget only for
   a skew between the two PLL outputs of −0.04 to +0.18 ns, against the 0.50 ns
   assumed between clock networks elsewhere, so it was not taken into the
   design ("Read capture phase" run record). Every part, board and I/O figure
   of the budget is an assumption, and centring a clean run that is cut off at
   tap 0 spends setup margin (design review R20).
7. The external trigger was simulated at N = 512 only. No case writes
   TRIG_SOURCE within 1 µs of an edge or points the external trigger at a
   disabled band (R16), and `trig_in` held high through a reset and an edge
   without a usable sample time of its band are checked only by the unit
   bench against the model. Edges from the third clk_trig cycle after a
   trigger reset until the settings arrive are lost (R15).
8. Drop-out triggering and holdoff, the addition after the first release, are
   not started.
9. The wide variant's spur margin is 3.4 dB. The worst line sits at the tone
   and is a gain error from coding every unit twiddle as 131,071.
10. The host protocol model checks trains of two requests, not the eight that
    the host may send. Each train run leaves out either the host restart or the
    control reset, to stay under five minutes on four threads. The
    counterexample replays run on the host bench, which has no variant, and not
    in the wide or narrow top level. host_readout and record_pipeline are
    the slowest checks: 169 s and 142 s on 1083493 beside the coverage run,
    and each reached the five-minute limit once when run beside the release
    runs (015b26f) or beside CI (65eb623), so the limit holds only without
    such load.
11. The JTAG register master follows public descriptions of the JTAGG
    primitive and has not been checked against the configuration
    documentation. The netlist smoke test and the four-state run use
    N = 512. The block RAM model of the netlist runs loads no initial
    contents, so no netlist simulation reads a twiddle table placed as
    DP16KD; the N = 512 netlists have none. The tables' contents are computed
    at synthesis in `fft_twiddle` and compared with the table files in every
    simulation.
12. Planted faults F001, F013, F015 to F018, F035 and F042 are listed as
    equivalent, F018 with its argument against the record DMA of 29ab99b,
    whose capture states have not changed since b26c06b ("Test plan", Planted
    faults). F044 is listed as equivalent, because with T_RP of 3 its changed
    comparison is false either way. F029 and F036 are listed misses. F029 empties the block loop of
    `ram_tdp`, which exists only under SYNTHESIS, and no CI check counts the
    placed blocks. F036 stops LOSS_COUNT, which no testbench reads. F005
    now mutates the even bank's band index in the trigger engine, because its
    former line went with the single copy of the settings, and no planted
    fault has been added for the apply state machine, the bank choice or the
    reset copies. F037 and
    F039 are caught only by the deskew top-level case, the slowest of the
    fault stage.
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
    15, and the dwell has not been related to a bit error rate. That copy does
    not write TRIG_SOURCE, so no top-level case checks `trig_out` during a
    sweep (R19 is covered by the host tests only). The command does not notice a capture reset
    that falls between two reads of a dwell (R17), and leaves the capture soft
    reset after deskew to the host.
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
    selector's epoch flag and parity copies, the shell's per-input strobe
    copies (`dp_strobes`) and the per-unit copies of the datapath reset
    (`reset_stage`) rely on a `keep` attribute to stay apart. The record DMA's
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
20. The ADC serial port's fix for colliding frames (R18) is tested by the
    adc_spi unit bench and by the top-level cases that run the sequencer, but
    no top-level case starts a host frame in the sequencer's states 7 to 9.
21. The review of the external trigger, the deskew support and the read
    calibration was made after they were built ("Design review", R15 to R24),
    and most of its fixes are proposed, not made. The fix of R21 is built.
    The power-up wait runs only after configuration and refresh comes every
    960 cycles, so held records keep their SDRAM words through a memory reset
    of up to 5.06 ms but can lose them in a longer one, such as a loss of
    clk_mem (sdram_reset_refresh). No top-level case holds a memory reset for
    milliseconds. The region
    table, frozen flags and length counter have no reset but are written by
    logic that the memory reset clears asynchronously, so a reset close to a
    clk_mem edge can leave a mixed length or state (R22). The length of a
    record cut by a memory reset can count a last word that the part never
    took (R23). The outcomes of "Ports and registers" for these cases are
    those of the RTL as built.
22. The read calibration writes its pattern over the SDRAM header copy of
    region 0 after every memory reset. Readout takes headers from the region
    table, so records read back unchanged, and no case checks a record held in
    region 0 across a memory reset. A record started after a memory reset and
    before `mem_ready` holds only what fits in the record FIFO (about 65 µs)
    and closes as truncated, and READOUT before `mem_ready` is not tested. The
    SDRAM model's windows do not drift after a calibration. The PLL model
    gives clk_mem a high time of three of its five VCO periods, where the
    budget assumes 3.75 ± 0.2 ns. The write data pass one LUT, the
    calibration's pattern multiplexer, in front of the DQ output registers.
23. Outcomes of "Ports and registers" that no testbench exercises: a
    DELAY_TAP write of a new target while the tap steps, the wait of a lane
    behind another, an EYE_COUNT read or clear in the cycle of a mismatch,
    EYE_COUNT during a capture reset or a lost ADC clock, a capture reset in a
    deskew sweep, MEM_CAL during the sweep itself, and the length-0 truncated
    record started before a cut record closes.
24. CI does not meet its twenty-minute aim. From a clean clone on an
    otherwise idle machine it took 32 min 2 s (babec58), and both deskew
    top-level cases reached the 900 s limit of a case, so their limit is now
    2,400 s and 3,600 s with line coverage (65eb623). With it CI passed in
    33 min 59 s beside the coverage and model runs. The deskew cases are its
    longest cases, about 1,000 s each with line coverage (1083493). On a
    machine with 15 processors CI took 22 min 5 s from a clean clone of
    b6c93bb, with the deskew cases at 623 and 629 s, and 30 min 50 s on
    8007f75 at the lowest priority beside release run r31, with the deskew
    cases at 689 s.
25. The band selector's second flip-flop of its valid flag (0d73762), meant
    for the inverse transform's lane counters, is merged with the first by
    Yosys, because only the copy carries `keep`, so the routed designs of r25
    still have one flip-flop on that path, and the narrow seed 1 pass of r25
    comes from its placement, not from a second flip-flop. A `keep` on both flip-flops
    and a release run with it have not been made.
26. The configuration epoch mend is tested at the top level and at
    N = 8,192 for an apply right after a restart from a held path and a
    trigger reset right after an apply, not for back-to-back applies across
    resets, a capture or control reset in the window, or a datapath or trigger
    reset alone during an apply. At N = 512 the apply_restart case rests on a
    measured 2.0 µs from the host model to the register bus, with about 1 µs
    of margin either side, and fails as a missed window if that changes. A
    unit bench of `core_config` alone is not part of CI. When both ADC clocks
    stop, the clock-lost event names the channel detected first, and no case
    checks the channel in that case or for a loss before the PLL state. The
    registered resets of the spectrum, selector and inverse transform release
    them a clk_dp cycle after the framer. The short-frame cases pass with
    it, and its safety otherwise rests on no frame reaching them that soon.
