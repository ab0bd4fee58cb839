# Release checks: line coverage, four-state run and netlist smoke test

These are three of the release checks of the FPGA sign-off, each run by one script at
N = 512. Every figure below comes from the runs listed under Commands, all on the tree at
commit 3cf06ba with the new scripts and testbench files added. Verilator 5.046,
Icarus Verilog 13.0 and Yosys 0.69 were used.

## Commands

```
JOBS=2 flow/coverage.sh
flow/four_state.sh wide
JOBS=3 flow/netlist_smoke.sh wide
JOBS=4 flow/coverage.sh 95
```

Each script ends with one line `N passed, M failed` and exits non-zero when any run
fails, when a tool or input is missing or when a build fails, and `flow/coverage.sh` also
when the total is below its target (90% unless given). Outputs go to `build/rel/cov`,
`build/rel/four_state/VARIANT` and `build/rel/netlist/VARIANT`. The last command shows that the coverage
verdict can fail. It reran the same tests and closed with
`FAIL line coverage 91.4% against 95%`, exit code 1.

The testbench files added for these checks are `tb/tb_jtag_top.sv` (pins and JTAG only),
`tb/tb_exit_coverage.cpp`, `tb/mult18x18d_model.sv` and `tb/dp16kd_model.sv`.

## Line coverage

`flow/coverage.sh` builds the ten testbench binaries of `flow/sim.sh` with the same
commands plus `--coverage-line`, runs the same 40 tests, merges the coverage files with
`verilator_coverage` and reports `rtl/` per file. The self-tests are left out because they
run on inputs that are wrong on purpose, and so are the `compare_top.py` steps, which
run no RTL. The testbenches leave through `tb_exit`, which calls `std::exit` and would
skip the coverage write, so the coverage build links `tb/tb_exit_coverage.cpp` instead,
which writes the file first.

A line is a source line that carries at least one Verilator line-coverage point (a
statement block or a branch arm), as written by `verilator_coverage --write-info`.
Declarations, ports and comments carry none. A line counts as covered when its count is
above zero. Lines between `` `ifndef SYNTHESIS `` and its `` `else `` or `` `endif `` are
excluded, because they hold only simulation checks (column "sim-only"). The `` `else ``
branches of `` `ifdef SYNTHESIS `` are counted, because they are the multiplier model of
`mul18` and the test port tasks that every test runs on. No file is excluded.

| File | Covered | Lines | Percent | Sim-only |
|---|---|---|---|---|
| `core/band_ifft.sv` | 139 | 142 | 97.9% | 34 |
| `core/band_select.sv` | 72 | 75 | 96.0% | 2 |
| `core/core_config.sv` | 310 | 332 | 93.4% | 0 |
| `core/fft_butterfly.sv` | 68 | 68 | 100.0% | 0 |
| `core/fft_cmul.sv` | 23 | 23 | 100.0% | 0 |
| `core/fft_delay_ram.sv` | 8 | 8 | 100.0% | 0 |
| `core/fft_sdf.sv` | 3 | 3 | 100.0% | 0 |
| `core/fft_twiddle.sv` | 30 | 30 | 100.0% | 0 |
| `core/fft_twiddle_stage.sv` | 21 | 21 | 100.0% | 0 |
| `core/framer.sv` | 144 | 145 | 99.3% | 2 |
| `core/rtsa_core.sv` | 5 | 5 | 100.0% | 2 |
| `core/spectrum.sv` | 140 | 141 | 99.3% | 12 |
| `core/trigger_arbiter.sv` | 32 | 32 | 100.0% | 0 |
| `core/trigger_engine.sv` | 100 | 101 | 99.0% | 1 |
| `lib/cdc.sv` | 64 | 86 | 74.4% | 0 |
| `lib/mul18.sv` | 5 | 5 | 100.0% | 0 |
| `lib/ram_sdp.sv` | 4 | 4 | 100.0% | 2 |
| `lib/ram_tdp.sv` | 8 | 8 | 100.0% | 2 |
| `shell/adc_capture.sv` | 22 | 24 | 91.7% | 0 |
| `shell/adc_spi.sv` | 44 | 44 | 100.0% | 0 |
| `shell/capture_dp.sv` | 64 | 65 | 98.5% | 0 |
| `shell/clock_monitor.sv` | 23 | 23 | 100.0% | 0 |
| `shell/jtag_regbus.sv` | 16 | 52 | 30.8% | 0 |
| `shell/rb_arbiter.sv` | 45 | 45 | 100.0% | 5 |
| `shell/rb_test_port.sv` | 25 | 26 | 96.2% | 0 |
| `shell/reset_ctrl.sv` | 127 | 130 | 97.7% | 0 |
| `shell/rtsa_shell.sv` | 22 | 22 | 100.0% | 0 |
| `shell/shell_regs.sv` | 87 | 146 | 59.6% | 0 |
| total | 1,651 | 1,806 | 91.4% | |

All 40 tests and `jtag_wide_pulse` passed in the coverage build. The target is 90%, and
the CI tests reach 91.4% (1,651 of 1,806 lines). With the JTAG testbench of the
smoke test added as a 41st run (`jtag_wide_pulse`), the figure is 93.4% (1,687 of 1,806), which is
reported apart because that testbench is not part of CI.

`rtsa_pkg.sv`, `rtsa_top.sv` and `ecp5_cells.sv` carry no coverage point and are left out
of the table. The largest uncovered blocks:

| File, lines | Block | Reason |
|---|---|---|
| `shell_regs.sv` 200 to 267 | eye monitor and tap requests, timestamp snapshot, unknown-address error, their bus states | test gap, no CI test reads the eye monitor, moves a delay tap or takes a snapshot |
| `shell_regs.sv` 295 to 306 | delay tap stepping | test gap, as above |
| `jtag_regbus.sv` 60 to 139 | scan register, request launch, control side | test gap in CI, covered by `jtag_wide_pulse` |
| `cdc.sv` 218 to 240, 258 to 259 | request and acknowledge bridge, transfer and timeout | test gap, the bridge only serves the eye monitor and the snapshot |
| `core_config.sv` 317 to 342, 672 to 683 | window write while busy, APPLY written with bit 0 clear, unknown core address, bridge timeouts | test gap |
| `core_config.sv` 187 to 188 | datapath reset during a window bank copy | test gap |
| `shell_regs.sv` 125 to 139, `band_select.sv` 267 to 269, `band_ifft.sv` 427 to 429 | every arm of `read_value`, `saturate` and `sat16` | counting artifact, see below |
| `spectrum.sv` 402 | saturation counter | test gap, no stimulus saturates the transform |
| `reset_ctrl.sv` 163 to 164 | PLL lock timeout back to HOLD | test gap, the PLL model always locks |
| `capture_dp.sv` 132 | channel B held instead of slipped during alignment | test gap, the drawn skews never need it |
| `adc_capture.sv` 91 to 92 | eye counter clear | test gap |
| `framer.sv` 175 | queue overflow flag | unreachable, the queue is sized for the peak fill, and its self-test forces the output instead |
| `rb_test_port.sv` 38 | task waiting for the end of a reset | test gap, no access is started during a control reset |
| `core_config.sv` 194 to 195, 379 to 380, 689 to 690, `reset_ctrl.sv` 246, `trigger_engine.sv` 183 | `default` arms of complete `case` statements | unreachable |

Verilator counts zero on every arm of three functions whose arms end in `return`, although
the functions ran (`read_value` 904 times, `saturate` 537,610 times, `sat16` 1,075,220
times) and one arm must have run on each call. The count is evidently lost on a `return`.
These 21 lines are still reported as uncovered.

## Four-state run

Icarus cannot read the RTL. With `iverilog -g2012` the parser stops on 23 lines, and
elaboration was never reached:

| Construct | Files and lines |
|---|---|
| assignment pattern with member names, `'{re: .., im: ..}` | `fft_butterfly.sv` 150, 151, 196, 198, 202; `fft_twiddle.sv` 71, 73; `spectrum.sv` 58, 59, 224, 225, 352, 353; `trigger_engine.sv` 127, 157 |
| assignment pattern with `default`, `'{default: ..}` | `adc_capture.sv` 87; `rb_arbiter.sv` 66, 75; `shell_regs.sv` 168, 180, 186, 286 |
| `inside` | `shell_regs.sv` 147 |

