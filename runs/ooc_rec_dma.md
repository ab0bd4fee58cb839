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
