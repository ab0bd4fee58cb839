# Pretrigger history read and band selector epoch switch

Release run r12 (`make release` on 592954a) left two paths in the core over their clocks. On narrow seed 2 the worst clk_mem path ran from a pretrigger history RAM, read without its output register, to the capture register `ram_hold` (8.21 ns against 7.50 ns). On narrow seed 3 the only clk_dp miss ran from the spectrum's `spec_tag` through the epoch compare of `band_select` into the enable of every `start_bin` register (8.40 ns against 8.00 ns). nextpnr named the compare's LUTs after the configuration unit's selector report, which `sel_epoch` feeds.

```
clk-to-q 4.26  u_core.u_pretrigger.g_input[1].u_history.g_inferred.mem.0.9
routing  3.95  -> u_core.u_pretrigger.ram_hold_TRELLIS_FF_Q_24   (net u_core.u_pretrigger.ram_q[19])
```

```
clk-to-q 0.40  u_core.g_input[0].u_spectrum.spec_tag_TRELLIS_FF_Q_71
routing  1.29  -> 5 LUTs (0.18 ns each, 0.31 to 0.37 ns between them)
routing  2.15  -> 6th LUT
routing  2.13  -> clock enable of start_bin, loaded, bank and sel_epoch
```

## Cause and fix

The history RAM's read register has 4.26 ns of clock-to-output, so only 3.24 ns of the clk_mem period remained for the route from the EBR to a fabric register, and in the full core the capture registers were not always placed next to their RAM. The history RAMs of both inputs now use `ram_sdp` with `OUTPUT_REG`, whose block RAM output register takes the place of `ram_hold`. The select register reads it after 0.72 ns. The read still takes three clk_mem cycles from `hist_rd_en` to `hist_rd_data`, so the readout is unchanged, and 64 flip-flops fewer are used. Both variants build each input's history as one 8,192 × 32 RAM of 16 EBR, so the one change covers all four RAMs.

The epoch compare (8 bits of `spec_tag.epoch` against `sel_epoch`, with `loaded`) put the six LUTs of the r12 path in front of one enable net of 26 (wide) or 104 (narrow) `start_bin` flip-flops plus the epoch registers. The spectrum unit now loads `spec_tag` one cycle before it asserts `spec_ready`, from the same end-of-block flag one pipeline stage earlier, and holds it until the next spectrum. `band_select` registers the compare in that cycle. Each band has its own copy of the flag, kept with a `keep` attribute so that Yosys does not merge the copies, and the `start_bin` registers of a band load on `spec_ready` and their own copy. The epoch registers use one more copy. Two assertions check the order: `spectrum` fails when `spec_tag` changes in the cycle before `spec_ready`, and `band_select` fails when a flag differs from the compare while `spec_ready` is high. The band unit testbench now drives the tag a cycle ahead. Driven the old way, with the tag and `spec_ready` in the same cycle, `band_wide_tone` stopped at the `band_select` assertion. With the spectrum's tag load moved back to the old cycle, `spectrum_wide_tone` stopped at the `spectrum` assertion.

The synthesized netlists show the effect directly. They were read from the out-of-context runs of `band_select_timing` below, a wrapper that feeds `spec_ready` and `spec_tag` from registers, as the spectrum does in the core.

| Netlist | Enable nets of start_bin | start_bin flip-flops per net | LUT levels from a register |
|---|---|---|---|
| ba11c42, wide | 1 | 26 | 4 |
| ba11c42, narrow | 1 | 104 | 5 |
| 068e20c, wide | 2 | 13 | 1 |
| 068e20c, narrow | 8 | 13 | 1 |

## Out-of-context results

Each unit was built with `flow/ooc.sh` (Yosys 0.69, nextpnr-ecp5 0.11.1, HeAP), three seeds side by side. The "before" tree is ba11c42 and the "after" tree holds the RTL of 068e20c (the pretrigger of 07bbb04).

```
SEED=<1|2|3> flow/ooc.sh pretrigger 178 <out> -G NARROW=<0|1>
SEED=<1|2|3> flow/ooc.sh band_select 167 <out> -G FRAME_LEN=8192 -G NARROW=<0|1>
SEED=<1|2|3> flow/ooc.sh band_select_timing 167 <out> -G FRAME_LEN=8192 -G NARROW=<0|1> band_select_timing.sv
```

| pretrigger, clk_mem at 178 MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| wide, before | 187.55 MHz | 151.22 MHz, fails | 203.42 MHz |
| wide, after | 393.55 MHz | 288.77 MHz | 402.58 MHz |
| narrow, before | 203.42 MHz | 187.69 MHz | 203.42 MHz |
| narrow, after | 386.10 MHz | 392.46 MHz | 361.40 MHz |

Before the change wide seed 2 already showed the r12 path out of context, 4.26 ns in the RAM and 2.35 ns of routing to `ram_hold`. After it the worst clk_mem path is the output register, one route and the input select:

```
clk-to-q 0.72  0.72  g_input[0].u_history.g_output_reg.g_block[5].u_block
routing  2.45  3.17  net ram_q[43]
logic    0.18  3.35
routing  0.12  3.46  hist_rd_data_TRELLIS_FF_Q_10
```

