# SDRAM pads fed from registers

The routed wide design of f749590 (`flow/pnr.sh`, static placer, router1, seed 3) failed clk_mem at 87.93 MHz against 133.33 MHz. Its worst path ran from the DMA's `region` register through the header word select of `rec_dma` and the header or sample select of `mem_wr_data` into the data output register of an SDRAM pin:

```
Info:   clk-to-q  0.40  0.40 Source u_shell.u_dma.region_TRELLIS_FF_Q.Q
Info:    routing  4.55  11.27 Net u_shell.mem_wr_data[16] (62,68) -> (85,0)
Info:      setup  0.10  11.37 Source u_shell.u_sdram.u_pads.g_dq[16].u_pad$IOL.TXDATA0
Info: 1.58 ns logic, 9.80 ns routing
```

The DMA is placed near the die centre beside the pretrigger buffers and the record FIFO that it reads, and the SDRAM pins are on the top edge, so the last net alone took 4.55 ns. The select in front of it has to go, because the distance does not.

## Cause and fix

`mem_wr_data` was `header_idle ? head_word : header_word`, where the header word was a select of the region table by `region` and the word index. The controller loads it straight into the data output registers in every pop cycle. The data output enable registers took `!drive`, so an inverter lay between the `drive` register and all 32 pins as well.

The DMA now keeps the word of the next pop in `write_word`, which drives `mem_wr_data` and nothing else. Between headers it loads every entry that the record FIFO loads into its head (`cdc_fifo_ebr` shows the load as `rd_advance` and the entry as `rd_next`), and 0 when the FIFO's read side enters reset, so it equals the FIFO head in every pop cycle. Header words are fetched from the table a pop ahead into `header_next`, and word 0 takes its flags from the registers that write them into the table. The controller loads the output enable registers from a `tristate` register of its own. The pins keep their timing cycle for cycle, so no output stage and no extra read cycle were needed.

A first version (791254f) loaded `write_word` from the FIFO head's next value in every cycle and took word 0 from the table. That put 7 LUT levels in front of `write_word` and became the worst clk_mem path out of context on seed 1 (174.19 MHz). The second version (661e216) turns the FIFO load into an enable and drops the table from word 0, which leaves 5 levels.

## LUT levels in front of the I/O cell registers

`flow/io_levels.py` traces the synthesized shell netlist back from every output register of an I/O cell to the last fabric register, and forward from every input register to the first one, and fails when a path has a LUT on it. The shell was synthesized with `flow/synth_shell.sh <out>` and checked with

```
python3 flow/io_levels.py <out>/shell.json --match u_sdram.u_pads --into u_dma.write_word \
    --into u_dma.u_rec_fifo.rd_data --into u_dma.u_readout.out_wr_data --into u_sdram.mem_rd_data
```

| Registers | Count | 12515b1 | 661e216 | Last fabric register at 661e216 |
|---|---|---|---|---|
| DQ output | 32 | 6 | 0 | `u_dma.write_word` |
| DQ output enable | 32 | 1 | 0 | `u_sdram.tristate` |
| command | 4 | 0 | 0 | `u_sdram.pin_command` |
| address, bank | 15 | 0 | 0 | `u_sdram.pin_address`, `pin_bank` |
| DQM | 4 | 0 | 0 | `u_sdram.pin_mask` |
| DQ input, forward to the first register | 32 | 0 | 0 | `u_sdram.mem_rd_data` |

The check failed on 12515b1 and passed on 661e216. In front of the fabric registers, `write_word` has 5 LUT levels and the record FIFO head 3 (both counting enables). On the read side, `mem_rd_data` feeds the readout FIFO's write register `out_wr_data` through 2 levels. The tool recognises registers by name, and Yosys renames `header_next`, so its levels were not listed.

## Out of context

`SEED=<1|2|3> flow/ooc.sh <rec_dma|sdram_ctrl> 178 <out>`, Yosys 0.69 and nextpnr-0.11.1, figures after routing. Out of context the I/O registers are fabric flip-flops and the pads are not placed, so these runs show only that the units keep their margin.

