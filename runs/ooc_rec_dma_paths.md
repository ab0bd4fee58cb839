# Record DMA clk_mem paths: region state and record FIFO read enable

In release run r12 every routed design missed clk_mem (133.33 MHz), between 96.45 and 128.37 MHz. Two of the worst paths lay in the record DMA and were short in logic but long in routing. On wide seed 2 (10.37 ns) and wide seed 3 (9.21 ns) a loop ran from `region_state` through the free region pick, the capture state decode and `open_region` back into the enables of `region_state`. The table flops also feed the record registers, the readout engine and the release logic, so they sit far from the decision logic:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_dma.region_state[1]_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.37 Source u_shell.u_dma.region_state[1]_TRELLIS_FF_Q.CE
Info: 1.65 ns logic, 8.71 ns routing
```

On narrow seed 1 (8.72 ns) the record FIFO's read enable went from the synchronized write pointer through the 12-bit `fetch_bin != wr_bin_at_rd` compare to the CEB of all four block RAMs, with 3.90 ns on the last net:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_dma.u_rec_fifo.g_sync[0].u_wr_to_rd.stages_..._TRELLIS_FF_Q.Q
Info:      setup  0.26  8.72 Source u_shell.u_dma.u_rec_fifo.u_ram.g_output_reg.g_block[1].u_block.CEB
Info: 1.55 ns logic, 7.17 ns routing
```

Out of context the unit passed 178 MHz at ba11c42 with little margin (table below), so these paths fail in the full device on distance. The fixes take levels off them and register the decisions that reach far enables.

## Changes

| Commit | Change |
|---|---|
| a7e66ca | `cdc_fifo_ebr` fetches on a registered `fetch_more`, which compares the next fetch position with the previous cycle's `wr_bin_at_rd`. The write pointer only grows, so the flag is conservative, and a new entry is fetched a cycle later. The EBR read enable is now one LUT from registers (four before). This serves the record FIFO and the readout FIFO alike. |
| a4abf7e | `free_region` and `free_found` are registers that follow the table a cycle late, like `writing_region`. |
| 16f306f | The header words and the close event read `entry_*`, a copy of the open region's table entry registered a cycle behind `region` and the table, instead of a 4:1 table select. |
| ab33dee | The readout engine's descriptor select is split on the top bit of `desc_fetch`. |
| 0c3eccc | The region is taken in a state of its own (`CAP_TAKE`) a cycle after the last start entry, so `free_found` no longer meets the start entry decode. |

The registered free pick is stale in the cycle after a change of the table. An open leaves `CAP_TAKE` at once, and the next open needs a close and five more start entries, so the region just opened is never picked twice. A release reaches the pick a cycle after it frees the region, which is the same as a register write that arrives a cycle later. Because a band cannot start a record while it is frozen, and the frozen flag falls with the region, a start entry reaches the DMA many cycles after any release that it depends on. The entry copy is read at the header command, at every header pop and at the close. The region changes at least two cycles ahead of the header command, and the fields are written at least three cycles ahead of their first read. Word 0 still takes its flags from the registers that write them.

Two simulation checks in `rec_dma` (under `ifndef SYNTHESIS`) stop the run with an error if a region is opened that the table does not show as free, or if the entry copy differs from the table where it is read. Both were seen to fail on a bad copy of 0c3eccc with `JOBS=1 ./flow/sim.sh rec_dma_wide`: with `free_region` stuck at 0, "region 0 opened while not free", and with `entry_length` loaded only at the open, "header of region 0 read ahead of its entry copy". A first version of the second check also compared the flags at every header pop and fired on the unchanged design, because the flags reach the table a cycle after the header command. The flags are read from the copy only at the close, so the check now compares them there.

## Out of context at 178 MHz