| band_select, clk at 167 MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| wide, before | 197.16 MHz | 198.85 MHz | 198.53 MHz |
| wide, after | 198.57 MHz | 197.08 MHz | 198.57 MHz |
| narrow, before | 198.61 MHz | 198.33 MHz | 197.20 MHz |
| narrow, after | 179.05 MHz | 196.97 MHz | 198.33 MHz |
| wrapper wide, before | 198.33 MHz | 198.33 MHz | 198.57 MHz |
| wrapper wide, after | 196.97 MHz | 196.97 MHz | 198.57 MHz |
| wrapper narrow, before | 198.85 MHz | 198.57 MHz | 198.33 MHz |
| wrapper narrow, after | 196.97 MHz | 198.57 MHz | 198.33 MHz |

Every `band_select` run, before and after, is limited by the window RAM's output into `win_dp_q` (4.26 ns of clock-to-output and 0.8 to 1.3 ns of routing; 1.32 ns on narrow seed 1 after the change). Out of context `spec_tag` and `spec_ready` are ports, and even behind the wrapper's registers the epoch path is shorter than the window read, so these runs cannot show the r12 path. The structural figures above are the measure for it. The pretrigger runs also report clk_trig, which `flow/ooc.sh` times at 178 MHz although the clock runs at 62.5 MHz. It reached 149 to 187 MHz before and 152 to 179 MHz after.

The wrapper is not part of the repository. It is `band_select` with its other ports brought out and `spec_ready` and `spec_tag` loaded from two input ports in every clk cycle.

## Full device

The narrow variant was synthesized and placed and routed on seeds 2 and 3, the r12 seeds of the two misses, from a tree with the RTL of 068e20c and the rest of ba11c42:

```
flow/synth_shell.sh <out>/synth/shell
flow/synth.sh narrow 8192 <out>/synth/narrow <out>/synth/shell/shell.json
flow/pnr.sh <out>/synth/narrow/rtsa_top.json <2|3> <out>/pnr/narrow/seed<2|3>
```

All 32 history EBR of the netlist have `REGMODE_B` = OUTREG, and both selectors keep eight flag copies. The history read and enable figures below are summed from the routed net delays that `flow/pnr.sh` writes (`net_delays.json`), with 0.72 ns clock-to-output for the EBR output register, 0.40 ns for a flip-flop and 0.18 ns a LUT. They are not paths from the timing report, which names only the worst path per clock.

| narrow, r12 seed | clk_mem, r12 | clk_mem, now | clk_dp, r12 | clk_dp, now |
|---|---|---|---|---|
| 2 | 121.79 MHz, pretrigger history read (8.21 ns) | 132.63 MHz, record FIFO of the DMA (7.54 ns) | 132.17 MHz | 126.76 MHz, framer `queue_count` (7.89 ns) |
| 3 | 120.96 MHz, SDRAM controller (8.27 ns) | 124.97 MHz, SDRAM controller (8.00 ns) | 119.12 MHz, band selector epoch switch (8.40 ns) | 131.08 MHz, capture FIFO of input B in the shell (7.63 ns) |

| narrow, seed | Worst history read to `hist_rd_data` | Worst flag to `start_bin` enable |
|---|---|---|
| 2 | 5.77 ns (4.75 ns of routing from the EBR) | 2.72 ns, 3.54 ns for the copy that also enables the epoch registers |
| 3 | 4.71 ns (3.69 ns of routing from the EBR) | 3.46 ns, 3.43 ns for the copy that also enables the epoch registers |

Neither changed path is the worst of its clock any more. clk_mem still misses on both seeds, on the record FIFO of the DMA (seed 2) and the SDRAM controller (seed 3), both outside this change. clk_dp on seed 2 is 5.4 MHz lower than in r12, on the framer path that r12 showed on wide seed 3, which this change does not touch.

On seed 3 clk_dp now meets its target with 0.37 ns to spare, and the worst path lies in the shell. Every path through the epoch switch, including the `spec_ready` input of the enable LUTs that the net sums above leave out, is therefore shorter than 7.63 ns there. The wide variant and seeds 1 and 4 were not run, and hold figures were not looked at.

## Checks

Every check ran on the RTL of 068e20c.

| Check | Command | Result |
|---|---|---|
| band unit benches | `JOBS=3 ./flow/sim.sh band` | 11 passed, spec_ready to first sample 1,900 ns as before |
| spectrum unit benches | `JOBS=3 ./flow/sim.sh spectrum` | 7 passed |
| record unit and top-level record cases | `JOBS=3 ./flow/sim.sh record` | 42 passed, with the 8 top-level record cases of each variant and `selftest_top_record_corrupt` |
| planted faults F002, F003 | `python3 flow/faults.py run --only F003 F002` | both caught, F003 on its new line |
| planted faults F010, F011 | `python3 flow/faults.py run --only F010 F011` | both caught |
| lint | `make lint` | passed |
| other top-level cases | `JOBS=2 ./flow/sim.sh <filter>` for `_reconfig`, `_latency`, `_first_frame`, `_traffic_`, `top_wide_resets`, `top_narrow_resets`, `top_wide_clock_loss`, `top_narrow_clock_loss` | 8 cases per variant, each with its model comparison, all passed |
| trigger latency | the latency cases above, and the same cases on ba11c42 | identical per band on both trees (wide 6,312.150 to 6,328.150 ns, narrow 5,784.150 to 5,864.150 ns) |

With the record cases, every `top_wide_*` and `top_narrow_*` case of flow/tests.sh passed, 16 per variant, but they ran in the groups above rather than as `^top_wide` and `^top_narrow`. `selftest_top_lane`, `selftest_top_sdram_timing`, coverage, the netlist smoke test and the Icarus four-state run were not run.
