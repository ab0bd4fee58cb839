# Record DMA out of context at 178 MHz

`rec_dma` (capture channel, region table, record registers, readout engine, record FIFO and readout FIFO) was synthesized alone and placed and routed out of context at 178 MHz on every clock, on seeds 1 and 2. The target is that of clk_mem. clk_trig (62.5 MHz) and clk_tx (125 MHz) were given the same target, which is stricter than they need. Yosys 0.69 and nextpnr-0.11.1 were used, with the default `REGION_LOG2` of 22.

```
yosys -p "read_slang -DSYNTHESIS rtl/lib/cdc.sv rtl/lib/ram_sdp.sv rtl/lib/cdc_fifo_ebr.sv \
    rtl/shell/rec_readout.sv rtl/shell/rec_dma.sv /usr/local/share/yosys/lattice/cells_bb_ecp5.v --top rec_dma; \
    synth_ecp5 -top rec_dma -nowidelut -json rec_dma.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json rec_dma.json --out-of-context --freq 178 \
    --placer heap --seed <1|2>
```

## First run

The first version reached 73 MHz on clk_mem. Its worst path started at the record FIFO's block RAM output, whose clock-to-out is 4.26 ns because `ram_sdp` uses no EBR output register. The head entry went straight from there into the capture channel's decisions and back into the FIFO's read enable:

```
Info:   clk-to-q  4.26  4.26 Source u_rec_fifo.u_ram.mem.0.3.DOB5
Info:      setup  0.26  13.69 Source u_rec_fifo.u_ram.mem.0.0.CEB
Info: 6.87 ns logic, 6.83 ns routing
```

The FIFO read side also had an adder between the pop and the read address, and the write side a subtraction between the read pointer and the write enable, which held clk_trig to 120 MHz and clk_tx to 100 MHz.

## Changes

* The FIFO reads ahead into the EBR output register and two fabric registers (head and spare). The fetch depends only on registers, and the pop drives only the head and spare enables. The free count, the fill count and the next pointers are registered, so no adder lies between a pop or a write and the next one.
* The capture channel's burst sizing is registered in four steps, and the owed words are two counters (issued and popped) compared a cycle later. A command therefore waits seven cycles after the previous one, which costs nothing against bursts of up to 256 words. The channel's own pops of start, end and discarded entries are registered.
* Both command requests are registered in front of the arbiter, a command is loaded only into an empty command register, and a take reaches the bookkeeping of its source a cycle later.
* The readout engine splits a packet into header, history and SDRAM words in steps of one adder or comparison each. Its checks before a packet are registered, it copies the header fields of the record when it takes a request, and its header and descriptor words are registered a word ahead.

The unit testbench (`tb/unit/tb_rec_dma_smoke.sv`) passed after every change in both variants.

## Results

| Commit | Seed | clk_mem | clk_tx | clk_trig | LUT4 + CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| first version (3efc47b) | 1 | 73.04 MHz | 99.97 MHz | 131.93 MHz | 3,459 + 391 | 2,057 | 8 |
| first version (3efc47b) | 2 | 75.45 MHz | 104.43 MHz | 120.38 MHz | 3,459 + 391 | 2,057 | 8 |
| last (7c92d3d) | 1 | 158.30 MHz | 158.78 MHz | 254.45 MHz | 3,704 + 462 | 2,914 | 8 |
| last (7c92d3d) | 2 | 157.01 MHz | 161.26 MHz | 245.28 MHz | 3,704 + 462 | 2,914 | 8 |

nextpnr counts 4,870 logic cells (TRELLIS_COMB) in the last run. clk_mem misses 178 MHz by 0.70 ns on seed 1 and 0.75 ns on seed 2, but meets its own 133.33 MHz on both seeds by more than 1.1 ns. clk_tx meets its own 125 MHz by 1.7 ns. The commits between these two moved clk_mem between 141 and 166 MHz from seed to seed, so the last steps were within placement noise.

## Remaining paths

Both clk_mem paths of the last run are about 1.5 ns of logic and 4.9 ns of routing. They run from the readout engine's history pipeline and from the registered read-data valid into clock enables of the engine's request latch, whose context alone is 288 flip-flops:

```
Info:   clk-to-q  0.40  0.40 Source u_readout.history_pipe_LUT4_D_Z_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.32 Source u_readout.desc_word_LUT4_Z_31_D_LUT4_Z_1_D_LUT4_Z_B_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 4.84 ns routing
```