`sv2v` is served by neither Debian nor PyPI, so the RTL is read by Yosys `read_slang`
with `SYNTHESIS` defined (the primitive declarations of `ecp5_cells.sv` need it),
elaborated with `proc`, `flatten` and `bwmuxmap` and written out with
`write_verilog -noattr`, unsynthesized. That file is what Icarus simulates. It differs
from the RTL in three ways that matter here. The `ifndef SYNTHESIS` checks are absent,
`mul18` instantiates MULT18X18D, which `tb/mult18x18d_model.sv` models, and every `if`
and `case` has become a multiplexer, which merges both inputs on an unknown select where
the RTL would take the `else` branch.

The models in `sim/ecp5` also fail in Icarus 13, so the script copies them into the build
folder and changes four things, and checks that each change applied:

| Model | Failure in Icarus | Change in the copy |
|---|---|---|
| `JTAGG.sv` 57 to 72 | "This assignment requires an explicit cast" on enum assignments from `?:` | cast to `tap_state_t` |
| `JTAGG.sv` 148 | `vvp` segmentation fault, bit select of an automatic task output passed as a task output | bit passed through a local variable |
| `EHXPLLL.sv` 105 | `iverilog` assertion (`eval_tree.cc:570`) on the `FEEDBK_PATH` string comparison | check removed, every instance uses CLKOP |
| `DELAYF.sv` 47 | `wait (arrival.size() != 0)` never wakes again, so every lane stuck at its first level | wait for a change of `A` while the queue is empty |

Icarus also reports "sorry" for the `foreach` over the `%m` string that seeds the CLKDIVF
and PLL models. The seeds then apparently stay the same for every instance, and every
Icarus run saw the same start-up timing (gate open 36.4 µs after the ADC started).

The testbench, `tb/tb_jtag_top.sv`, drives the 25 MHz oscillator, RXC, the reset pin
(low for 2 µs) and both ADC channels in the lane format of the top-level testbench, with
the pulse case of `tests/cases/tb/top/traffic_pulse.json`. The ADC answers the ramp
commands. Registers are written through the JTAG master (`jtag_regbus`) by the tasks of
the JTAGG model. Every control output is checked at each change and must be 0 or 1 from
5 µs after the reset pin rises to the end of the run: `trig_out`, `phy_rst_n`, the SDRAM
clock, command, address, bank and DQM pins, the LEDs, `adc_sclk` and `adc_cs_n`,
`rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd` and `mdc`. On `adc_sdio`, `sdram_dq` and `mdio` Z
is allowed and X is not.

| Run | Checks | Unknown events | `trig_out` edges | TRIG_COUNT | Simulated | Wall time |
|---|---|---|---|---|---|---|
| `four_state_idle` | 4 passed, 0 failed | 0 | 0 | | 105 µs | 60 s |
| `four_state_pulse` | 8 passed, 0 failed | 0 | 33, first 31,277 ns after the ADC starts | 38 | 2,441 µs | 2 min 46 s |
| `selftest_four_state_x` | 3 passed, 1 failed, as required | 1 | 0 | | 75 µs | 38 s |

The trigger output gate opened 36.4 µs after the ADC started in every run, so `trig_out`
was driven by the core through its output register for about 40 µs of `four_state_idle`
and 24 µs of `four_state_pulse`, and the check watched it there as well.

`four_state_idle` writes only the stable time and the ramp commands and leaves every band
disabled. `four_state_pulse` also writes all 532 register writes of configuration 0 of
the case and applies it before the ADC starts, and then must see a trigger edge within
100 µs of the gate opening. In `selftest_four_state_x` the testbench forces `trig_out` to
X for 100 ns at 20 µs, and the run passes only if the check reports it, which it did:

```
FAIL 20000000 unknown control output: trig_out x phy_rst_n 0 sdram 0 1 1 1 1 addr 0000000000000 ba 00 dqm 1111 led 0100 sclk 0 cs_n 1 sdio z
```

## Netlist smoke test

`flow/netlist_smoke.sh` synthesizes `rtsa_top` (wide, N = 512) in one run of `read_slang`
and `synth_ecp5 -nowidelut`, without the separate shell and core netlists of
`flow/synth.sh`, and writes it with `write_verilog -noattr`. `rb_test_port` is tied off
under `SYNTHESIS`, so the testbench writes its registers through the JTAG master, which
the netlist contains, and the JTAGG cell is renamed `tap` so that its model's tasks can be
called. The same testbench runs on the netlist and on the RTL, with the same models from
`sim/ecp5`.

The netlist has 57,897 cells, among them 15,231 LUT4, 35,196 TRELLIS_FF, 6,880 CCU2C,
397 TRELLIS_DPR16X4, 30 DP16KD and 92 MULT18X18D (`build/rel/netlist/stat.txt`).

Cells are simulated with `cells_sim_ecp5.v` and what it includes, with three exceptions:

* `synth_ecp5` turns every BB into a bidirectional TRELLIS_IO, and Verilator stops on the
  tristate comparison in that model ("Unsupported: tristate in top-level IO"). The 34
  cells are written back as BB with the same pins and simulated by `sim/ecp5/BB.sv`.
* `cells_sim_ecp5.v` has no MULT18X18D, which `tb/mult18x18d_model.sv` provides.
* `cells_sim_ecp5.v` declares DP16KD with its parameters and no behaviour, so every block
  RAM reads 0. The empty declaration is cut from a copy and `tb/dp16kd_model.sv` is used.
  It covers the two modes that `synth_ecp5` produced here (18 bits on both ports, and
  36-bit write on port A with read on port B), no preload, and stops on any other setting.
  All 30 DP16KD cells have all-zero INITVAL.

The first netlist run failed. It was run by hand before the script existed, on a netlist of
commit 466565f (whose RTL differs only in `framer.sv`, `reset_ctrl.sv` and `ram_sdp.sv`),
with the same testbench and the DP16KD of `cells_sim_ecp5.v`. Capture and framer ran, but
every band sample was zero and no trigger came (probe lines added for the diagnosis):

