# Planted faults in the deskew support

The ADC deskew's shell logic (the DELAYF tap stepping and tap registers in
`shell_regs`, the eye monitor and its lane select in `adc_capture`) had no
planted-fault row. Rows F035 to F039 were drawn over the two files with
`python3 flow/faults.py draw --seed 73 --rtl rtl/shell/adc_capture.sv=top_wide_deskew
rtl/shell/shell_regs.sv=top_wide_deskew --rtl-count 4 --constraints
constraints/rtsa.lpf --constraint-count 0` and committed in bb1835e before any
of them ran. The draw picks a line anywhere in a file, so two of the four fell
outside the deskew logic (F036 and F038). F035 was shown equivalent, so F039
was drawn with seed 74 and `--rtl-count 1`. Four rows suit the logic, which is
one stepping sequence, one register pair per lane and one comparator per lane.

Each row was then run alone on bb1835e (`python3 flow/faults.py run --only
F0NN`, three cores each, beside other work):

| Row | File | Change | Outcome | Time |
|---|---|---|---|---|
| F035 | `shell_regs` | `delay_move` output widened to 15 bits | equivalent, not run: no lane index reaches bit 14, and the 14-bit `delay_move` of the shell drops it | |
| F036 | `shell_regs` | LOSS_COUNT stepped down instead of up | missed | 683 s |
| F037 | `adc_capture` | eye monitor compares bits `3*lane` instead of `2*lane` | caught, `top_wide_deskew` 480 failed checks | 340 s |
| F038 | `shell_regs` | core request taken on `rb_req || is_core` | caught, by the 900 s time-out of `top_wide_deskew` | 1,036 s |
| F039 | `adc_capture` | DCO presence from `divider[4]`, a bit that does not exist | caught, `top_wide_deskew` 104 failed checks and its comparison 3 | 1,040 s |

F037 made the sweep find the wrong lanes clean, as the first failed checks
show:

```
8     8..10        16  none           -1 failed  MISMATCH
lane 3 is ok with lanes ['ok', 'failed', 'skipped'] below it
```

F039 leaves the clock monitor without a DCO, so the sequencer never leaves
HOLD. The case reported `the trigger output gate never opened, shell status
00070230` at 2.44 ms of simulated time and `deskew started in sequencer state
0`, and ran for 890 s, just inside its limit.

F036 is a listed miss. The deskew case loses no ADC clock, so the lost-clock
pulse never steps LOSS_COUNT, and no testbench reads LOSS_COUNT at all, so the
clock-loss cases would not see it either. A read of LOSS_COUNT after each clock
loss would close that gap.

F038 sends a register request to the core whenever an idle bus decodes a core
address, and the register bus arbiter reported `answer without a request`
5,877 times. Its `$error` neither ends the run nor counts as a failed check, so
the case ran into its 900 s limit and failed only by having no closing line.

## CI time

The CI stage runs five rows at a time on three cores each, and started the
checks that `CHECK_ORDER` in `flow/faults.py` does not name last. Both the
deskew rows and the external-trigger rows (F031 to F033, 580, 195 and 196 s)
were among them, so `CHECK_ORDER` now names `sim:top_wide_deskew` and
`sim:top_wide_external` first.

The three new rows that run (F037 to F039) add 2,416 s, about 40 minutes, of
three-core time. F038 and F039 take about 17 minutes each, because their case
runs to or near its 900 s limit. Even started first, they keep the stage at
17 minutes or more, where the whole CI run on bfbfa9a took 15 min 2 s, so the
stage does not stay near its present time. These times were taken beside
other work. The whole stage was not run, because it needs all fifteen cores.

## Not run or not checked

No row was run against the narrow deskew case. F035's equivalence rests on the
argument above and was not run.
