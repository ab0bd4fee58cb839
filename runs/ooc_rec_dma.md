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
* The capture channel's burst sizing is registered in four steps, and the owed words are two counters (issued and popped) compared a cycle later. A command therefore waits seven cycles after the previous one, which costs nothing against bursts of up to 256 words.
* Both command requests are registered in front of the arbiter, and a take reaches the bookkeeping of its source a cycle later.
* The readout engine splits a packet into header, history and SDRAM words in five steps of one adder or comparison each. Its checks before a packet and its header and descriptor words are registered.

## Results

The unit testbench (`tb/unit/tb_rec_dma_smoke.sv`) passed after every change in both variants, with 154 checks in the last run.

| Run | Seed | clk_mem | clk_tx | clk_trig | LUT4 + CCU2C | FF | EBR |
|---|---|---|---|---|---|---|---|
| first version | 1 | 73.04 MHz | 99.97 MHz | 131.93 MHz | 3,459 + 391 | 2,057 | 8 |
| first version | 2 | 75.45 MHz | 104.43 MHz | 120.38 MHz | 3,459 + 391 | 2,057 | 8 |
| after the changes (7b38f54) | 1 | 160.44 MHz | 161.79 MHz | 233.86 MHz | 3,680 + 462 | 2,735 | 8 |
| after the changes (7b38f54) | 2 | 155.52 MHz | 157.98 MHz | 237.81 MHz | 3,680 + 462 | 2,735 | 8 |
| with the tail burst clamp (fe05171) | 1 | 150.81 MHz | 164.15 MHz | 237.36 MHz | 3,649 + 462 | 2,735 | 8 |
| with the tail burst clamp (fe05171) | 2 | 158.83 MHz | 162.81 MHz | 242.54 MHz | 3,649 + 462 | 2,735 | 8 |

nextpnr counts 4,815 logic cells (TRELLIS_COMB) in the last run. clk_mem misses 178 MHz by 0.6 to 1.0 ns across these four runs, but meets its own 133.33 MHz on every seed by more than 0.8 ns. clk_tx meets its own 125 MHz. The spread between seeds and between the last two commits, which differ by one comparison outside the worst paths, is placement noise.

## Remaining paths

On seed 1 the worst clk_mem path is the one left from the first run, the EBR clock-to-out into the head register of the record FIFO. Only an EBR output register can shorten it, which needs an option in `ram_sdp` and one more read-ahead stage in `cdc_fifo_ebr`. The same path limits clk_tx in the readout FIFO.

```
Info:   clk-to-q  4.26  4.26 Source u_rec_fifo.u_ram.mem.0.0.DOB1
Info:    routing  1.67  5.93 Net u_rec_fifo.head_free_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_CE_Q[0] (49,22) -> (42,9)
```

On seed 2 of 7b38f54, and in both seeds of fe05171, the worst paths are a take of the command arbiter into the bookkeeping of the readout engine, and the capture channel's own pop of a start or end entry into the enables of the FIFO head register. Both are about 1.5 ns of logic and 5 ns of routing between the capture logic, the engine and the FIFO:

```
Info:   clk-to-q  0.40  0.40 Source cap_cmd_req_TRELLIS_FF_DI_Q_LUT4_C_Z_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.43 Source u_rec_fifo.rd_data_TRELLIS_FF_Q_3.CE
Info: 1.48 ns logic, 4.95 ns routing
```

## Not met and not checked

The 178 MHz target is not met on either seed. The unit also exceeds the unit table's budget (3,900 LUTs and 8 EBR for the SDRAM controller with both DMA channels) on its own. The largest parts are the region table (four entries of about 180 bits, each selected by region for the header, the readout and the registers) and the latched readout context (288 flip-flops). The crossing bounds, hold times and the placement inside the shell floorplan were not checked. Only the two seeds above were run.
