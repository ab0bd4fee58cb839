# Read capture phase

With the read calibration of 6d30429 the SDRAM read capture closed only for devices whose part clock edge reaches the FPGA pad (*P*) by 23.52 ns after the READ launch, the earlier 1.87 ns of the 3.2 ns assumed spread. A tap only delays the data, so the latest devices would have needed a sampling point later than at tap 0, and at the latest corner no tap was clean and 0.25 ns of setup was missing. This is the third attempt at the budget, after the fixed capture phase and the calibration alone.

The change was built and simulated on its own line of commits (de242f5 to e7c5436), but it was not taken into the design. It closes the budget only for a skew of −0.04 to +0.18 ns between the two PLL outputs at the I/O cells, where the crossing check assumes 0.50 ns between two clock networks, and with that figure it misses as well (below). It also changes the shell after the lock was made. The design keeps the calibration of 6d30429, and the read capture budget stays missed with its best figure, −0.25 ns of setup at the latest corner ("Memory", I/O timing budget). Planted faults F050 to F055 below were drawn in that line's table and are not in the design's table.

## The planned fix cannot be built

The plan was to clock the 32 `IFS1P3DX` from the memory PLL's CLKOS, 9/8 of a VCO period (1.69 ns) after clk_mem, and to hand the words to clk_mem in the fabric. The input, output and tristate registers of one pin share a single I/O logic cell, which has one clock input. A two-register test design (an `OFS1P3DX` and `OFS1P3BX` on `clk_a`, an `IFS1P3DX` on `clk_b`, one `BB` on site B6), synthesized with `synth_ecp5` and packed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only --lpf-allow-unconstrained`, stops at packing:

```
ERROR: IOLOGIC 'u_pad$IOL' has conflicting clocks 'clk_a$TRELLIS_IO_IN' and 'clk_b$TRELLIS_IO_IN'
```

The same design with `IFS1P3DX` on `clk_a` packs without an error. The design lives in the build folder only.

So the data pins must launch and capture on one clock. What matters for both is the time from that clock's edge to the rising edge of `sdram_clk`, called θ below. With the old figures the writes need θ of at least 2.4 ns plus the duty-cycle error, and the reads, to keep 0.54 ns against drift and tap placing at both ends of the spread, need the capture to be at least 1.33 ns later against `sdram_clk` than in 6d30429. Moving all data registers to a shifted clock therefore trades write setup against read margin one for one, and the best phase leaves both about 0.06 ns short.

## What was built

The data registers stay on clk_mem, and the forwarded clock moves instead. The ODDRX1F of `sdram_clk` is clocked from the memory PLL's CLKOS (`clk_forward`, CLKOS_CPHASE 3 and CLKOS_FPHASE 5 against CLKOP_CPHASE 2, 13/8 of the 1.5 ns VCO period) and takes D0 high and D1 low, so its rising edge leaves with the rising edge of `clk_forward`, θ = 2.4375 ns after clk_mem. The rising edge of `sdram_clk` no longer comes from a falling clk_mem edge, so the ±0.2 ns duty-cycle error drops out of every path, and *P* now spreads over 2.8 ns. The ODDRX1F is reset through a `reset_sync` on `clk_forward`, which is the only signal that crosses between the two clocks. The read latency in clk_mem cycles is unchanged.

θ is chosen from the VCO's eighth-period steps. Write setup needs θ ≥ 2.4 ns, the earliest device needs θ ≥ 1.61 ns and the latest θ ≤ 2.62 ns ("Memory" chapter, I/O timing budget), so 2.4375 ns is the only step that closes every side.

| Figure | 6d30429, forwarded on the falling clk_mem edge | 3ef8a18, forwarded from CLKOS |
|---|---|---|
| θ | 3.75 ± 0.2 ns | 2.4375 ns |
| *P* | 21.65 to 24.85 ns | 20.54 to 23.34 ns |
| Command and write setup at the part | 1.15 ns | 0.04 ns |
| Command and write hold at the part | 1.85 ns | 3.36 ns |
| Read margin left after drift, earliest device | 0.86 ns | 0.42 ns |
| Read margin left after drift, latest device | no clean tap, −0.25 ns setup at tap 0 | 0.09 ns |
| Devices that close | *P* up to 23.52 ns | the whole spread |

