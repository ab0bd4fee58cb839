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

```
Info:   clk-to-q  0.40  0.40 Source cal_finish_LUT4_B_Z_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  5.25 Source commit_start_LUT4_C_2_Z_TRELLIS_FF_CE.CE
Info: 1.29 ns logic, 3.95 ns routing
Info: Max frequency for clock 'clk_mem': 190.51 MHz (PASS at 178.00 MHz)
```

All three seeds meet 178 MHz, a third above clk_mem. The calibration adds about 640 LUT4, 23 CCU2C and 980 flip-flops to the controller. Most of the LUTs are the per-pin compare of the read words, the tap-setting flags and the pattern multiplexer in front of the data output registers, which the DMA's write data now passes.

## Start-up time

Measured in the unit benches on 6c7760a (`JOBS=1 ./flow/sim.sh ^sdram`, and the smoke bench built with the same Verilator options outside CI), with the controller's state changes printed from a working copy that was not committed:

| Bench | Power-up cycles | Highest tap set | `mem_ready` after release | Before |
|---|---|---|---|---|
| `tb_sdram` (project model) | 287 | 24 | 5,590 cycles | 364 cycles |
| `tb_sdram_smoke` (own model) | 200 | 63 | 6,127 cycles | 277 cycles |

The sweep (pattern write, 128 taps read, refresh) takes 4,743 cycles in both, the last update, centring and load 83, and setting the taps 16 cycles per tap up to the highest pin's. A calibration therefore costs 4,826 + 16·(*T* + 1) cycles, 36.3 to 51.6 µs at 133.33 MHz, after every memory reset. With the default power-up wait `mem_ready` moves from cycle 26,744 to cycles 31,586 to 33,618. The smoke bench's exact check of the `mem_ready` cycle failed with the longer start-up (`mem_ready 6062 cycles after the reset`, against 277) and was changed to 277 + 4,826 + 16 × 64, and its wait limit from 1,000 to 10,000 cycles past the power-up wait. No other bench waited a fixed time for the memory. In the project's SDRAM model taps 0 to 49 read clean and every pin is set to tap 24. The delay lines of pins 0, 17 and 31 were seen at tap 24 at the end of the calibration in the same working copy.

## Benches

| Run | Commit | Result |
|---|---|---|
| `make lint` | 6c7760a | passed |
| `JOBS=1 ./flow/sim.sh ^sdram` (random, streams, reset, model rules) | 6c7760a | 5 passed, 0 failed, stream efficiency 97.1% as before |
| `tb_sdram_smoke` | 6c7760a | 29,314 checks passed, efficiency 96.5% (12,288 words in 12,737 cycles) |
| `python3 -m pytest flow/tests/test_crossings.py flow/tests/test_window_pair.py` with the two new crossing rows | 6c7760a | 20 passed |

The top-level record cases, the whole `flow/sim.sh` and the document check are listed in the next section once they have run.

## Not run or not met

The read capture does not close on the stated figures after calibration. The taps can only delay the data, so they move the sampling point earlier but never later than at tap 0, and the latest devices of the clock-to-pad spread need a later one. The budget closes for a round trip up to 23.52 ns, the earlier 1.87 ns of the 3.2 ns spread, and the latest corner keeps the −0.25 ns setup shortfall. Clocking the input registers 1.69 ns after clk_mem from the memory PLL's unused CLKOS would leave 0.13 ns over the whole spread, but it needs a second clock into the input registers and a crossing back to clk_mem, and it is not built.

The complete design was not synthesized, placed or routed with the calibration, so the shell lock (`constraints/shell_lock.json`) no longer matches the shell and must be made again, and the two new crossing rows (calibration done and results, clk_mem to clk_ctrl) have not been matched against a routed design. `flow/io_levels.py` was not run, and it will now find one LUT in front of the data output registers. No bench has per-pin windows of good taps, so no run here shows a pin set to a tap other than the common one, a pin without a clean tap, or the MEM_CAL registers and STATUS bit 11 read through the host port.