In the earlier runs the worst path alternated between this kind of enable fan-out and the EBR clock-to-out into the FIFO head register, which remains the limit of clk_tx:

```
Info:   clk-to-q  4.26  4.26 Source u_out_fifo.u_ram.mem.0.2.DOB7
Info:      setup  0.00  6.30 Source rdo_data_TRELLIS_FF_Q_8.DI
Info: 4.44 ns logic, 1.86 ns routing
```

Only an EBR output register shortens the FIFO path, which needs an option in `ram_sdp` and one more read-ahead stage in `cdc_fifo_ebr`. The enable fan-out needs the request latch split across registered copies of its load enable, or a placement constraint that keeps the engine together.

## Not met and not checked

The 178 MHz target is not met on either seed. The unit also exceeds the unit table's budget (3,900 LUTs and 8 EBR for the SDRAM controller with both DMA channels) on its own. The largest parts are the region table (four entries of about 180 bits, selected by region for the header, the readout and the registers), the latched request context (288 flip-flops) and the header copy of the readout engine (160 flip-flops). The crossing bounds, hold times and the placement inside the shell floorplan were not checked. Only the two seeds above were run.

# Block RAM output register and registered enables

The same unit was run again with `flow/ooc.sh`, which `make ooc` calls, on seeds 1, 2 and 3 at 178 MHz, with Yosys 0.69 and nextpnr-0.11.1. The baseline is the main branch at e22abb3 under that script, so its figures differ slightly from the last run above, which used the Yosys command given there.

```
SEED=<1|2|3> flow/ooc.sh rec_dma 178 <out>
```

## Cause and fix

The baseline failed on the three paths named above, one per seed: the readout FIFO's block RAM clock-to-out into the head select (clk_tx on every seed, clk_mem on seed 2), the engine's drain condition (`reads_issued != reads_done`, the history pipeline and `hist_rd_en`) into the enables of `packet_start`, `packet_index` and `packets_left` (88 flip-flops, seed 3), and the region select into the record comparison of `still_held` (seed 1).

The second run (fb33ad3) registered the drain condition and the record match (one more lookup state per request, and one more cycle per packet) and let the setup read the engine's registered copies of the table entry (one more state per request). For the FIFO it tried a fabric landing register directly at the block RAM output, which the placer put 1.5 to 1.8 ns of routing away from the block RAM:

```
Info:   clk-to-q  4.26  4.26 Source u_out_fifo.u_ram.mem.0.3.DOB4
Info:    routing  1.81  6.07 Net u_out_fifo.ram_data[31] (22,22) -> (27,2)
Info:      setup  0.00  6.07 Source u_out_fifo.land_data_TRELLIS_FF_Q_29.M
```

The third run (e7dceff) uses the block RAM's own output register. Yosys maps no output register, so `ram_sdp` with `OUTPUT_REG` places DP16KD cells itself under `SYNTHESIS` (REGMODE_B OUTREG, 2,048 by 9 bits for these FIFOs) and keeps an equivalent two-register model for simulation. `cdc_fifo_ebr` reads ahead through the read register, the output register, the head and the spare, and the output register's enable depends only on registers. nextpnr gives the output register a clock-to-out of 0.72 ns. The same run also took the capture channel's open decision off the table: it reached about 700 field enables of the region table. The fields of a new entry are now written a cycle after its state, from registers, and the length is counted in a register of its own and copied into the table a cycle after each sample. Seed 1 then missed by 0.06 ns on the arbiter's take into the header flags of the table:

```
Info:   clk-to-q  0.40  0.40 Source rdo_cmd_req_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:    routing  1.70  3.73 Net cap_cmd_header_LUT4_Z_C[2] (27,6) -> (48,14)
Info:      setup  0.00  5.68 Source region_truncated_TRELLIS_FF_Q_2.DI
Info: 1.48 ns logic, 4.20 ns routing
```

The fourth run (45bd297) writes the flags a cycle after the header command, from registered values. The controller pops the first header word three cycles after the take at the earliest, so the word still carries the new flags.

## Results