```
2420000000000 word_a 2ac8992 adc_a e1074de frame_valid 11 spec_ready 00 band_valid 00 band_y 000000000000000000 smp_valid 11 smp_mag 0000000000000000
FAIL 2430600000000 no trigger output edge
```

With the DP16KD model the netlist triggers like the RTL:

| Run | Checks | First `trig_out` edge after the ADC starts | Edges | TRIG_COUNT | Wall time |
|---|---|---|---|---|---|
| `smoke_rtl` | 8 passed, 0 failed | 31,281 ns | 14 | 35 | 28 s |
| `smoke_netlist`, empty DP16KD, 466565f, by hand | failed, no trigger | none | 0 | 0 | 31 s |
| `smoke_netlist` | 8 passed, 0 failed | 31,289 ns | 15 | 17 | 45 s |
| `selftest_smoke_netlist` | 6 passed, 2 failed, as required | none | 0 | 0 | 53 s |

Every run reads the shell ID (0x52545341) through JTAG, writes the 532 writes of
configuration 0 and APPLY while the ADC is silent, reads back the last window entry written
(0x36D3 at 0x0303FC), starts the ADC, waits for the trigger output gate to open and then
needs a `trig_out` edge within 100 µs and a TRIG_COUNT above zero. The Verilator build of
the netlist took 7 min 8 s with `-O1` and `-O0`, against 23 min 14 s at the default
optimization.

TRIG_COUNT is 35 on the RTL and 17 on the netlist, while the first edge agrees to 8 ns
and the edge counts to one. The cause was not found. The CLKDIVF and PLL models seed
their start phases from their instance paths, which differ between the hierarchical RTL
and the flattened netlist, so the two runs do not see the same divider phases, and the
difference is not evidence either way. It is left open.

`selftest_smoke_netlist` sets every on threshold to 0xFFFFFFFF through JTAG and passes only
if the testbench reports that no trigger came, which shows that the trigger check can
fail.

The netlist of commit 466565f was also tried in Icarus. Compiling it took 20 min 45 s, and
the run was stopped after 4 min 35 s before it had reached the first JTAG read at 11.4 µs
of simulated time, so Verilator is used.

## Not checked

* Only the wide variant ran in the four-state run and on the netlist, and only at
  N = 512.
* The netlist is the single-run synthesis described above, not the merged shell and core
  netlist of `flow/synth.sh` that the release packs.
* Verilator is two-state, so the netlist run shows nothing about unknown values.
* The DP16KD and MULT18X18D models are written for this netlist and are checked only
  through the smoke test, against the RTL run of the same testbench.
* The four-state run does not contain the `ifndef SYNTHESIS` checks and simulates the
  Yosys rendering of the RTL, not the RTL itself.
* The TRIG_COUNT difference between the RTL and the netlist runs is open.
* `flow/sim.sh` was not rerun here, so the pass results of the 40 tests are those of the
  coverage build, which instruments the code but runs the same checks.

## Clock model phases

The TRIG_COUNT difference between the RTL and the netlist run came from the
clock models, not from the netlist. The CLKDIVF and EHXPLLL models seeded their
draws with `$urandom(seed)` in an initial block. In Verilator 5.046 that call
reseeds the one generator of the simulation context (`verilated.cpp`, line 461):

    Verilated::threadContextp()->randSeed(static_cast<int>(seed));

Every instance therefore replaced the seed of the other four, and every
later `$urandom_range` of any model or of the testbench drew from the same
stream in event order. The phases depended on the order in which the initial
blocks ran, which is a property of the build. The instance path was not the
difference. Verilator prints the flattened cell `\u_shell.u_capture_a.u_clkdiv`
as `tb_jtag_top.dut.u_shell.u_capture_a.u_clkdiv`, the same as the RTL
instance. The old models were not rebuilt to watch the order directly.

Each model now has its own xorshift generator, seeded from `+seed` and the
letters, digits and underscores of its path after the top module, and prints
every draw. Both runs of the smoke test printed the same draws, for example:

    2389197100000 clock model tb_jtag_top.dut.u_shell.u_pll_dp.unnamedblk1: lock after 48 periods, starts 0 4 4

The testbench draws (skews, reset times) are no longer disturbed by the models,
so the top-level tests see other phases than before for the same seed.

## Netlist smoke test, event by event

`tb/tb_jtag_top.sv` writes every arbiter event (timestamp, band, time) and every
`trig_out` change to a file given by `+events`, and the TRIG_COUNT read at the
end. The arbiter outputs feed only the record path, which is not built, so
synthesis removed them. `flow/netlist_smoke.sh` sets `keep` on `trig_event`,
`trig_ts` and `trig_band` before `synth_ecp5`. The netlist then has 57,938 cells
(35,201 TRELLIS_FF and 15,267 LUT4) against 57,897 without the attribute. Both
runs get `+seed=1` (moved by `SIM_SEED`), and the two event files must be
identical under `diff`. The netlist is synthesized again only when the RTL, the
tables, the Yosys script or the Yosys version changed.

    JOBS=3 ./flow/netlist_smoke.sh

The first run (`JOBS=1`) closed with `5 passed, 0 failed` after 14 min of wall
time, of which synthesis took 2 min and the netlist build 10.5 min at `-j 1`.
On commit bb7a84d the script reused that netlist, rebuilt the simulation in
10 min at `-j 3` because the model sources had changed, and closed with the
same result. A further run with nothing changed skipped both builds.

| Run | TRIG_COUNT after the first edge | `trig_out` rising edges | Arbiter events | First edge after the ADC starts |
|---|---|---|---|---|
| `smoke_rtl`, old models | 35 | 14 | not logged | 31,281 ns |
| `smoke_netlist`, old models | 17 | 15 | not logged | 31,289 ns |
| `smoke_rtl` | 26 | 19 | 74 | 30,773 ns |
| `smoke_netlist` | 26 | 19 | 74 | 30,773 ns |

The two event files are identical line by line (74 events, 19 edges, final
TRIG_COUNT 73 in both). The RTL bench was also run by hand with other seeds, and
the netlist once with seed 3:

| Run | TRIG_COUNT after the first edge | Events | First edge |
|---|---|---|---|
| RTL, `+seed=2` | 17 | 59 | 30,777 ns |
| RTL, `+seed=3` | 17 | 59 | 30,777 ns |
| RTL, `+seed=4` | 38 | 76 | 31,277 ns |
| netlist, `+seed=3` | 17 | 59 | 30,777 ns, event file identical to the RTL run |

The phases move the start of the capture against the ADC stream, so the frames
cut the stimulus at other samples and the events differ. TRIG_COUNT is also read
at a fixed time after the gate is seen open, so the count at that read depends
on the phases as well. With equal phases the netlist and the RTL agree exactly.

`selftest_compare_changed` changes the band of the first event in a copy of the
netlist events and passes only when the comparison then fails:

    2c2
    < A 0000000000000184 3 2411133.150
    ---
    > A 0000000000000184 0 2411133.150

