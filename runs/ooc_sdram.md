# SDRAM controller out of context at 178 MHz

`sdram_ctrl` was synthesized alone and placed and routed out of context at 178 MHz, a third above the 133.33 MHz of clk_mem, on seeds 1 and 2 run side by side. Yosys 0.69 and nextpnr-0.11.1 were used.

```
SEED=1 flow/ooc.sh sdram_ctrl 178 /var/cache/surabaya-rtsa/wt-mem-sdram/ooc_seed1
SEED=2 flow/ooc.sh sdram_ctrl 178 /var/cache/surabaya-rtsa/wt-mem-sdram/ooc_seed2
```

Out of context there are no pads, and nextpnr stops on a `syn_useioff` register or an `ODDRX1F` that does not drive a top-level pad. `flow/ooc.sh` therefore clears `syn_useioff` after synthesis and deletes the `ODDRX1F` and `TRELLIS_IO` cells. The 119 I/O registers are timed as ordinary flip-flops, and the paths between them and the pads are not timed in this run.

## Results

Fmax is the figure after routing.

| Seed | LUT4 (logic + carry) | FF | Fmax | nextpnr time |
|---|---|---|---|---|
| 1 | 455 (321 + 134) | 372 | 198.65 MHz | 3 s |
| 2 | 455 (321 + 134) | 372 | 186.67 MHz | 2 s |

The 372 flip-flops include the 119 I/O registers (32 × 3 for the data pins, 13 address, 2 bank, 4 command and 4 mask). The unit table gives 3,900 LUTs for the controller together with the DMA.

## Cause and fix

The first version chose a command through one priority multiplexer and loaded every timer through a maximum of its running value and the new constraint, with the bank and the command code decoded again from the multiplexer output. It reached 102.71 MHz on seed 1 (that run still kept the data pads, which nextpnr scattered over the whole edge). The decision was rewritten around one-hot bank selects and flags, every timer got a registered zero flag, and the maximum was dropped because each load is either the only constraint left or provably the longer one (tRC is no longer than tRAS + tRP, which an elaboration check enforces). A separate flip-flop now drives the 32 output-enable registers, so the write pop no longer passes through an inverter with a fanout of 32.

| Version | Seed 1 | Seed 2 |
|---|---|---|
| priority multiplexer, timers through a maximum | 102.71 MHz | not run |
| flags, registered zero flags | 198.65 MHz | 186.67 MHz |

The worst path on seed 2 runs from a timer's zero flag through the start and activate decision to the clock enable of the next-command slot, five LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source command_bank_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_...
Info:    routing  0.85  2.11 Net command_bank_LUT4_Z_1_D[0] (47,5) -> (48,7)
Info:    routing  0.47  2.76 Net next_bank_LUT4_C_Z[0] (48,7) -> (48,7)
Info:      setup  0.00  5.36 Source command_bank_LUT4_Z_B_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_...
Info: 1.29 ns logic, 4.06 ns routing
```

## I/O cell check in context

To confirm that the I/O registers land in the I/O logic, the controller was also placed and routed as a normal design with the SDRAM pins of `constraints/rtsa.lpf`, driven by a stand-in for the DMA (a 32-bit LFSR for the commands and write data, and the read port folded into one register that drives one pin, so that no input register is removed). The stand-in lives in the build folder only. The packer log lists an I/O logic component for each of the 56 SDRAM pins, for example

```
Info: IOLOGIC component u_ctrl.u_pads.u_clk connected to PIO Bel X69/Y0/PIOA
Info: IOLOGIC component u_ctrl.u_pads.g_dq[0].u_out connected to PIO Bel X4/Y0/PIOB
Info: 	            SIOLOGIC:      56/    141    39%
Info: Max frequency for clock '$glbnet$clk_mem$TRELLIS_IO_IN': 178.35 MHz (PASS at 133.33 MHz)
```

and the routed netlist (`--write`) holds 56 `SIOLOGIC` cells: 32 with output, tristate and input registers (output and input reset, tristate set), 15 with an output register that resets (address and bank), 8 with an output register that sets (commands and masks) and one in `IDDRX1_ODDRX1` mode for the forwarded clock. No flip-flop of `sdram_pads` is left in a slice.

## Not checked

The out-of-context run places the controller alone in an empty device, so its routing is optimistic against the shell region. nextpnr reports no hold figures for these runs. The in-context run used one seed, a clock entering on the oscillator pin and the stand-in's own logic, so its 178.35 MHz only shows that the I/O cells pack and route. The paths from the DMA's write queue into the data output registers are timed only once the DMA and the shell are assembled.
