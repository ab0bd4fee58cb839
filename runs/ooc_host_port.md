# Host port out of context at 167 MHz

`host_port` was synthesized alone and placed and routed out of context on seeds 1 and 2. The flow script constrains every clock to one frequency, so both clocks were run at 167 MHz. The targets are 167 MHz for clk_tx and 83 MHz for clk_ctrl, which runs at 62.5 MHz in the design. The clk_ctrl figure is therefore reported against 83 MHz, and the FAIL that nextpnr prints for it at 167 MHz is expected. Yosys 0.69 and nextpnr-0.11.1 were used.

```
SEED=<1|2> flow/ooc.sh host_port 167 <build>/ooc_seed<1|2> rtl/shell/host_*.sv
```

The shell files are passed as extra arguments, because the script reads only `rtl/lib` and `rtl/core` by itself.

## Results

| Seed | clk_tx Fmax | clk_ctrl Fmax | clk_ctrl to clk_tx | clk_tx to clk_ctrl | nextpnr time |
|---|---|---|---|---|---|
| 1 | 222.72 MHz | 113.77 MHz | 1.10 ns | 1.21 ns | 65 s |
| 2 | 210.30 MHz | 110.38 MHz | 1.01 ns | 1.26 ns | 65 s |

Both seeds meet both targets. The crossing delays are the routed delays of the Gray pointer and frame count launches into their first synchronizer stage. Resources are the same for both seeds, since synthesis is shared.

| LUT4 | CCU2C | FF | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|
| 2,742 | 385 | 3,873 | 30 | 1 |

Synthesized alone, the protocol engine takes 1,256 LUT4, the DATA builder 621, the receive parser 427, the registers 290, the event queue 156 and the frame buffer 89. The flip-flop count is high because the DATA builder keeps the whole 70-byte header as a shift register and the readout request is held twice (pending and sent).

## Cause and fix

The first run reached 97.16 MHz (seed 1) and 92.10 MHz (seed 2) on clk_tx. The worst path started at the unregistered output of the frame buffer's block RAM, whose clock-to-output is 4.26 ns, and ran through the last-byte flag and the Gray decode of the frame count into the RAM's read enable:

```
Info:   clk-to-q  4.26  4.26 Source u_buffer.u_ram.mem.0.0.DOB8
Info:    routing  1.14  5.40 Net buf_last (40,22) -> (38,8)
Info:    routing  1.05 10.04 Net u_buffer.fetch (39,7) -> (40,22)
Info:      setup  0.26 10.29 Source u_buffer.u_ram.mem.0.0.CEB
```

Four changes followed, each run on both seeds. The DATA builder registers its frame-ready flag and takes the checksum terms through registers into two accumulators. Its byte, header and lane counters set every flag for the next byte one byte ahead, which removed two carry chains from the enable of the 560-bit header shift. The control bytes are registered on the way into the frame buffer. Finally, the frame buffer no longer reads the block RAM output for any decision. The writer stores each frame's length in a 16-entry distributed RAM, and the reader counts the frame out from it, so the block RAM output only drives `txf_data`.

| Run | Change | clk_tx seed 1 | clk_tx seed 2 | clk_ctrl seed 1 | clk_ctrl seed 2 |
|---|---|---|---|---|---|
| 1 | first build | 97.16 MHz | 92.10 MHz | 104.74 MHz | 95.68 MHz |
| 2 | last flag moved one byte ahead, DATA start registered | 126.21 MHz | 125.60 MHz | 97.85 MHz | 100.85 MHz |
| 3 | checksum terms registered | 144.20 MHz | 153.85 MHz | 103.09 MHz | 102.24 MHz |
| 4 | control bytes registered, counter flags one byte ahead | 166.89 MHz | 176.18 MHz | 116.09 MHz | 114.67 MHz |
| 5 | frame lengths in distributed RAM | 222.72 MHz | 210.30 MHz | 113.77 MHz | 110.38 MHz |

After run 4, seed 1 still missed by 0.11 MHz on the block RAM output into the frame-boundary flags. The remaining clk_ctrl paths run from the receive classification compares (`arp_request`) and from the Gray decode of the frame buffer's read pointer through the room compare into the engine, both near 9 ns against the 12 ns of 83 MHz.

## Not checked

The port was placed alone in an empty device with unconstrained ports, so the MAC, the readout FIFO and the register bus add routing that this run does not see. nextpnr reports no hold figures for these runs. Only seeds 1 and 2 were run. The smoke testbench (`tb/unit/tb_host_smoke.sv`) passed on the RTL of every placement run, but it is a bring-up bench, not the unit's test.