The script fails when the runs disagree. With the netlist run alone given
`+seed=2` ahead of the common plusargs, the way the old models let the phases
drift apart, both benches still passed on their own, but the comparison did
not and the script exited with 1:

    FAIL compare_rtl_netlist 74 and 59 events, 19 and 19 edges, diff exit 1
    PASS smoke_netlist 8 passed, 0 failed
    PASS smoke_rtl 8 passed, 0 failed
    4 passed, 1 failed

## Four-state run with the new models

`./flow/four_state.sh` was run again on commit bb7a84d and closed with
`3 passed, 0 failed` after 200 s. Icarus no longer reports "sorry" for the
path loop, and the two CLKDIVF instances now draw different start edges
(`divider starts at count 0` and `count 1` after the second start). Icarus
names the unnamed block of the initial block `$unm_blk_101` where Verilator
prints `unnamedblk1`, so the same seed gives other phases in the two
simulators. `four_state_pulse` saw 34 `trig_out` edges and read TRIG_COUNT 29
after the first one.

## Not checked, netlist and models

* The netlist and the RTL were compared event by event with seeds 1 and 3 only,
  wide and N = 512.
* The run of the old models was not repeated, so the order of their initial
  blocks in the two builds was not observed. The cause above rests on the
  Verilator source and on the seed sweep.
* The netlist keeps three wires by attribute that the release netlist drops.

## Coverage and CI from the shared test list

`flow/sim.sh`, `flow/coverage.sh` and `flow/sim_full.sh` now read their builds
and tests from `flow/tests.sh`. Before the change, the entries that the old
arrays of `flow/sim.sh` and `flow/coverage.sh` expanded to were printed and
compared with those of the list. They were identical (10 builds and 44 tests
for `flow/sim.sh`, 11 builds and 41 tests for coverage, in another order).

| Command | Commit | Result | Wall time |
|---|---|---|---|
| `JOBS=3 ./flow/sim.sh` | files of 26f3f1d | `71 passed, 0 failed` | 7 min |
| `JOBS=3 ./flow/sim.sh` | 75611cb | `71 passed, 0 failed` | 6 min |
| `JOBS=3 ./flow/coverage.sh` | 64a492e | `41 passed, 0 failed`, 91.4% (1,651 of 1,806 lines), 93.4% with the JTAG bench | 8 min |

The coverage figures equal those recorded under Line coverage.

## Release checks after the block RAM output register

Commit 215ac77 has `ram_sdp` place DP16KD cells itself under `SYNTHESIS` when
`OUTPUT_REG` is set, 9 bits wide with REGMODE_B OUTREG. Only the two 2,048-deep
record FIFOs (`cdc_fifo_ebr` in `rec_dma`) use it, four cells each. The
four-state run elaborates the RTL with `SYNTHESIS`, keeps these cells as black
boxes and had no model for them. Icarus stopped on the elaborated design of
5cf6763 with eight errors of this kind:

    rtsa_top_rtl.v:86593: error: Unknown module type: DP16KD

The netlist of the smoke test places 72 DP16KD cells in five settings. The old
`tb/dp16kd_model.sv` covered only 18 bits on both ports and 36 bits, so it
stopped at time 0 with `setting not modelled` on the 9-, 4-, 2- and 1-bit
cases of the new model check. Every cell has its resets tied low, CSDECODE
0b000 and an all-zero INITVAL.

| Cells | Width A/B | REGMODE_B | WRITEMODE | RESETMODE | Placed by |
|---|---|---|---|---|---|
| 8 | 9/9 | OUTREG | NORMAL | SYNC | `ram_sdp` with `OUTPUT_REG` |
| 32 | 2/2 | NOREG | READBEFOREWRITE | ASYNC | `synth_ecp5` |
| 24 | 18/18 | NOREG | READBEFOREWRITE | ASYNC | `synth_ecp5` |
| 6 | 36/36 | NOREG | NORMAL | ASYNC | `synth_ecp5` |
| 2 | 9/9 | NOREG | READBEFOREWRITE | ASYNC | `synth_ecp5` |

`tb/dp16kd_model.sv` was rewritten and now serves both scripts. It keeps the
18,432 bits of the block in the device's order, so every width from 1 to 36
bits and mixed widths address the same bits. The read latch loads on CE, and
with OUTREG the output register loads the latch on OCE alone, as the FIFO's
read-ahead needs. An asserted reset in ASYNC mode, a preload, a CSDECODE other
than 0b000 and a width the device lacks stop the run. In Icarus an unknown
enable makes the registers or the written bits unknown.

`tb/tb_dp16kd.sv` checks the model against plain word arrays in nine cases,
the five settings above, OUTREG at 18, 4 and 1 bits, and a 36-bit write read
back 18 bits at a time, for 10,000 cycles of random writes, byte enables, read
and output enables, with synchronous resets in two of the cases. Both scripts
run it first, together with a copy of the model in which `sed` makes the
output ignore REGMODE_B, and that copy must fail. It did, in the four OUTREG
cases, in Verilator and in Icarus (Icarus shown):

    FAIL 710 DP16KD 9/9 OUTREG NORMAL: port B read 0000000a0, expected 000000000
    5 passed, 4 failed

The smoke testbench also writes every SDRAM command and data beat at the
memory's clock edge into the events file, so the comparison now covers the
record FIFOs and the SDRAM controller as well as the trigger path.
`flow/coverage.sh` built the SDRAM bench without the primitive models and
stopped on `ODDRX1F`, which left `sdram_model_rules` and `sdram_random` out of
the figure. It now adds them as `flow/sim.sh` does.

### Commands

Each script ran on four cores (`taskset -c 0-3`), first on 4be25ef (the RTL
of 5cf6763) and then after each merge of main that changed the RTL or the
testbenches, on 9ab9196 and on 3220a0e. Coverage ran on
4832e1a, whose RTL and testbenches equal those of 9ab9196, and on 3220a0e.

```
./flow/four_state.sh
JOBS=3 ./flow/netlist_smoke.sh      # 4be25ef
JOBS=2 ./flow/netlist_smoke.sh      # 9ab9196, 3220a0e
JOBS=4 ./flow/coverage.sh           # 4832e1a, 3220a0e
JOBS=1 ./flow/sim.sh rec_dma        # 9ab9196, 3220a0e, readout figures of the record path document
```

### Four-state run

| Run | 4be25ef | 9ab9196, 3220a0e |
|---|---|---|
| `dp16kd_model` | 9 passed, 0 failed | same |
| `selftest_dp16kd_no_outreg` | 5 passed, 4 failed, as required | same |
| `four_state_idle` | 4 passed, 0 failed, 0 unknown events | same |
| `four_state_pulse` | 8 passed, 0 failed, 0 unknown events | same |
| `selftest_four_state_x` | 3 passed, 1 failed, as required | same |
| Closing line | `5 passed, 0 failed` | `5 passed, 0 failed` |

The logs of the three commits agree line by line, except that the PLL model
of 3220a0e also prints its reference period. `four_state_pulse` saw 34
`trig_out` edges, the first 30,797 ns after the ADC started, and read
TRIG_COUNT 42. The script took 11 to 12 min of wall time, most of it the
pulse run.

### Netlist smoke test

