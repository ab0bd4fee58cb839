# SDRAM read calibration

The SDRAM read capture missed its window on the full assumed clock-to-pad spread (setup −0.25 ns, hold −0.15 ns, "Memory" chapter, I/O timing budget). Every data input now passes a DELAYF between its pad and its input register, and the controller sets each pin's tap after every initialisation by sweeping all 128 taps and centring the widest clean run. This record covers the packing check, the out-of-context timing, the start-up time and the benches that were run. The budget itself is derived in the "Memory" chapter, and it does not close over the whole spread (see the last section).

## Packing

A test design with two data pins, each built as in `sdram_pads` (OFS1P3DX output, OFS1P3BX enable, BB, DELAYF in user mode, IFS1P3DX input), was synthesized with `synth_ecp5` and placed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8` on sites B6 (`sdram_dq[0]`) and A18 (`sdram_dq[31]`) of `constraints/rtsa.lpf`. Its other ports were left to the placer with `--lpf-allow-unconstrained`. The design lives in the build folder only. nextpnr packed each delay line with its pad and all three registers into one I/O logic cell and left no flip-flop in a slice:

```
Info: IOLOGIC component g_dq[1].u_delay connected to PIO Bel X119/Y0/PIOA
Info: IOLOGIC component g_dq[0].u_delay connected to PIO Bel X4/Y0/PIOB
Info: 	            SIOLOGIC:       2/    141     1%
Info: 	          TRELLIS_FF:       0/  83640     0%
```

Both SIOLOGIC cells have `MODE` IREG_OREG with `FF.INREGMODE`, `OUTREG.OUTREGMODE` and `TSREG.OUTREGMODE` all FF and `DELAY.DEL_VALUE` 0, and `ecppack` packed the result.

The controller of 6c7760a was then placed and routed as a normal design with all 56 SDRAM pins of `constraints/rtsa.lpf`, driven by a stand-in for the DMA (an LFSR for commands, write data and resets, the read data and the calibration results folded into two LED pins), as in "SDRAM controller out of context at 178 MHz". The packer named a delay line for each of the 32 data pins, and the routed netlist holds 56 SIOLOGIC cells: 32 with input, output and tristate registers and the delay line (MOVE connected), 23 with an output register and one for the forwarded clock. No register of `sdram_pads` is in a slice. The stand-in's clock reached 163.83 MHz against 133.33 MHz on seed 1, which only shows that the cells pack and route.

## Out of context

`SEED=<1|2|3> flow/ooc.sh sdram_ctrl 178 <out>`, Yosys 0.69 and nextpnr-0.11.1, figures after routing. `flow/ooc.sh` now deletes DELAYF with the other pad cells, because nextpnr stops on a delay line that is not connected to a pad (`ERROR: DELAYF 'u_pads.g_dq[9].u_delay' must be connected directly to top level input or output`).

The first version (79f052f) kept a run counter, a best length, a best end and their compares for each of the 32 pins, 1,209 LUT4, 551 CCU2C and 1,782 flip-flops against 299, 67 and 371 before. The second (a63be0a) rotates the run state through one update stage after each tap, in 32 cycles beside the next tap's step and read. Its head update reached 157.16 MHz on seed 1, through the first-tap select, the 8-bit length compare and the select into the last entry. In 6c7760a the compare is made a cycle ahead on the entry that is second in the rotation, and the first-tap flag is registered.

| Commit | Seed | clk_mem | Worst path | LUT4 + CCU2C | FF |
|---|---|---|---|---|---|
| a63be0a | 1 | 157.16 MHz | 5 LUTs and a carry chain, run state head to the last entry | 936 + 86 | 1,349 |
| 6c7760a | 1 | 203.13 MHz | 5 LUTs, command slot through the decision to a timer enable | 941 + 90 | 1,351 |
| 6c7760a | 2 | 190.51 MHz | 5 LUTs, calibration state to the rotation enable | 941 + 90 | 1,351 |
| 6c7760a | 3 | 202.31 MHz | 5 LUTs, `phase` to the rotation enable | 941 + 90 | 1,351 |
| 6d30429 | 1 | 208.99 MHz | 4 LUTs, command slot to the command address | 911 + 90 | 1,350 |
| 6d30429 | 2 | 187.30 MHz | 5 LUTs, `phase` to the rotation enable | 911 + 90 | 1,350 |
| 6d30429 | 3 | 209.42 MHz | 5 LUTs, command slot to a slot enable | 911 + 90 | 1,350 |

```
Info:   clk-to-q  0.40  0.40 Source phase_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.34 Source commit_start_..._TRELLIS_FF_Q_2.CE
Info: 1.29 ns logic, 4.04 ns routing
Info: Max frequency for clock 'clk_mem': 187.30 MHz (PASS at 178.00 MHz)
```

All three seeds of the final commit meet 178 MHz, a third above clk_mem. The worst path on seed 2 is the enable of the rotating run state, about 980 flip-flops, from the calibration phase. The calibration adds 612 LUT4, 23 CCU2C and 979 flip-flops to the controller. Most of the LUTs are the per-pin compare of the read words, the tap-setting flags and the pattern multiplexer in front of the data output registers, which the DMA's write data now passes.

## Start-up time

Measured in the unit benches (`JOBS=2 ./flow/sim.sh ^sdram`, and the smoke bench built with the same Verilator options outside CI), with the controller's state changes and the taps of the delay lines of pins 0, 17 and 31 printed from a working copy that was not committed.

| Bench | Power-up cycles | Tap set on every pin | Before | 6c7760a | 52f2c99 | 6d30429 |
|---|---|---|---|---|---|---|
| `tb_sdram` (project model) | 287 | 24 | 364 | 5,590 | 7,238 | 5,175 |
| `tb_sdram_smoke` (own model) | 200 | 63 | 277 | 6,127 | 7,151 | 5,088 |

The figures are the cycle of `mem_ready` after the release. Up to 6c7760a the taps were stepped with MOVE high for four cycles and low for twelve, and the setting stopped after the highest tap that any pin needed, so the start-up time depended on the taps found. 52f2c99 always made all 128 setting steps, so that the time is fixed and unknown read data in a four-state run cannot reach the calibration state through the stop condition. At 6,874 cycles that failed `top_wide_record_memory` in the full `flow/sim.sh`:

```
FAIL event of band 3 at ts 56c4 started no record, although no record was open and its bands were not frozen
FAIL record 9: length 0, 1000 post-trigger words in the model, flags 0, region of 4194296 words
```

Record 9 started after the memory reset of the case's readcut step, while the memory was still calibrating, and was closed as truncated with no post-trigger word. The bench expects such a record to be whole, and the case had passed with the 5,226-cycle calibration of 6c7760a (the top-level models give every pin tap 24). In hardware the power-up wait alone keeps the memory unavailable for 200 µs after a memory reset, so the bench's expectation holds only because it shortens that wait to 2 µs. In 6d30429 MOVE is high for two cycles and low for two, and the setting takes 127 steps of four cycles, since no pin needs a 128th. The sweep (pattern write, 128 taps read, refresh) now takes 4,228 cycles, held at about 33 cycles per tap by the 32-cycle rotation, the last update, centring and load 75 and the setting 508. A calibration costs 4,811 cycles (36.1 µs at 133.33 MHz) after every memory reset, whatever taps it finds, and with the default power-up wait `mem_ready` moves from cycle 26,744 to cycle 31,555 after the release.

The smoke bench's exact check of the `mem_ready` cycle failed with the longer start-up (`mem_ready 6062 cycles after the reset`, against 277) and now expects 277 + 4,811. Its wait limit was raised from 1,000 to 10,000 cycles past the power-up wait. No other bench waited a fixed time for the memory. In the project's SDRAM model taps 0 to 49 read clean, and the printed delay lines were at tap 24 after every calibration. A working copy that updated the tap-setting flags only every second step left the smoke bench's pins at tap 127 instead of 63. Only the printed taps showed it, because with every tap clean the data read correctly at either tap, so no committed bench catches a wrong tap.

## Benches

| Run | Commit | Result |
|---|---|---|
| `make lint` | 6d30429 | passed |
| `tb_sdram_smoke` | 6d30429 | 29,296 checks passed, efficiency 96.5% (12,288 words in 12,737 cycles) |
| `JOBS=3 ./flow/sim.sh`, every CI testbench of both variants | 6d30429 | 160 passed, 0 failed, about 45 min beside other work |
| `JOBS=4 ./flow/sim.sh` | e5a14fe (controller of 6c7760a) | 160 passed, 0 failed |
| `JOBS=4 ./flow/sim.sh` | 52f2c99 | stopped after 73 results, `top_wide_record_memory` failed (above) |
| `flow/four_state.sh wide` | 6d30429 | 5 passed, 0 failed, 0 unknown events over 2,441 µs, which include the calibration with no SDRAM model on the pins |
| `python3 flow/check_docs.py` | fee7932 | passed |
| `python3 -m pytest flow/tests/test_crossings.py flow/tests/test_window_pair.py` with the two new crossing rows | e5a14fe | 20 passed |

The full runs include the SDRAM unit benches (random, streams, reset, model rules and the tRCD selftest, stream efficiency 97.1% as before), the 16 top-level record cases of both variants with every record compared to the model (memory resets in mid-record and in mid-readout among them), and the selftests that the filtered runs could not prepare. `sdram_reset` saw `mem_ready` 5,176 cycles after each memory reset, and the held command was taken in its first cycle. The four-state run of the narrow variant and the netlist smoke test were not run.

## Not run or not met

The read capture does not close on the stated figures after calibration. The taps can only delay the data, so they move the sampling point earlier but never later than at tap 0, and the latest devices of the clock-to-pad spread need a later one. The budget closes for a round trip up to 23.52 ns, the earlier 1.87 ns of the 3.2 ns spread, and the latest corner keeps the −0.25 ns setup shortfall. Clocking the input registers 1.69 ns after clk_mem from the memory PLL's unused CLKOS would leave 0.13 ns over the whole spread, but it needs a second clock into the input registers and a crossing back to clk_mem, and it is not built.

The complete design was not synthesized, placed or routed with the calibration, so the shell lock (`constraints/shell_lock.json`) no longer matches the shell and must be made again, and the two new crossing rows (calibration done and results, clk_mem to clk_ctrl) have not been matched against a routed design. `flow/io_levels.py` was not run, and it will now find one LUT in front of the data output registers. No bench has per-pin windows of good taps, so no run here shows a pin set to a tap other than the common one, a pin without a clean tap, or the MEM_CAL registers and STATUS bit 11 read through the host port.
