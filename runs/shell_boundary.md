# Registered shell outputs into the core

Up to 5fed09f three shell outputs into the core came from logic: the two
in-reset views `dp_in_reset` and `trig_in_reset` from the reset controller's
`request | ~released`, and `rec_ready` from the carry compare `rec_free >= 16`
of the record DMA. Each fed only core LUTs, so the lock still applied, and the
boundary check of `flow/shell_lock.py` waived them by name. In 092a928 each
leaves a flip-flop on its own clock, and the waiver list is gone.

| Output | Before | After (092a928) |
|---|---|---|
| `dp_in_reset`, `trig_in_reset` | LUT4, `in_reset[DP]` and `in_reset[TRIG]` | clk_ctrl flip-flop of the same flag, reset to 1 by the control reset |
| `rec_ready` | CCU2C carry out, `rec_free >= 16` | clk_trig flip-flop of `rec_free >= 17`, reset to 0 by the record-group reset |

## Why a cycle later is safe

The in-reset views follow the controller's flags by one clk_ctrl cycle. A
request for a domain reset rises after a clk_ctrl edge, and `request_q` asserts
the domain's reset at the next edge. The registered view rises at that same
edge, so the core can start a bridge access in the cycle before it sees the
view. That access meets a target that its own reset clears, and the bridge
gives up with the same DOMAIN_IN_RESET one cycle later. The view falls one
cycle after the controller has seen the release, and the core treats the
domain as in reset for one more cycle, as it already did for the two cycles of
the release synchronizer. The reasons that an apply ending in that time is
safe are given in "Floorplan", Shell lock. The reset controller keeps its own
unregistered flags for the sequence, the output gate and the status register,
so neither the reset sequence nor the trigger latency moves.

The record FIFO takes one entry per clk_trig cycle at most, because its write
enable is the single `rec_valid` bit (`wr_take` in `cdc_fifo_ebr`). The
registered ready is one cycle older than the free count, which can only have
fallen by that one entry since, so comparing with 17 leaves the room that 16
left without the register. The packer still writes only while `rec_ready` is
high, in each of its three output states.

## Runs

| Command | Commit | Result |
|---|---|---|
| `flow/synth_shell.sh build/synth/shell` | 092a928 | 37 s, `pair_shell: 205 LUT4 added` |
| `flow/synth.sh wide 8192 ...` and `narrow` | 092a928 | 2 min 3 s and 2 min 6 s |
| `python3 flow/shell_lock.py --check-boundary` on the wide netlist | 092a928 | `415 nets between shell and core, 4 clock nets left out, 0 not from a flip-flop` |
| the same on the narrow netlist | 092a928 | `429 nets between shell and core, 4 clock nets left out, 0 not from a flip-flop` |
| `python3 -m pytest -q flow/tests/test_shell_lock.py` | 092a928 | 3 passed |
| `JOBS=4 flow/sim.sh` | 092a928 | 177 passed, 0 failed (29 min 5 s beside other work) |

On bfbfa9a the same check had found 413 and 427 nets with the three waived
outputs. The two added nets are the clk_trig copy of `trig_in` and the event
source bit, both from flip-flops. The test `test_lut_into_the_core_is_reported`
still sees the check return 1 on a LUT-driven net into the core, and the clean
case now also checks that the check returns 0.

The whole bench list passed, the record benches (`record_wide` 24,675 checks,
`record_narrow` 28,173, `rec_dma_*` 172 each), the trigger benches and all 37
top-level record runs and comparisons among them. The 41 top-level comparisons
gave 93,076 arbiter events equal to the model, 194 of them external. Every
latency figure equals that of the run on d5e0d6e before the change:

| Band | Trigger latency at N = 512, d5e0d6e and 092a928 |
|---|---|
| wide 0 / 1 / 2 / 3 | 6,312.150 / 6,328.150 / 6,312.150 / 6,328.150 ns |
| narrow 0 / 5 / 12 | 5,784.150 / 5,864.150 / 5,848.150 ns |
| external, wide band 3, m = t − 1 | −6,224.150 ns to the timestamp, output 104 ns after the edge |
| external, narrow band 8, m = t − 1 | −5,680.150 ns to the timestamp, output 104 ns after the edge |

One figure moved, as expected. After each trigger reset of the latency and
reset cases the trigger settings reached the trigger domain 8 clk_trig cycles
after `rst_trig_n` rose, against 7 on d5e0d6e (M lines of the dumps, four
resets in each latency case and two in each reset case). The extra cycle is the
registered `trig_in_reset`, behind which the control side starts the settings
transfer. Band and external triggers stay off until the settings arrive, so an
event in that one further cycle after a trigger reset is not taken, which the
model follows from the same M lines.

## Not run or not checked

No netlist was placed or routed, and the committed shell lock, made from the
shell of bfbfa9a, was not made again. The shell has changed since in fa22f30
(the clk_trig copy of `trig_in` and the event source bit) and in 092a928 (these
three flip-flops), so the locked release flow stops in its pre-place script
until `make shell-lock` is run. No test fills the record FIFO to within 17
entries, so the new threshold is shown by the argument above and not by a run.
