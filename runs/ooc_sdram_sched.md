# SDRAM scheduler flags registered a cycle ahead

In the release run r12 (`make release` on 592954a) clk_mem missed its 7.50 ns target on every run, and on four of the eight runs the worst path lay in the scheduler of `sdram_ctrl`, 7.79 to 8.27 ns with 11 logic levels. On wide seed 1 it ran from `next_write` through `start_ok`, `precharge_ok`, `activate_ok` and the phase case into the reload muxes of the bank timers and ended on a clock enable driven by `activate`. Out of context the controller on ba11c42 (the same scheduler as 661e216) gave the same figures as in "SDRAM pads fed from registers", seed 1 below 178 MHz with six LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source next_write_..._TRELLIS_FF_Q_1.Q
Info:      setup  0.00  6.16 Source command_bank_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
Info: 1.48 ns logic, 4.68 ns routing
ERROR: Max frequency for clock 'clk_mem': 162.44 MHz (FAIL at 178.00 MHz)
```

## Cause and fix

Each command was decided in the cycle that issued it, from the slot, the bank state and the timer flags. The conditions are wide (four banks, three timers each, the slot and the burst) and the one-command priority stacks them, so the slot and bank state reached the command stage and the enables of about thirty timer flip-flops through the whole decision in one cycle.

The conditions are now registered a cycle ahead (`start_ready`, `activate_ready`, `precharge_ready` with `precharge_select`, `precharge_all_ready`, `refresh_ready`). They are computed from the state that the next cycle holds if no command is issued, which for a timer is its `<= 1` compare. A command changes that state, so the flags are ignored for one cycle after any command (`stale`). A READ or WRITE waits only for `start_stale`, because a single-bank PRECHARGE, an AUTO REFRESH or an ACTIVE cannot make `start_ready` unsafe. With `T_RCD` of one cycle, `start_ready` also takes in the ACTIVE of its own cycle, so the test builds with tRCD one clock short still issue the READ or WRITE right after the ACTIVE and the model still sees the violation. The decision itself is now two LUT levels from registers. The end of a burst is never delayed. In a second step (9135099) the cut of a read burst also takes a flag registered a cycle ahead (`cut_ready`), which took the tRAS flags out of the paths into the activate timers. A read burst of one word is no longer cut, because it began in the cycle before its end. The initialisation wait also got a registered zero flag (`wait_done`), because once the scheduler was shortened the 15-bit compare of `wait_count` became the worst path on seed 1 (209.78 MHz in a working copy without the flag, not committed).

Under `ifndef SYNTHESIS` the controller stops the simulation with `$fatal` when it issues two commands in one cycle, a command before initialisation has ended, or a command that the state of its own cycle does not allow (the conditions of the old scheduler, written out from the registered timer flags, and for a cut the tRAS flag of the burst's bank). `$fatal` is used because the SDRAM benches run with a raised error limit, which lets `$error` pass. On a copy of 9715e79 with the ACTIVE left out of `stale` (not committed), `JOBS=1 ./flow/sim.sh sdram_random` failed at the first ACTIVE:

```
[2794000000] %Fatal: sdram_ctrl.sv:380: Assertion failed in tb_sdram.g_ctrl.dut: tb_sdram.g_ctrl.dut: ACTIVE on a stale decision
```

On a copy of 9135099 whose `cut_ready` ignored tRAS, the same test stopped at the first early cut:

```
[69169000000] %Fatal: sdram_ctrl.sv:387: Assertion failed in tb_sdram.g_ctrl.dut: tb_sdram.g_ctrl.dut: burst cut on a stale decision
```

## Out of context

`SEED=<1|2|3> flow/ooc.sh sdram_ctrl 178 <out>`, Yosys 0.69 and nextpnr-0.11.1, figures after routing. Yosys renames most flip-flops after nets nearby, so the ends of each worst path were found from the source line that the netlist keeps for each flip-flop.

| Commit | Seed | clk_mem | Worst path | LUT4 + CCU2C | FF |
|---|---|---|---|---|---|
| ba11c42 | 1 | 162.44 MHz | 6 LUTs, bank state to a timer enable | 323 + 67 | 373 |
| ba11c42 | 2 | 182.92 MHz | 6 LUTs, timer flags to a timer enable | 323 + 67 | 373 |
| ba11c42 | 3 | 190.95 MHz | 6 LUTs, burst registers to a timer enable | 323 + 67 | 373 |
| 9715e79 | 1 | 200.08 MHz | 5 LUTs, burst registers to a timer enable | 305 + 67 | 374 |
| 9715e79 | 2 | 190.08 MHz | 5 LUTs, ready flags to a timer enable | 305 + 67 | 374 |
| 9715e79 | 3 | 223.56 MHz | 5 LUTs, burst registers to a timer enable | 305 + 67 | 374 |
| 9135099 | 1 | 216.83 MHz | 5 LUTs, burst registers to the command address | 299 + 67 | 371 |
| 9135099 | 2 | 212.86 MHz | 5 LUTs, `refresh_due` to the command address | 299 + 67 | 371 |
| 9135099 | 3 | 210.93 MHz | 5 LUTs, burst registers to a bank state enable | 299 + 67 | 371 |

```
Info:   clk-to-q  0.40  0.40 Source mem_cmd_ready_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.74 Source closing_free_next_LUT4_D_Z_LUT4_Z_1_D_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 3.45 ns routing
Info: Max frequency for clock 'clk_mem': 210.93 MHz (PASS at 178.00 MHz)
```

The LUT levels between groups of registers were counted in the synthesized netlists of seed 1 by following LUT4 and CCU2C cells back from every flip-flop input to the last flip-flop and naming each flip-flop by the source line of its block (a script outside the repository). The command slot, the bank state and the timers now reach the command stage and the timer enables in at most 2 levels, or only through the ready flags, which they reach in 4 or 5. The burst registers, the ready flags and `refresh_due` still reach them in 5, through the two decision levels and then the command address select or the reload priority of the activate timers, so the deepest path fell from 6 to 5 levels and not to half.

| LUT levels into the command stage and timer enables, from | ba11c42 | 9715e79 | 9135099 |
|---|---|---|---|
| command slot (`next_*`) | 6 | 3 | 2 |
| bank state (`bank_open`, `closing`) | 6 | none | none |
| timers and their flags | 6 | 5 | 2 |
| burst in progress | 6 | 5 | 5 |
| `refresh_due` | 5 | 5 | 5 |
| ready flags | | 5 | 5 |

## Throughput and latency

A command is opened a cycle later than before and a bank is precharged a cycle later after a write, so the figures below moved by one cycle. The latency and the read-after-write gap were measured with a small bench outside the repository that drives `sdram_ctrl` alone.

| Figure | ba11c42 | 9715e79 | 9135099 |
|---|---|---|---|
| Stream test `sdram_streams`, data cycles with refresh | 97.2% of 7,612 cycles | 97.1% of 7,620 cycles | 97.1% of 7,620 cycles |
| First `mem_wr_pop` after the command is taken, bank closed and idle | cycle 5 | cycle 6 | cycle 6 |
| First `mem_rd_valid` after the command is taken | cycle 11 | cycle 12 | cycle 12 |
| First `mem_rd_valid` after the last `mem_wr_pop`, read after write on one bank | 14 cycles | 15 cycles | 15 cycles |

The stream figures come from `JOBS=1 ./flow/sim.sh sdram` (ba11c42, 9715e79) and `JOBS=1 ./flow/sim.sh ^sdram` (9135099). The full-size record run (`make sim-full`) was not run, so its SDRAM load after the change is not known.

## Tests

| Command | Commit | Result |
|---|---|---|
| `JOBS=1 ./flow/sim.sh sdram` | ba11c42 | 9 passed, 0 failed |
| `JOBS=1 ./flow/sim.sh sdram` | 9715e79 | 9 passed, 0 failed |
| `JOBS=1 ./flow/sim.sh ^sdram`, then `selftest_sdram_trcd` | 9135099 | 5 passed, then 1 passed (tRCD one clock short caught) |
| `JOBS=3 ./flow/sim.sh ^top_` | 9715e79 | stopped for the next step after 8 cases (record clock loss, memory, cut group and region, both variants), all 8 and their comparisons passed |
| `JOBS=3 ./flow/sim.sh ^top_` | 9135099 | 68 passed, 0 failed (32 cases of both variants, their comparisons and 4 builds) |
| `JOBS=1 ./flow/sim.sh selftest_top_sdram` | 3db92c1 (comments changed from 9135099) | passed, the model reported tRCD before WRITE 1 clocks, 2 needed |
| `python3 flow/faults.py run --only F014` | 9715e79, 9135099 | F014 caught on both |
| `make lint` | 9715e79, 9135099 | passed with no warning on both |

The anchors of F013 to F017 did not change and match once each. F013, F015, F016 and F017 are listed as equivalent and were not run. F016 stays equivalent, because `wait_done` follows `wait_count` and the mutated reset value still lengthens the wait by two cycles. `selftest_top_sdram_timing` needs the inputs of the wide traffic case, which only the top-level cases prepare. Under the filter `sdram` alone it therefore stops on its missing input files, and its status line counts that as a caught fault (so the `sdram` results above include it without meaning). It was run again once the top-level cases had prepared its inputs.

## Not checked

The complete design was not placed and routed, so the routed clk_mem figure of r12 is not updated. Hold times out of context were not looked at. The four-state run, the netlist smoke test, the full-size runs and the smoke bench `tb_sdram_smoke` were not run.