| Run | 4be25ef | 9ab9196 | 3220a0e |
|---|---|---|---|
| Netlist cells | 77,750 | 77,813 | 77,826 |
| LUT4, TRELLIS_FF, CCU2C | 23,555, 45,393, 8,131 | 23,611, 45,397, 8,134 | 23,610, 45,400, 8,145 |
| DP16KD, MULT18X18D, TRELLIS_DPR16X4 | 72, 92, 421 | 72, 92, 421 | 72, 92, 421 |
| `dp16kd_model` | 9 passed, 0 failed | same | same |
| `selftest_dp16kd_no_outreg` | 5 passed, 4 failed, as required | same | same |
| `smoke_rtl` | 8 passed, 0 failed | same | same |
| `smoke_netlist` | 8 passed, 0 failed | same | same |
| `selftest_smoke_netlist` | 6 passed, 2 failed, as required | same | same |
| `compare_rtl_netlist` | identical, `diff` exit 0 | same | same |
| `selftest_compare_changed` | `diff` exit 1, as required | same | same |
| Closing line | `7 passed, 0 failed` | `7 passed, 0 failed` | `7 passed, 0 failed` |
| Netlist build, Verilator | 12.5 min at `-j 3` | 17.9 min at `-j 2` | 18.8 min at `-j 2` |

The RTL and netlist event files hold the same lines on every commit, and the
files of the three commits are identical as well:

| Lines of the events file | RTL | Netlist |
|---|---|---|
| Arbiter events (`A`) | 74 | 74 |
| `trig_out` rising edges (`O 1`) | 19 | 19 |
| SDRAM lines (`M`) | 805 | 805 |
| of which WRITE commands, data beats with DQM low | 2, 504 | 2, 504 |
| Final TRIG_COUNT (`C`) | 73 | 73 |

The first `trig_out` edge came 30,773 ns after the ADC started in every run,
and TRIG_COUNT read 26 after it. The three arbiter outputs are still kept by
attribute, because without it synthesis merges `trig_event` into other nets
and the name is gone from the netlist. A synthesis of 5cf6763 without the
attribute had 77,811 cells against 77,750 with it, which is within the spread
of ABC.

The netlist of 9ab9196 was also built once by hand with the faulty model copy
of the script (`dp16kd_no_outreg.sv`, output register ignored) and run with
the plusargs of `smoke_netlist`. The bench itself closed with
`8 passed, 0 failed` and the same trigger figures, but its events file
differed from the RTL one in 502 SDRAM data beats (`diff` exit 1), each word
one beat early:

    339,350c339,350
    < M 111 00 0000 0 f0820a06 2419477.050
    ---
    > M 111 00 0000 0 00a8ee36 2419477.050

So the comparison catches a wrong output register in the record FIFOs, which
the trigger checks alone do not.

### Line coverage

`JOBS=4 ./flow/coverage.sh` on 3220a0e ran the 83 CI tests
of `flow/tests.sh` and `jtag_wide_pulse` in 46 min and closed with
`84 passed, 0 failed`, exit code 0:

    total                                        3713   3863    96.1%
    PASS line coverage 96.1% against 90%

The JTAG bench adds no line, so the figure with it is also 96.1%. The run on
4832e1a, before the last merge, reached the same 96.1% (3,691 of 3,842 lines)
but closed with `80 passed, 4 failed`, exit code 1. Its failing tests were
`top_wide_latency` and `top_narrow_latency` (trigger latency after a memory
reset 8 ns below the one after power-up, and in the narrow run a frame with a
bad FCS at the PHY model), `top_narrow_record_memory` (record 4, 361 words
read as 0) and `top_narrow_record_rearm` (record 9, 968 words differ). After
the last merge, with its bench, PHY model and PLL model changes, all four
passed.

| Run | Commit | Tests | Result | Lines covered | Total |
|---|---|---|---|---|---|
| Line coverage above | 64a492e | 41 | 41 passed, 0 failed | 1,651 of 1,806 | 91.4% |
| Before the last merge | 4832e1a | 84 | 80 passed, 4 failed | 3,691 of 3,842 | 96.1% |
| After the last merge but one | 3220a0e | 84 | 84 passed, 0 failed | 3,713 of 3,863 | 96.1% |

Two files stay below 90% on 3220a0e:

| File | Covered | Lines | Percent | Uncovered lines |
|---|---|---|---|---|
| `shell/shell_regs.sv` | 123 | 183 | 67.2% | 171 to 186, 270 to 280, 282 to 288, 301 to 305, 309, 341 to 346, 349 to 354, 357, 385, 390 to 394, 396 |
| `shell/host_port.sv` | 14 | 16 | 87.5% | 284, 285 |

In `shell_regs.sv` lines 171 to 186 are the arms of `read_value`, whose
`return` arms Verilator counts as zero, as described under Line coverage. The
rest are test gaps. No CI test reads an unknown shell address (270 to 272),
reads the eye monitor (273 to 280, 349 to 354), moves a delay tap (282 to 285,
385 to 396) or takes a timestamp snapshot (286 to 288, 341 to 346), or writes
the ADC serial port register 0x0030 (301 to 305). Lines 309 and 357 are
unreachable `default` arms, since every writable address and every bus state
has its own arm, and so are lines 284 and 285 of `host_port.sv`.

Main was merged once more at the end (54c2156). That merge changed no RTL,
no testbench source and no test list, so the figure above holds for it, but it
changed `tb/check/compare_record.py`, which the record cases of the top-level
bench call at their end, and `tb/check/top_case.py`, whose change touches only
`plusargs.txt`, which neither the four-state run nor the smoke test reads.
Coverage was not run again. The new comparison script was instead run by hand
on the dumps of the 3220a0e coverage run, 16 record cases, with the region
size of each build. Three cases that passed there now fail:

| Case | Closing line | First failure |
|---|---|---|
| `narrow_record_memory` | 2023 passed, 1 failed | `record 3 started at ts 2b02 while the model holds a record open or its bands (0, 1, 2, 3) frozen` |
| `wide_record_memory` | 1414 passed, 1 failed | `record 3 started at ts 2dac while the model holds a record open or its bands (3,) frozen` |
| `narrow_record_rearm` | 1111 passed, 1 failed | `record 9: 968 words differ from the model` from index 264 |

The script of 54c2156 no longer has the early end of a record that starts
while the DMA recovers from a reset, nor the band samples dropped after a
datapath reset (`P` lines), which the script of 3220a0e had. So at least
these three top-level record cases are expected to fail on 54c2156 until the
comparison is restored, and the pass result of 3220a0e does not carry over.
Commit ed7b317 restored the script of 3220a0e, so the figures of 3220a0e hold
again from there on. The coverage run was not repeated on it.

### Record path figures

The readout figures of the record path document were checked with
`JOBS=1 ./flow/sim.sh rec_dma`. On 5cf6763 the smoke bench printed
`1049 entries in 1121 clk_mem cycles` (wide) and `1064 entries in 1138`
(narrow), and on 9ab9196, after the record DMA change of the merge, 1,125
and 1,134, as again on 3220a0e. The step from the last word of a packet to
the first descriptor word of the next was read from the readout FIFO write
enable with a print added to the bench by hand, and was 13 cycles between
every pair of packets in both variants on 5cf6763 and on 9ab9196. The
document now gives the figures of 9ab9196.

### Not checked