| Unit | Commit | Seed | clk_mem | clk_tx | clk_trig | LUT4 + CCU2C | FF |
|---|---|---|---|---|---|---|---|
| rec_dma | 12515b1 | 1 | 187.83 MHz | 206.44 MHz | 224.72 MHz | 3,696 + 462 | 3,003 |
| rec_dma | 12515b1 | 2 | 174.06 MHz | 193.27 MHz | 230.10 MHz | 3,696 + 462 | 3,003 |
| rec_dma | 12515b1 | 3 | 188.01 MHz | 218.82 MHz | 234.63 MHz | 3,696 + 462 | 3,003 |
| rec_dma | 791254f | 1 | 174.19 MHz | 202.39 MHz | 229.46 MHz | | |
| rec_dma | 791254f | 2 | 182.65 MHz | 209.51 MHz | 239.52 MHz | | |
| rec_dma | 791254f | 3 | 195.01 MHz | 185.98 MHz | 224.27 MHz | | |
| rec_dma | 661e216 | 1 | 187.20 MHz | 206.27 MHz | 229.10 MHz | 3,726 + 462 | 3,067 |
| rec_dma | 661e216 | 2 | 178.09 MHz | 210.08 MHz | 249.19 MHz | 3,726 + 462 | 3,067 |
| rec_dma | 661e216 | 3 | 181.95 MHz | 198.49 MHz | 242.90 MHz | 3,726 + 462 | 3,067 |
| sdram_ctrl | 12515b1 | 1 | 198.65 MHz | | | 321 + 67 | 372 |
| sdram_ctrl | 12515b1 | 2 | 186.67 MHz | | | 321 + 67 | 372 |
| sdram_ctrl | 12515b1 | 3 | 188.01 MHz | | | 321 + 67 | 372 |
| sdram_ctrl | 661e216 | 1 | 162.44 MHz | | | 323 + 67 | 373 |
| sdram_ctrl | 661e216 | 2 | 182.92 MHz | | | 323 + 67 | 373 |
| sdram_ctrl | 661e216 | 3 | 190.95 MHz | | | 323 + 67 | 373 |

`rec_dma` meets 178 MHz on clk_mem on all three seeds at 661e216, where the main branch met it on two. The worst paths left run from the record FIFO's head control into the frozen flags (seed 1), from the readout request register into the capture channel (seed 2) and into the readout engine's descriptor word (seed 3), none of them through the write data. The controller at 661e216 is the same as at 791254f and meets 178 MHz on seeds 2 and 3. Seed 1 fails on the scheduler decision into the enable of the command slot, six LUT levels from `next_write`, the kind of path that was already the worst one on seed 2 in "SDRAM controller out of context at 178 MHz":

```
Info:   clk-to-q  0.40  0.40 Source next_write_..._TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.16 Source command_bank_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
Info: 1.48 ns logic, 4.68 ns routing
```

## Pins cycle for cycle

A monitor bound to `sdram_pads` wrote the command, bank, address, mask and output enable at every clk_mem edge that was not idle, together with the write data of every driven cycle. It ran with the eight `top_wide_record` cases (`JOBS=3 ./flow/sim.sh ^top_wide_record` on copies of 12515b1 and 661e216 with the monitor added). The traces were identical in every case, from 1,059 lines and 616 driven words (`record_tone`) to 25,646 lines and 18,596 driven words (`record_clock_loss`). The monitor is not part of the repository, and the narrow cases were not traced. One difference is possible and was not seen. A reset of the record FIFO's write side comes from clk_trig and clears the FIFO head at once. If it lands inside a pop cycle, the old design loaded the cleared head into the I/O register at the next edge, while `write_word` still holds the word from before the reset and is cleared a cycle later. That word lies past the record's length either way.

## Tests

| Command | 12515b1 | 661e216 |
|---|---|---|
| `JOBS=3 ./flow/sim.sh sdram` | 9 passed, 0 failed | 9 passed, 0 failed |
| `JOBS=3 ./flow/sim.sh rec_dma` | 5 passed, 0 failed | 5 passed, 0 failed |
| `JOBS=3 ./flow/sim.sh record` (units and all 16 top-level record cases) | 42 passed, 0 failed | 42 passed, 0 failed |

The planted faults F013 to F020 in `sdram_ctrl` and `rec_dma` are on lines that did not change, and their anchors still match once each. The three of them that are expected to be caught were run on 661e216 with `python3 flow/faults.py run --only <row>`, one row at a time, and all were caught (F014, F019, F020). `python3 -m pytest -q flow/tests/test_io_levels.py` passed its three tests.

## Not checked

The complete design was not placed and routed again, so the routed clk_mem figure after the change is not known. Hold times were not checked. The four-state run, the netlist smoke test and `make lint` were not run.
