# Host port and MAC out of context on clk_tx

The complete wide design (nextpnr-ecp5 0.11.1, `flow/pnr.sh`, seed 3) missed clk_tx at 106.36 MHz. Its worst path started at the frame buffer's block RAM, read without its output register (4.26 ns clock-to-output), and ran through the MAC's byte select and the CRC byte update into the CRC register, 9.40 ns against 8.00 ns. The host port and the MAC had each met 167 MHz alone, because out of context `txf_data` and `txf_ready` were ports with no delay, so the path was never timed as a whole.

`host_link` (`flow/host_link.sv`) now wires the host port, the MAC and the readout FIFO as the shell does, and `make ooc` runs it. Every run below used the same script and wrapper:

```
SEED=<1|2|3> flow/ooc.sh host_link 167 <build>/ooc/host_link flow/host_link.sv
```

The script constrains every clock at 167 MHz, so the clk_ctrl figure (62.5 MHz in the design, 83.33 MHz target) is reported against 83.33 MHz, and the FAIL that nextpnr prints for it is expected. Only clk_tx is the subject of this record. Yosys 0.69 and nextpnr-0.11.1 were used, with the heap placer.

## Before

On 63e721b the out-of-context run shows the same path as the complete design:

```
Info:   clk-to-q  4.26  4.26 Source u_host.u_buffer.u_ram.g_inferred.mem.0.0.DOB4
Info:    routing  0.86  5.12 Net u_host.buf_data[4] (40,22) -> (38,17)
Info:      setup  0.00  9.46 Source u_mac.u_tx.emit_byte_LUT4_Z_7_D_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_9_A_TRELLIS_FF_Q.DI
Info: 5.52 ns logic, 3.94 ns routing
```

## Cause and fix

The frame buffer read its block RAM with the read register alone, so every control byte left the RAM 4.26 ns after the clock edge and still had the byte select and seven LUT levels of CRC ahead of it. The read side now reads each byte one cycle ahead into the read register, and the fetch moves it into the block RAM's output register (`ram_sdp` with OUTPUT_REG). The bytes, `rd_valid` and `rd_last` at the buffer's port keep their cycles. The read-ahead enable needs the frame count of the next cycle. It is compared in Gray code against registered Gray copies of the started count and the one after it, and `frame_waiting` is registered from the same compares, so neither the Gray decode nor a binary compare lies on the fetch or the read enable. Only committed frames are read, so a read never meets a write. The last byte of a frame is now read at least two clk_tx periods (16 ns) after its write, against three before.

Once the block RAM was off the path, the buffer's own read enable and three other paths came next, one at a time. None of them starts at a block RAM output. The readout FIFO already reads through the output register and a fabric head register, so the DATA frame path has no such pattern.

| Step | Commit | clk_tx seed 1 | Worst clk_tx path |
|---|---|---|---|
| before | 63e721b | 105.66 MHz | frame buffer EBR output, byte select, CRC (9.46 ns) |
| output register, read one byte ahead, commit decoded in binary | not committed | 144.80 MHz | Gray decode of the frame count into the read enable (6.91 ns) |
| frame count compared in Gray code | not committed | 149.08 MHz | MAC ready through the DATA builder's sum clear (6.71 ns) |
| DATA builder clears its sums in LOAD, WAIT and SEND | not committed | 150.24 MHz | MAC byte select into the CRC, nine LUT levels (6.66 ns) |
| CRC taken from the registered byte | not committed | 151.52 MHz | frame count increment and compare into the read enable (6.60 ns) |
| compares from registers, fetch selects last | not committed | 159.31 MHz | readout FIFO Gray decode, a chain of nine LUTs (6.28 ns) |
| FIFO Gray decode as one xor tree per bit | ceccd51 | 179.57 MHz | seed 2 at 152.23 MHz: frame-waiting compare, fetch, read enable (6.57 ns) |
| `frame_waiting` registered | 8a65296 | 178.22 MHz | frame length RAM, last-byte flag, read enable (5.61 ns) |