* Only the wide variant ran in the four-state run and on the netlist, only at
  N = 512 and with one seed.
* The netlist is the single-run synthesis of `flow/netlist_smoke.sh`, not the
  merged shell and core netlist of `flow/synth.sh`.
* `tb_dp16kd` does not check WRITETHROUGH, writes on port B, inverted clocks
  or chip selects, which no netlist uses, nor the handling of unknown
  enables. The asynchronous reset mode is checked only with its reset held
  low, as every cell has it.
* The netlist run with the faulty model was made by hand, once, on 9ab9196.
* Nothing was rerun on the final merge 54c2156, which changed no RTL and no
  testbench source. Its record comparison script fails three record cases of
  the 3220a0e coverage run, as described under Line coverage.
* The four-state run writes no events file, so it was not seen whether the
  record FIFOs carried data in Icarus. The Verilator runs of the same case
  wrote two SDRAM bursts of record data.

## Release checks on 36985e1 and a66a19e

The three scripts ran on the RTL of release runs r13 (36985e1) and r14
(a66a19e), each from a clean clone after its CI run, beside the release and
the full-size runs of the same commit:

```
JOBS=3 ./flow/netlist_smoke.sh     # 36985e1; JOBS=2 on a66a19e
JOBS=3 ./flow/coverage.sh
./flow/four_state.sh
```

| Check | 36985e1 | a66a19e |
|---|---|---|
| `flow/netlist_smoke.sh` | 7 passed, 0 failed, 835 s | 7 passed, 0 failed, 963 s |
| RTL against netlist (`compare_rtl_netlist`) | 74 and 74 events, 19 and 19 edges, 805 and 805 SDRAM lines, equal | the same |
| `flow/coverage.sh` | 84 passed, 0 failed, 96.1% (3,772 of 3,924 lines) against 90%, 1,990 s | 84 passed, 0 failed, 96.1% (3,772 of 3,924 lines), 1,880 s |
| `flow/four_state.sh` | 5 passed, 0 failed, 327 s | 5 passed, 0 failed, 349 s |

The self-tests of each script failed as they must (`selftest_compare_changed`
with diff exit 1, `selftest_smoke_netlist` 2 failed, `selftest_dp16kd_no_outreg`
4 failed, `selftest_four_state_x` 1 failed). The line total is larger than in
the first table because the MAC, the host port, the record path and the SDRAM
controller have been added to `rtl/` since. The framer
of a66a19e has 154 of its 155 counted lines covered. As before, only the wide
variant at N = 512 ran on the netlist and in Icarus.

## Protocol models on fabd30a

`make model` ran from the checkout of fabd30a on a new machine (15 threads),
which installed rumur 2025.02.02-1 first. The models and the RTL are those of
a66a19e. Every check ended with "No error found":

    host_registers: exit 0, 28 s,  11063280 states, 69201659 rules fired in 28s.
    host_readout: exit 0, 46 s,  18060180 states, 116482669 rules fired in 46s.
    host_events: exit 0, 5 s,  1766006 states, 11126581 rules fired in 5s.
    record_pipeline: exit 0, 41 s,  54050598 states, 313711226 rules fired in 41s.
    record_one_region: exit 0, 9 s,  13767048 states, 71900660 rules fired in 9s.

The whole target took 2 min 24 s, the install included. The state counts are
those of the earlier run on the same models. The host model still has one
request outstanding at a time.

## Narrow variant on 3fbe5ec

`flow/netlist_smoke.sh` and `flow/four_state.sh` now take the variant as their
argument, and both ran for the narrow variant at N = 512 on 3fbe5ec, side by
side beside other work:

```
JOBS=3 flow/netlist_smoke.sh narrow
flow/four_state.sh narrow
```

| Check | Result |
|---|---|
| `flow/netlist_smoke.sh narrow` | 7 passed, 0 failed, about 15 min |
| RTL against netlist (`compare_rtl_netlist`) | 27 and 27 events, 24 and 24 edges, 839 and 839 SDRAM lines, equal |
| `flow/four_state.sh narrow` | 5 passed, 0 failed, about 9 min |

The self-tests failed as they must (`selftest_compare_changed` with diff exit 1,
the band changed modulo 16, `selftest_smoke_netlist` 2 failed,
`selftest_dp16kd_no_outreg` 6 failed, `selftest_four_state_x` 1 failed). The
wide variant was not run again on this commit. A call without a variant prints
the usage and exits 1.

## Protocol models with request trains

The host protocol model now lets the host keep a train of requests
outstanding. `make model` ran on commit 7af16a0 with rumur 2025.02.02-1
already installed, on four threads (`THREADS` in `model/murphi/Makefile`),
beside other work at a load average of about 20. Every check ended with
"No error found":

    host_registers: exit 0, 140 s,  11063280 states, 69201659 rules fired in 140s.
    host_trains: exit 0, 48 s,  3794164 states, 24243808 rules fired in 48s.
    host_trains_restart: exit 0, 74 s,  6386782 states, 40577021 rules fired in 73s.
    host_readout: exit 0, 225 s,  18060180 states, 116482669 rules fired in 225s.
    host_events: exit 0, 24 s,  1766006 states, 11126581 rules fired in 24s.
    record_pipeline: exit 0, 187 s,  54050598 states, 313711226 rules fired in 187s.
    record_one_region: exit 0, 39 s,  13767048 states, 71900660 rules fired in 39s.

The whole target took 12 min 55 s. A first train run with both the host
restart and the control reset was stopped by the five-minute limit after
26.5 million states on four threads, so the trains run in two halves. The
one-request runs keep their state counts, and host_readout is the closest to
the limit.

| Run | Threads | Before (3fbe5ec) | After (7af16a0) |
|---|---|---|---|
| host_registers | 4 | 11,063,280 states, 114 s | 11,063,280 states, 140 s |
| host_trains | 4 | not in the model | 3,794,164 states, 48 s |
| host_trains_restart | 4 | not in the model | 6,386,782 states, 74 s |
| host_readout | 4 | 18,060,180 states, 176 s | 18,060,180 states, 225 s |
| host_events | 4 | 1,766,006 states, 17 s | 1,766,006 states, 24 s |

The times before were taken with `make -C model/murphi host THREADS=4` at a
lower load, so the rise after is load and not the model.
`make -C model/murphi host-mutants` refuted all ten bad variants in 58 s, and
the three new ones as follows:

    host_fault8: exit 1, Assertion failed: host_fault8.m:378.3-100: register request executed out of order
    host_fault9: exit 1, Assertion failed: host_fault9.m:683.9-685.61: host accepted a response that is not its own
    host_fault10: exit 1, Assertion failed: host_fault10.m:531.5-71: no progress after the network calmed

Their counterexamples are the cases train_gap_ahead, train_repeat_below_last
and train_answer_lost_behind_later. `JOBS=3 flow/sim.sh ^host` passed 20 of 20
on 708f124 and again on 63d7860 with the train cases and the selftest line,
and `JOBS=3 flow/sim.sh selftest_host` passed 3 of 3. Host engines with the
faults of variants 8 and 9 planted by hand failed train_gap_ahead (variant 8)
and train_repeat_below_last, train_answer_lost_behind_later and
delayed_duplicate (variant 9).