`SEED=<1|2|3> flow/ooc.sh rec_dma 178 <out>`, Yosys 0.69 and nextpnr-0.11.1, clk_mem after routing. Each row was run on a copy of the tree at the commit named, with two exceptions that select the same logic. The copy for 16f306f lacked the final form of the simulation check, which synthesis does not read, and the copy for ab33dee indexed `packet_context` with 3 bits where the commit zero-extends them to 4 for lint.

| Commit | Seed 1 | Seed 2 | Seed 3 | clk_tx, seeds 1-3 | LUT4 + CCU2C | FF |
|---|---|---|---|---|---|---|
| ba11c42 (start) | 183.89 MHz | 180.31 MHz | 188.68 MHz | 188.64, 207.43, 202.22 MHz | 3,722 + 462 | 3,067 |
| a4abf7e | 179.89 MHz | 193.16 MHz | 185.60 MHz | 239.69, 262.88, 265.04 MHz | 3,742 + 462 | 3,096 |
| 16f306f | 182.28 MHz | 184.37 MHz | 188.89 MHz | 235.35, 252.97, 269.76 MHz | 3,726 + 462 | 3,258 |
| ab33dee | 174.49 MHz | 194.25 MHz | 177.78 MHz | 255.23, 277.62, 276.93 MHz | 3,720 + 462 | 3,258 |
| 0c3eccc | 185.84 MHz | 198.73 MHz | 186.43 MHz | 280.11, 278.47, 248.76 MHz | 3,706 + 462 | 3,259 |

At 0c3eccc every seed meets 178 MHz, the worst by 4.4% (5.38 ns against 5.62 ns), where the start met it by 1.3% on seed 2. The figures move by several percent between seeds and between small changes, as ab33dee shows, so a single seed says little. The paths named above no longer appear. The worst paths left are 5 or 6 LUTs with about 4 ns of routing: on seed 1 the command take (`cap_req_q` through the arbiter to `cap_cmd_take`) into a capture state enable, on seed 2 the readout engine's descriptor select into `desc_word_q`, and on seed 3 the flush length compare in `cap_cmd_len` into `cap_len_q`.

```
Info:   clk-to-q  0.40  0.40 Source rdo_cmd_req_TRELLIS_FF_DI.Q
Info:      setup  0.00  5.38 Source cap_cmd_req_LUT4_Z_D_LUT4_Z_1_D_LUT4_C_Z_TRELLIS_FF_CE_1.CE
Info: 1.48 ns logic, 3.91 ns routing
```

The LUT levels in front of every block RAM enable were counted in the synthesized netlist of seed 1 (a short script outside the repository that walks back from each DP16KD pin to the last flop). CEB of the record FIFO went from 4 levels to 1, and CEB of the readout FIFO from 4 to 2. Paths of 6 levels remain into the frozen flags from the register bus inputs (`reg_wdata` through the release match), which out of context start at ports and are not timed.

## Tests

| Command | Commit | Result |
|---|---|---|
| `JOBS=1 ./flow/sim.sh rec_dma` | 0c3eccc | 5 passed, 0 failed |
| `JOBS=3 ./flow/sim.sh ^top_wide` | 16f306f | 34 passed, 0 failed |
| `JOBS=3 ./flow/sim.sh ^top_` (both variants, every top-level case with its comparison) | 0c3eccc | 68 passed, 0 failed |
| `JOBS=1 ./flow/sim.sh host` | 0c3eccc | 18 passed, 0 failed |
| `python3 flow/faults.py run --only F019 F020 F021` | 0c3eccc | 3 passed, 0 failed (all three caught) |
| `make lint` | 0c3eccc | passed |

F018, which is listed as equivalent and not run, moved with its line into `CAP_TAKE`. The other rows in these files did not move.

## Not run

The complete design was not placed and routed again, so the routed clk_mem figure is not known. Hold was not checked. The four-state run, the netlist smoke test and seeds other than 1 to 3 were not run. The host bench does not instantiate `cdc_fifo_ebr`, so the readout FIFO change is exercised only by the top-level benches.