| Commit | Seed | clk_mem | clk_tx | clk_trig | LUT4 + CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| baseline (e22abb3) | 1 | 162.00 MHz | 156.94 MHz | 207.73 MHz | 3,717 + 462 | 2,914 | 8 |
| baseline (e22abb3) | 2 | 166.61 MHz | 156.76 MHz | 233.43 MHz | 3,717 + 462 | 2,914 | 8 |
| baseline (e22abb3) | 3 | 159.92 MHz | 161.16 MHz | 236.57 MHz | 3,717 + 462 | 2,914 | 8 |
| landing register (fb33ad3) | 1 | 152.35 MHz | 164.69 MHz | 218.05 MHz | 3,684 + 462 | 3,006 | 8 |
| landing register (fb33ad3) | 2 | 170.97 MHz | 172.18 MHz | 239.18 MHz | 3,684 + 462 | 3,006 | 8 |
| landing register (fb33ad3) | 3 | 163.08 MHz | 172.62 MHz | 234.41 MHz | 3,684 + 462 | 3,006 | 8 |
| output register (e7dceff) | 1 | 176.18 MHz | 186.05 MHz | 245.28 MHz | 3,661 + 462 | 3,000 | 8 |
| output register (e7dceff) | 2 | 186.12 MHz | 193.80 MHz | 244.62 MHz | 3,661 + 462 | 3,000 | 8 |
| output register (e7dceff) | 3 | 179.63 MHz | 214.04 MHz | 231.16 MHz | 3,661 + 462 | 3,000 | 8 |
| flags registered (45bd297) | 1 | 189.97 MHz | 207.00 MHz | 225.68 MHz | 3,677 + 462 | 3,003 | 8 |
| flags registered (45bd297) | 2 | 189.29 MHz | 206.57 MHz | 224.37 MHz | 3,677 + 462 | 3,003 | 8 |
| flags registered (45bd297) | 3 | 179.28 MHz | 208.64 MHz | 227.07 MHz | 3,677 + 462 | 3,003 | 8 |

At 45bd297 every clock meets 178 MHz on all three seeds. The LUT and EBR counts did not grow (4,843 TRELLIS_COMB against 4,883 in the baseline), and the flip-flops grew by 89.

## What remains

The worst clk_mem path of seed 3 has 0.04 ns of slack. It is the descriptor word select of the readout engine (twelve words by a 4-bit index) into `desc_word_q`, five LUTs deep. Seeds 1 and 2 end on the region state into the sample count and on `read_addr` into the engine's burst sizing, both near 5.3 ns. The worst clk_tx path (4.8 ns) is the FIFO's fetch condition, a compare of the fetch pointer with the synchronized write pointer, into the block RAM read enable.

The smoke testbench now counts 1,121 (wide) and 1,138 (narrow) clk_mem cycles for its three packets (`JOBS=3 flow/sim.sh rec_dma` at 45bd297), where the figures in the record path document were 1,117 and 1,132. Each request takes two more set-up cycles and each packet one more. The record registers can show a new entry's state a cycle before its fields, and the region length follows each sample a cycle later than before.

## Tests

`JOBS=3 flow/sim.sh rec_dma` passed at every commit above (five of five, with the corruption selftest). The full suite, `JOBS=3 flow/sim.sh` at 45bd297, ended with 137 passed and 13 failed: `top_wide_latency`, `top_narrow_latency`, `top_wide_record_clock_loss`, `top_wide_record_memory`, `top_wide_record_rearm`, and `top_narrow_record_` `chirp`, `clock_loss`, `cut_group`, `cut_trigger`, `memory`, `rearm`, `region` and `tone`. Four of them were run on main (e22abb3) with the same command and a filter, and fail there too. `top_wide_latency` fails with the same 44 failures, `top_wide_record_memory` and `top_wide_record_rearm` with the same single failures, and `top_narrow_record_region` with the same two records. In that case the first SDRAM word of record 1 is repeated once on main and twice at 45bd297. The other nine were not run on main. The failing record cases mostly show repeated words where the SDRAM part of a record begins, right after the history, so the capture or the controller's write data is the first place to look. That was not examined here.

## Not checked

Hold times, the crossing bounds and the placement inside the shell floorplan were not checked. The DP16KD cells that `ram_sdp` places were checked by a netlist simulation of `cdc_fifo_ebr` alone, against the RTL, with a DP16KD model extended for the 9-bit mode, for 200 µs of random traffic. The check failed when the output register was turned off in the netlist. Neither that model nor the test is part of the repository. The four-state run and the netlist smoke test were not run. Both need a DP16KD model that covers the 9-bit mode with the output register, and the four-state run has none at all, because it simulates Yosys's rendering of the RTL, which now holds DP16KD cells.

The other users of `ram_sdp` keep the inferred memory, whose code moved into a generate branch unchanged, and their out-of-context runs were not repeated. `make lint`, `make pack` and the full-design synthesis were not run. A Verilator `-Wall` lint of `rec_dma` and of `mac_rx_buffer` with the changed files gave no warning.