Two more bad variants were added on 67a166a so that the two new checks of the
model are each seen to fail: a host that keeps one request more than the train
length, and a device that answers a number above the next one from the stored
response. The earlier-numbers check now runs before the ownership check,
which otherwise caught the second variant first. `make -C model/murphi host`
on that model gave the same state counts with no error found, and
`make -C model/murphi host-mutants` refuted all twelve:

    host_trains: exit 0, 46 s,  3794164 states, 24243808 rules fired in 46s.
    host_trains_restart: exit 0, 66 s,  6386782 states, 40577021 rules fired in 66s.
    host_readout: exit 0, 169 s,  18060180 states, 116482669 rules fired in 169s.
    host_fault11: exit 1, Assertion failed: host_fault11.m:412.5-80: request from beyond the train
    host_fault12: exit 1, Assertion failed: host_fault12.m:688.13-103: later answer taken before an earlier request ran

host_registers took 108 s and host_events 17 s. Their counterexamples are
train_beyond_length and train_answer_ahead. With them `JOBS=3 flow/sim.sh
^host` passed 22 of 22, and the engine with variant 8 planted failed both.

Not run: `make -C model/murphi record-mutants`, `make test`, the record models
on 67a166a (its record model is that of 7af16a0) and the top-level
cases. The replays run on the host bench, which holds the MAC and host port
alone and has no variant, so no case was replayed in the wide or narrow top
level.

## ADC deskew

The deskew command of the host program was tested on its own against a UDP server that
emulates the lane windows, and the same procedure was run at the top level of both variants
through the RGMII pins (`tests/cases/tb/top/deskew.json`). In the top-level case the ADC
model delays its DCO by 2 ns and gives every lane a skew and a noise zone around each bit
change, so that the lane is good on its own taps of the DELAYF model. The testbench sweeps
taps 0 to 15, is cut by a control reset in its first sweep (lane 1 tap 5 wide, lane 2 tap 9
narrow), sets the shell up again and sweeps once more. Its eye counts then go to the host
program's `widest_run` through `tb/check/deskew_check.py`. The wide case has every lane
good and ends with a capture reset that realigns channel B. The narrow case has no good tap
on lane 11 (B4), so lanes 12 and 13 are not measured and only channel A words are checked.

| Command | Commit | Result |
|---|---|---|
| `python3 -m pytest -q host/tests` | 4c2b35a | 59 passed in 18.7 s |
| `JOBS=4 ./flow/sim.sh deskew` | 99f504d | top_wide_deskew 1,614 passed (474 s), top_narrow_deskew 1,737 passed (493 s), 0 failed, both `_compare` steps passed |
| `JOBS=4 ./flow/sim.sh` | 99f504d | 154 passed, 0 failed, no listed miss, in 21 min 24 s beside other work; every host case, host_traffic, host_resets and the resets and selftest cases of both variants among them |

From `top_narrow_deskew`:

```
1789384187480 control reset seen at lane 2 tap 9, the ADC is back on data
3539544187480 lane 11: failed, tap -1 of -1..-1
lane  window    swept  host program   testbench
9     12..13       16  12 of 12..13   12 ok
10    1..9         16  5 of 1..9      5 ok
11    none         16  none           -1 failed
12    5..9          0  none           -1 skipped
14 lanes, 0 mismatches
3742 captured words checked against the pins
```

Each tap step is one train of eight requests and took 21 µs of simulated time, so the two
sweeps of 16 taps take about 3 ms, and each case ran for 394 to 493 s on one core.

### Eye monitor carry

The eye monitor predicts a lane from the previous sample plus one, and takes the carry into
a lane from the lower lanes of that previous sample. A lower lane that carries noise therefore
changes the carry into the lanes above it, and they count mismatches although their own bits
are right. A sweep that moves all lanes together would see each lane's window cut down to
where the lanes below it are good as well. No RTL was changed. The command sweeps lane *k*
of both channels together, from lane 0 up, with the lanes below already centred, so that
each count depends on its own lane. The emulating server gives a lane errors while a lower
lane is outside its window, and the test "lower lane errors" shows lane 1 centred on its own
window. The top-level case sweeps in the same order, so the effect itself was not shown in
the RTL by a run. It was found by reading `adc_capture.sv`.

### Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| pytest deskew tests | centre rounded up instead of down in `deskew.py` | 3 of 9 failed (`test_widest_run`, `test_windows_differ`, `test_lane_without_clean_tap`) |
| `tb/check/deskew_check.py` | `--corrupt` on the wide case's record, every window one tap higher | 14 mismatches, exit 1 |
| testbench tap check | first narrow run, which also compared the lanes above the failed lane with their windows | 1,737 passed, 2 failed, fixed by leaving those lanes to the check script |
| the script inside the simulation | `build/tb/obj/top_wide/sim` of 99f504d run by hand with the arguments of top_wide_deskew and `+corrupt_deskew=1` | 1,613 passed, 1 failed ("the host program's choice differs"), exit 1 |

The last row is not a CI selftest, because each such run takes about 8 minutes. The sweep covers taps 0 to 15 at the top level and 0 to 127 only
against the server. The Python program itself has not driven the RTL, and nothing was run
on a board.

## Release checks of both variants on 3a2fffe

The netlist smoke test and the four-state run ran for both variants, and
line coverage once, from a clean clone of 3a2fffe after its full-size runs,
beside release runs r16 and r17:

```
JOBS=2 flow/netlist_smoke.sh wide      # beside the narrow one
JOBS=2 flow/netlist_smoke.sh narrow
flow/four_state.sh wide                # beside the narrow one
flow/four_state.sh narrow
JOBS=3 flow/coverage.sh
```

| Check | Wide | Narrow |
|---|---|---|
| `flow/netlist_smoke.sh` | 7 passed, 0 failed, 768 s | 7 passed, 0 failed, 821 s |
| RTL against netlist (`compare_rtl_netlist`) | 74 and 74 events, 19 and 19 edges, 805 and 805 SDRAM lines, equal | 27 and 27 events, 24 and 24 edges, 839 and 839 SDRAM lines, equal |
| `flow/four_state.sh` | 5 passed, 0 failed, 342 s | 5 passed, 0 failed, 337 s |
| `flow/coverage.sh` | 91 passed, 0 failed, 97.0% (3,839 of 3,958 lines) against 90%, 2,644 s | (both variants in one run) |

The self-tests failed as they must in both variants (`selftest_compare_changed`
with diff exit 1, `selftest_smoke_netlist` 2 failed, `selftest_dp16kd_no_outreg`
8 failed of 13 now that the model bench has the cases with both output
registers, `selftest_four_state_x` 1 failed). The netlist smoke test
synthesizes the design in one piece at N = 512, so it does not include the
shell's pairing LUTs of `flow/pair_shell.py` (bfbfa9a), which change the
netlist but not its logic, and no netlist run reads a twiddle table placed as
DP16KD. The RTL of bfbfa9a and 1f942b6 is that of 3a2fffe.

## Release checks of release 1.0