Every figure of the budget is an assumption. No figure was found for the skew between two outputs of one PLL at the I/O cells, and the budget takes it as 0. It holds for a skew of `clk_forward` against clk_mem from −0.04 to +0.18 ns. The crossing check assumes 0.50 ns between clk_dp and clk_trig. A skew of +0.50 ns would leave the latest read 0.16 ns short, and −0.50 ns the write setup 0.46 ns short.

## Write data in front of a fabric register

The calibration's pattern multiplexer sat between the DMA's `write_word` and the data output registers. To move it in front of a fabric register without moving the write data at the pins, the word is now popped in the decision cycle (`mem_wr_pop` is combinational from the scheduler's registered flags), chosen against the pattern and registered in the controller's `write_word` beside the command stage. The first `mem_wr_pop` of a burst comes in the fifth cycle after the command is taken, one earlier than before.

The shell was synthesized with `flow/synth_shell.sh <out>` and checked with `python3 flow/io_levels.py <out>/shell.json --match u_sdram.u_pads --into u_dma.write_word --into u_dma.u_rec_fifo.rd_data --into u_dma.u_readout.out_wr_data --into u_sdram.mem_rd_data`. On 5bfca53 (the calibration merged) it failed with exit 1:

```
output      32       1  u_sdram.u_pads.g_dq[*].u_out                       u_sdram.u_pads.write_data_LUT4_Z_14_B_TRELLIS_FF_Q
io_levels: more than 0 LUT levels on a path of an I/O register
```

On de242f5 it passed, every DQ output loading `u_sdram.write_word` with no LUT and no path of the 56 pins with a LUT. The cost is on the DMA side. The record FIFO's read register lies 7 LUT levels behind the scheduler's `next_write`, against 3 behind `burst_pop` on 5bfca53.

## Timing

`SEED=<1|2|3> flow/ooc.sh sdram_ctrl 178 <out>` on de242f5, Yosys 0.69 and nextpnr-0.11.1, after routing. Out of context the DMA is absent, so the combinational pop is not timed here.

| Seed | clk_mem | Worst path | LUT4 + CCU2C | FF |
|---|---|---|---|---|
| 1 | 196.97 MHz | 5 LUTs, calibration state to the rotation enable | 926 + 90 | 1,382 |
| 2 | 204.83 MHz | 5 LUTs, calibration state to the rotation enable | 926 + 90 | 1,382 |
| 3 | 201.05 MHz | 5 LUTs, calibration state to the rotation enable | 926 + 90 | 1,382 |

The shell with the stand-in core, merged as in `flow/place_shell.sh` but placed with nextpnr's defaults, without the regions, the lock or routing (`--seed 1 --no-route`), gives these estimates after placement. They are not a timing result, and nextpnr reports no worst path without routing (`critical_paths` of `--report` is empty), so it is not known whether the drop in clk_mem comes from the path that the pop adds.

| Clock | Target (MHz) | 5bfca53 | de242f5 |
|---|---|---|---|
| clk_mem | 133.33 | 121.20 | 109.88 |
| clk_dp | 125 | 175.22 | 161.21 |
| clk_tx | 125 | 158.15 | 153.63 |
| clk_ctrl | 62.5 | 77.76 | 91.33 |

clk_mem misses its target in both estimates, by 9% more after this change. No complete design was placed and routed, and `flow/crossings.py` was not run on a routed netlist, so the two new rows of `constraints/crossings.tsv` have not matched a cell yet. The shell lock (`constraints/shell_lock.json`) predates the new clock and `write_word` and was not made again.

## Simulation

The PLL model now places CLKOS to CLKOS3 at their static phase. Its first version checked the phase of disabled outputs too and stopped every PLL with CLKOS2 at CPHASE 0 at time 0 (`output 2 leads CLKOP`), which the four-state run showed. A first full simulation run on de242f5 was stopped for it before any top-level case had ended. It was fixed in 3ef8a18.

`+sdram_windows_ns` gives each pin a window at the pin, in ns after the part's edge, less the 4.5 ns of the input register model. The earliest corner of the budget is 4.0 to 6.8 ns and the latest 6.8 to 9.6 ns (the hold of 2.0 ns taken off the end). `memcal_corners` puts pins 0 to 15 at the latest corner and spreads pins 16 to 31 from the earliest to near the latest, and fails if a pin finds no clean tap. On 3ef8a18, `JOBS=4 ./flow/sim.sh '^top_wide_memcal_corners'` passed (1,253 checks, the records equal to the model):

```
9302874600 SDRAM capture at tap 0 samples the pins 7.963 ns after the launching edge
SDRAM pin 0 window 2.800 ns wide from 6.800 ns gives taps 0 to 46
SDRAM pin 16 window 2.800 ns wide from 4.000 ns gives taps 47 to 127
92936044740 memory calibration after power-up, tap/width of pins 0 to 31: 23/47 ... 87/81 ...
```

The same case was run on the RTL of 5bfca53 with this testbench (a copy of the tree with `rtl/` of 5bfca53, `JOBS=1 ./flow/sim.sh '^top_wide_memcal_corners'`). It failed as intended, with no clean tap on the 16 latest-corner pins and on pins 27 to 31, and the records differed from the model:

```
9295374300 SDRAM capture at tap 0 samples the pins 5.900 ns after the launching edge
SDRAM pin 0 window 2.800 ns wide from 6.800 ns gives taps 0 to -36
FAIL 92936000000 power-up: a pin found no clean tap for a window of the budget
FAIL record 1: 300 words differ from the model, first (index, model, read) [(9, '0xf3340004', '0xb34fffb'), ...
```

On 3ef8a18 the following ran, on three cores beside other work:

| Check | Result |
|---|---|
| `make lint` | passed |
| `JOBS=4 ./flow/sim.sh '^sdram'` (on de242f5, unit benches) | 6 passed, 0 failed, `sdram_calibration` 5,154 checks |
| `flow/four_state.sh wide` | 5 passed, 0 failed, `four_state_pulse` with 31 trigger output edges and 0 unknown events |
| `JOBS=3 ./flow/sim.sh 'top_*_memcal_*'` | 18 passed, 0 failed (five memcal cases in both variants, with their record comparisons) |
| the eight record cases in both variants, clock loss, memory reset, cut group and region in the stopped full run below, rearm, cut trigger, chirp and tone with `JOBS=3 ./flow/sim.sh 'top_*_record_<case>'` | 16 passed, 0 failed, every record comparison passed |
| `python3 flow/check_docs.py`, `make pins-check`, `python3 -m pytest -q flow/tests` | passed, 16 clock constraints and 0 problems, 49 passed |

The whole `JOBS=3 ./flow/sim.sh` was started on 3ef8a18 and stopped after 29 minutes to leave time for the planted faults, once the record cases had begun. It had passed the clock-loss, memory-reset, cut-group and region record cases of both variants by then, and no test had failed. The unit benches other than the SDRAM benches, the remaining top-level cases (traffic, latency, resets, clock loss, reconfiguration, first frame, deskew, external trigger) and the host cases were not run on this change.

## Planted faults

`python3 flow/faults.py draw --seed 50 --rtl rtl/shell/sdram_pads.sv=sdram --constraints constraints/rtsa.lpf --rtl-count 3 --constraint-count 0` and the same with `--seed 51` on `sdram_ctrl.sv` (two rows) appended F050 to F054, numbered from F050 by hand. Each was run alone with `python3 flow/faults.py run --only <row>`.

| Row | Fault | Result |
|---|---|---|
| F050 | `g_dqm` loop from mask 1, so DQM 0 is undriven | caught (25 s), `sdram_reset` |
| F051 | `g_addr` loop condition inverted, no address register | caught (24 s) |
| F052 | `g_dq` loop from pin 1 | caught (2 s), by the unit bench failing to build on its reference to pin 0's delay line |
| F053 | PRECHARGE ALL address 0x401 | missed, listed as equivalent, because the part reads only A10 and the bank with a PRECHARGE |
| F054 | `wait_done` reset compare inverted | caught (26 s) |
| F055 | `TAPS` 129, drawn with `--seed 52` in place of F053 | caught (25 s), `sdram_random` and `sdram_reset` |

None of the drawn lines is one that this change added, so the forwarded clock's reset and `write_word` carry no planted fault.

## Not covered

The phase is chosen on assumed figures with 0.04 ns of write setup, and no measurement of the two PLL outputs at the I/O cells exists. The smoke testbench (`tb/unit/tb_sdram_smoke.sv`) was not run. Only the wide variant's four-state run was made.
