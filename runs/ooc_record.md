# Pretrigger buffers and record packer out of context

`pretrigger` (both inputs, the two history RAMs and the clk_mem read port) and `record_packer` were each synthesized alone and placed and routed out of context, for both variants and on seeds 1 and 2. Yosys 0.69 and nextpnr-0.11.1 were used, with two nextpnr processes at a time on a shared machine.

```
SEED=<1|2> flow/ooc.sh pretrigger 178 <out> -G NARROW=<0|1>
SEED=<1|2> flow/ooc.sh record_packer 178 <out> -G NARROW=<0|1>
```

`flow/ooc.sh` gives every clock the one frequency, so clk_trig is also timed at 178 MHz although it needs only 83 MHz. nextpnr then ends with an error whenever clk_trig misses 178 MHz. The figures below are the post-route maximum frequencies from the last lines of each `nextpnr.log`.

## Results

LUT4 and FF are the placed TRELLIS_COMB and TRELLIS_FF counts, and LUT RAM is counted in TRELLIS_RAMW cells.

| Unit | Variant | LUT4 | FF | LUT RAM | EBR | clk_mem, seed 1 | clk_mem, seed 2 | clk_trig, seed 1 | clk_trig, seed 2 |
|---|---|---|---|---|---|---|---|---|---|
| pretrigger | wide | 500 | 596 | 0 | 32 | 203.42 MHz | 202.14 MHz | 172.65 MHz | 167.22 MHz |
| pretrigger | narrow | 476 | 600 | 0 | 32 | 203.42 MHz | 203.42 MHz | 176.30 MHz | 178.51 MHz |
| record_packer | wide | 433 | 319 | 8 | 0 | | | 176.93 MHz | 175.28 MHz |
| record_packer | narrow | 417 | 307 | 8 | 0 | | | 187.23 MHz | 185.01 MHz |

The history read side meets 178 MHz with 0.7 ns to spare, and clk_trig runs at twice its 62.5 MHz or more in every run. Together the two units take about 930 LUT4 and 32 EBR, against the unit table's 4 × 400 (wide) and 16 × 250 (narrow) LUTs and 32 EBR. The trigger arbiter, which holds the record start decision and the record number, was not part of these runs.

```
Info:   clk-to-q  4.26  4.26 Source g_input[1].u_history.mem.0.15.DOB0
Info:    routing  0.65  4.92 Net ram_q[30] (80,22) -> (80,23)
Info:      setup  0.00  4.92 Source ram_hold_TRELLIS_FF_Q_62.M
```

## Cause and fix

The first `pretrigger` build registered the read address, read the RAM and then registered the word of the addressed input through a two-way multiplexer. clk_mem reached only 158.65 to 172.62 MHz. Yosys maps the history RAM to DP16KD without the output register, so the block RAM's clock-to-output time is 4.26 ns, and the multiplexer and its routing came on top of that.

```
Info:   clk-to-q  4.26  4.26 Source g_input[0].u_history.mem.0.10.DOB1
Info:    routing  1.26  5.53 Net ram_q[53] (24,22) -> (39,21)
Info:      logic  0.18  5.71 Source read_input_q_LUT4_D_Z_LUT4_Z_7.F
Info:    routing  0.12  5.83 Net read_input_q_LUT4_D_Z[21] (39,21) -> (39,21)
```

The address now goes to the RAM without a register, since the RAM registers it itself, and each RAM output is captured in a register with no logic in front. The multiplexer moved to the third stage, so the read latency stays at three clk_mem cycles. The record unit testbench checks that latency on every read and passed after the change.

| pretrigger, clk_mem | wide, seed 1 | wide, seed 2 | narrow, seed 1 | narrow, seed 2 |
|---|---|---|---|---|
| before | 171.64 MHz | 158.65 MHz | 172.62 MHz | 170.50 MHz |
| after | 203.42 MHz | 202.14 MHz | 203.42 MHz | 203.42 MHz |

## Not checked

Hold time was not looked at. The 0.7 ns clk_mem margin rests on the capture register sitting next to its block RAM, which the placement of the whole design in the core centre region has not yet shown. Paths from the ports, such as the DMA's read address into the RAM, are not timed out of context.