The release checks ran from clean clones of 015b26f, whose RTL, testbenches and
test list 51a0acf and the release commit keep unchanged. 51a0acf changes only
the block RAM sites of `flow/block_sites.py` and the order of the pre-place
scripts in `flow/pnr.sh`, and dd83528 the model copy of `flow/four_state.sh`.
The full-size runs, the netlist smoke tests, the four-state runs and the first
coverage and model runs ran side by side with release runs r22 and r23 and CI.

```
JOBS=4 make sim-full
flow/four_state.sh wide; flow/four_state.sh narrow      # with the script of dd83528
JOBS=2 flow/netlist_smoke.sh wide; JOBS=2 flow/netlist_smoke.sh narrow
JOBS=3 flow/coverage.sh
make model
```

| Check | Wide | Narrow |
|---|---|---|
| `flow/netlist_smoke.sh` | 7 passed, 0 failed, 1,655 s | 7 passed, 0 failed, 1,274 s |
| RTL against netlist (`compare_rtl_netlist`) | 74 and 74 events, 19 and 19 edges, 2,096 and 2,096 SDRAM lines, equal | 27 and 27 events, 24 and 24 edges, 2,130 and 2,130 SDRAM lines, equal |
| `flow/four_state.sh` | 5 passed, 0 failed, 33 trigger output edges and 0 unknown events in `four_state_pulse`, 1,510 s | 5 passed, 0 failed, 33 edges and 0 unknown events, 1,073 s |
| `flow/coverage.sh` | 106 passed, 2 failed, 96.3% (3,987 of 4,140 lines) against 90%, 7,958 s | (both variants in one run) |

The SDRAM lines of the netlist comparison grew from 805 and 839 on 3a2fffe to
2,096 and 2,130, because the read calibration writes and reads its pattern
after initialisation. The self-tests failed as they must in both variants
(`selftest_compare_changed` with diff exit 1, `selftest_smoke_netlist` 2
failed, `selftest_dp16kd_no_outreg` 8 failed, `selftest_four_state_x` 1
failed).

`flow/four_state.sh` on 015b26f stopped at once with `four_state: DELAYF change
did not apply`. Its copy of the DELAYF model still patched the wait on the
delay queue, which de18d13 had replaced by an event that Icarus 13 runs as it
is. dd83528 drops the patch, and both variants then passed.

`make sim-full` gave 50 passed, 0 failed for both variants together in 155 min
31 s, every band sample and event equal to the model. The record overlap case
read back at 119.62 MB/s in both variants with every gap 12 bytes, and the
trigger latencies are those of a66a19e.

The coverage run failed, because `top_wide_deskew` and `top_narrow_deskew`
reached the 1,800 s limit of a coverage run beside the release runs (`no
closing line, exit 124, no coverage file`). The 96.3% counts the other 106
runs, so the eye monitor and tap stepping of `shell_regs.sv` show as uncovered
(68.9% of that file). In CI on babec58 on an otherwise idle machine the same two
cases reached their 900 s limit, so 65eb623 gives them 2,400 s, and 3,600 s
with line coverage. With them `.ci/run` from a clean clone of 65eb623 passed,
190 passed, 0 failed in 33 min 59 s beside the coverage and model runs. The
coverage run with the new limits, started on 65eb623, had not ended when this
record was written.

`make model` on 015b26f, beside the release runs and the full-size runs,
ended with `host_readout: exit 124, 300 s`, the five-minute limit of a model
run, after host_registers (268 s), host_trains (89 s) and host_trains_restart
(130 s) had found no error. host_readout took 225 s on 7af16a0 at a load
average of about 20. On 65eb623, whose models are those of 015b26f, beside CI and the coverage
run, host_registers took 157 s, host_trains 66 s, host_trains_restart 92 s,
host_readout 260 s and host_events 33 s, all without error, and record_pipeline
reached the limit (`record_pipeline: exit 124, 301 s`), where it took 187 s on
7af16a0. Neither run shows the models on a quiet machine.

### Coverage and protocol models on 1083493

Both ran on 1083493, whose RTL, testbenches and test list are those of 015b26f
with the deskew limits of 65eb623, on a new machine with 15 cores. `make model`
ran first, beside the start of the coverage run and a shell synthesis. The
coverage run ran from a clean clone, beside the model runs and two unit-level
simulations of other work.

```
make model
make -C model/murphi mutants
JOBS=4 flow/coverage.sh
```

| Model check | States | Time | Result |
|---|---|---|---|
| host_registers | 11,063,280 | 100 s | No error found |
| host_trains | 3,794,164 | 40 s | No error found |
| host_trains_restart | 6,386,782 | 61 s | No error found |
| host_readout | 18,060,180 | 169 s | No error found |
| host_events | 1,766,006 | 16 s | No error found |
| record_pipeline | 54,050,598 | 142 s | No error found |
| record_one_region | 13,767,048 | 31 s | No error found |

`make model` took 9 min 43 s in all. The state counts equal those of fabd30a
for the five checks that ran then. `make -C model/murphi mutants` refuted all 18
bad variants (host_fault1 to host_fault12, record_fault1 to record_fault6), each
with its expected message, in 4 min 2 s.

`flow/coverage.sh` gave 108 passed, 0 failed and 97.1% (4,020 of 4,140 lines)
against 90% in 48 min 43 s, 97.1% with the JTAG bench added. Both deskew runs
passed (1,614 and 1,737 checks), each in about 1,000 s, against their limit of
3,600 s. `shell_regs.sv` is now at 84.5% (163 of 193 lines), where the failed
run on 015b26f had 68.9%. Its uncovered lines are those of the read function
(lines 201 to 216, which the line count does not reach), the BAD_ADDRESS answer
of the shell block, the timestamp snapshot request and its state, and two
default arms.

## Checks after release 1.0 on 0d73762

The serial port, memory reset and valid flag changes after the release were
checked from clean clones of 0d73762, beside release run r25 and each other.

```
env -i PATH=$PATH HOME=<empty> .ci/run
flow/four_state.sh wide; flow/four_state.sh narrow
JOBS=3 flow/netlist_smoke.sh wide; JOBS=3 flow/netlist_smoke.sh narrow
JOBS=4 flow/coverage.sh
```

| Check | Wide | Narrow |
|---|---|---|
| `.ci/run` | 194 passed, 0 failed, 36 faults caught, 7 stages, 23 min 40 s (both variants) | |
| `flow/four_state.sh` | 5 passed, 0 failed | 5 passed, 0 failed |
| `flow/netlist_smoke.sh` | 7 passed, 74 and 74 events, 19 and 19 edges, 2,121 and 2,121 SDRAM lines | 7 passed, 27 and 27 events, 24 and 24 edges, 2,158 and 2,158 SDRAM lines |
| `flow/coverage.sh` | 110 passed, 0 failed, 97.1% (4,047 of 4,167 lines), 43 min 32 s | (both variants in one run) |

The SDRAM lines grew from 2,096 and 2,130, because refresh now comes every 960
cycles. The netlist smoke tests of a78f3bb, before the valid flag copy, gave
the same counts. The self-tests failed as they must. CI on 899c666, before the
record model's memory reset window was widened, failed in top_wide_record_memory
(`record 9: length 0, 773 post-trigger words in the model`). `make sim-full` and
`make model` were not run after the release. The models do not depend on the RTL.