The MAC now computes the CRC from `out_byte`, one cycle after the byte is sent. The first FCS byte is taken from the CRC update of the last frame or pad byte, and the later ones from the shifted register, so the FCS on the pins is unchanged. The DATA builder's header sums and descriptor index are unused from LOAD to SEND, so they are cleared in those states instead of on the late `fetch_next`. The Gray decode of `cdc_fifo_ebr` is written as one xor reduction per bit, which Yosys maps to a tree instead of a chain.

After the last step the worst clk_tx path on seed 1 is:

```
Info:   clk-to-q  0.40  0.40 Source u_host.u_buffer.frames_started_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  1.30 Source u_host.u_buffer.lengths.0.0$DPRAM_COMB0.F
Info:    routing  1.37  5.36 Net u_host.u_buffer.read_ahead (27,4) -> (33,22)
Info:      setup  0.26  5.61 Source u_host.u_buffer.u_ram.g_output_reg.g_block[0].u_block.CEB
Info: 1.55 ns logic, 4.06 ns routing
```

## Results

Fmax after routing, in MHz, from the closing lines of each nextpnr log. nextpnr took 75 to 111 s per run.

| Seed | clk_tx before (63e721b) | clk_tx after (8a65296) | clk_mem before | clk_mem after | clk_rx before | clk_rx after | clk_ctrl before | clk_ctrl after |
|---|---|---|---|---|---|---|---|---|
| 1 | 105.66 | 178.22 | 161.16 | 200.44 | 160.69 | 155.04 | 114.46 | 105.57 |
| 2 | 106.33 | 177.24 | 170.07 | 201.01 | 188.36 | 168.49 | 104.13 | 104.03 |
| 3 | 106.86 | 186.29 | 167.79 | 197.94 | 173.31 | 174.52 | 109.16 | 107.49 |

clk_tx meets 167 MHz on all three seeds. The xor trees also serve the FIFO's write side, and clk_mem now meets 167 MHz on seed 1 as well. clk_ctrl stays above its 83.33 MHz target. Synthesis gives 3,802 LUT4, 627 CCU2C, 4,964 flip-flops, 30 TRELLIS_DPR16X4 and 6 DP16KD, against 3,766, 624, 4,955, 30 and 6 before.

## Checks

The unit benches, the wide top-level cases and the four-state run were run on 63e721b (an exported copy of the tree) and on 8a65296, and every test passed with the same counts:

| Command | 63e721b | 8a65296 |
|---|---|---|
| `JOBS=n ./flow/sim.sh mac` (n = 2 before, 1 after) | 4 passed, 0 failed | 4 passed, 0 failed |
| `JOBS=n ./flow/sim.sh host` (n = 2 before, 1 after) | 18 passed, 0 failed | 18 passed, 0 failed |
| `JOBS=n ./flow/sim.sh top_wide` (n = 2 before, 3 after) | 34 passed, 0 failed | 34 passed, 0 failed |
| `./flow/four_state.sh` | 5 passed, 0 failed | 5 passed, 0 failed |

The pins were also compared cycle by cycle. A monitor bound into `mac_tx`, kept outside the repository, wrote the time, byte, TX_EN and TX_EN xor TX_ER of every clk_tx cycle with TX_EN or TX_ER set. `tb_host` was built from both commits with it and run with the traffic, rate and reset scenarios on seeds 1 to 3 and with each of the 14 host protocol cases. All 23 pairs of traces were identical. The three reset runs include a DATA frame cut with TX_ER, and one case sends no frame. Traces of different seeds differ, so the comparison does see a change.

The planted fault F008 (`mac_tx.sv`, the only row in a changed file) still applies to its unchanged anchor. It was planted in a copy of the tree with the plant function of `flow/faults.py` and caught by its check, run as `JOBS=1 flow/sim.sh ^mac` (1 passed, 2 failed).

## Not checked

The complete design was not placed and routed again, so the figure that started this work (106.36 MHz on seed 3) has no after value. The pin and gearing cells are dropped out of context, and the port's inputs and outputs are unconstrained. nextpnr reports no hold figures for these runs. The narrow top-level cases were not run. The clk_rx figure of seed 1 (155.04 MHz) misses 167 MHz on the MAC receive buffer's Gray decode chain, which this work did not touch. It was 160.69 MHz before.
