# Tests of the SDRAM read calibration

The read calibration of the SDRAM controller is tested against read windows that the SDRAM model
places on every data pin. A window is the time after the part's clock edge for which a word is valid
at the FPGA pin. The testbench gives each pin one or more runs of clean taps, and the model turns
them into windows from the capture time of tap 0 and the 25 ps tap of the DELAYF model. Outside its
windows a pin carries the complement of the nearest word, so a capture there reads wrong whatever
the pattern. This is the worst case of a capture in a transition, chosen because a two-state
simulator has no unknown level. The windows are real-time waveforms on the pins, and the model
never reads a tap. Without windows the model drives as before, every word from 5.4 ns after its
edge until the next one replaces it. The calibration then finds taps 0 to 49 clean in the unit
bench and taps 0 to 20 at the top level, and sets every pin to tap 24 or 10 (the top-level bench
of 8ab5d93 run as the ties case without its windows, which it reports as a failure).

A bench that sets windows checks every MEM_CAL register and STATUS bit 11 against the widest run of
each pin (the lower one on a tie, the centre rounded down, tap 0 and width 0 with bit 17 for a pin
with no clean tap), and checks at every rise of `mem_ready` that the memory saw a write and at
least 128 read words since the memory reset ended. A run over all 128 taps is expected to read as
127 wide, as "Memory", Read calibration, specifies. The unit bench also checks the run length of
up to 128 that the controller hands to the registers and the tap of every DELAYF instance
(`u_pads.g_dq[i].u_delay`), and its port checks fail on a word at `mem_rd_valid` or a pop at
`mem_wr_pop` that the bench did not ask for, which covers the calibration's own bursts.

## Cases

Run times are those of `flow/sim.sh` on 8ab5d93 (`JOBS=3 ./flow/sim.sh`, beside other work), one core per run.

| Case | Content | Time wide / narrow |
|---|---|---|
| top_*_memcal_windows | 32 different windows, runs at tap 0 and tap 127, one-tap runs, two unequal runs with the wider one above or below, then a record of 300 sample times read back and compared with the model | 98 / 130 s |
| top_*_memcal_dead | the same windows with pin 13 never clean, then 40 µs of traffic: MEM_CAL of pin 13 reads tap 0, width 0, bit 17, STATUS bit 11 is set, `mem_ready` is high and trigger edges follow | 74 / 78 s |
| top_*_memcal_ties | two and three runs of equal width, even widths, adjacent one-tap runs, one pin clean at all 128 taps; the calibration alone, without configuration or ADC clock | 8 / 10 s |
| top_*_memcal_resets | calibration at power-up, a memory reset with new windows (one pin dead), a memory reset whose calibration is cut by a third one after the sweep has read some words, and new windows again; done reads 0 during every reset and STATUS bit 11 clears once every pin is clean | 24 / 21 s |
| sdram_calibration | unit bench, random windows per pin with ties and three-run pins, three rounds of a reset between sweeps and one inside a sweep at a random word, with pins without a clean tap and pins clean at all 128 taps, and random bursts against the shadow after every calibration with all pins clean | 32 s |

The eight top-level runs took 443 s of processor time and the unit case 32 s, most of it in the
record and traffic cases, whose configuration and traffic dominate. On a quieter machine an hour
earlier the same eight runs took 361 s. None of them is in the list that `flow/tests.sh` uses to
start the longest runs first, so the two record cases start among the last runs of CI.

## Found on the way

**Input register model.** With the first windows, the unit bench found clean runs that were the
complement of the windows the model had placed (pin 5 with runs 71 to 75 and 88 to 92 read clean
from tap 0 to 92). The model's own pin waveform was right. The cause was the input register model
`IFS1P3DX`, whose 4.5 ns pin delay was an intra-assignment delayed assignment. Verilator keeps only
one such change in flight, and a standalone test with four changes 0.3 ns apart gave one change at
the output. The delay now goes through a queue, as in the DELAYF model. With one change per clock,
as in every earlier bench, both forms give the same waveform.

**Speed of the input register model.** The first queue waited on its size, which Verilator
evaluates on every simulation step. In the full run on 8ab5d93 both deskew cases reached their
900 s limit, and top_wide_traffic_tone took 91.7 s against 69.1 s with the original model, the two
binaries run side by side. The queue is now watched through an event, and the same pair took 82.1 s
and 85.4 s (78dee1c). The DELAYF model waits on its queue in the same way, and the calibration
added 32 of them to the 14 of the ADC lanes. A copy of 78dee1c whose DELAYF model also uses an
event ran top_wide_traffic_tone in 53.3 s against 70.8 s side by side. The deskew cases still
reached their limit with the input register model fixed alone, so the DELAYF model now uses an
event as well (de18d13).

**Capture time at the top level.** After that fix the unit case passed, but at the top level every
pin came out 30 taps (0.75 ns) below its window. The forwarded clock rises at the falling edge of
clk_mem, and clk_mem from the PLL model is high for three of its five VCO periods (4.5 ns), so a
tap-0 capture samples the pin 5.90 ns after the launching edge, not 6.65 ns as with the unit
bench's even clock. The top-level bench now measures this time on the clocks before it sets the
windows.

**Assignment pattern.** Three plusarg reads in one assignment pattern gave empty strings for the
second and third in Verilator, which the reset case reported as a setup failure. They are read one
by one.

| Run | Before | After |
|---|---|---|
| sdram_calibration | 0 of 32 pins as the windows give | 32 of 32 in every calibration |
| top_wide_traffic_tone beside the original model | 91.7 s against 69.1 s | 82.1 s against 85.4 s |
| top_wide_memcal_resets | 96 failed, every tap 30 below its window | passed |
| top_wide_memcal_resets | setup failure, later window sets empty | passed |

## Full run

`JOBS=3 ./flow/sim.sh` on 8ab5d93, beside other work, gave 169 passed and 4 failed. The failures
were top_wide_deskew and top_narrow_deskew, which reached the 900 s limit, and their comparisons,
which then found no dump. After the two model fixes (de18d13), `JOBS=4 ./flow/sim.sh deskew`
passed both (631 s wide, 653 s narrow, against 474 s and 493 s in the release checks on 99f504d),
and the eight memcal runs, started straight from the binaries of that build with the arguments of
the full run, passed in 4 to 54 s each with their comparisons. The full `flow/sim.sh` was not run
again on de18d13.

The controller of 17dc5c7, merged in 9712ce0, shortens the tap step. On 9712ce0 `JOBS=4
./flow/sim.sh memcal` passed all eight runs and their four comparisons (57 / 83 s windows, 47 / 45 s
dead, 8 / 8 s ties, 20 / 22 s resets, wide / narrow), and `JOBS=4 ./flow/sim.sh ^sdram` passed the
five unit tests, sdram_calibration in 24 s. That controller rewrites the MOVE line of F042, whose
anchor therefore no longer matches. The row is listed as equivalent and is not planted.

## Seen failing

On main, which has no calibration, every top-level case failed (`JOBS=4 ./flow/sim.sh
top_wide_memcal` on c213e72). MEM_CAL answered every read with an error, and `mem_ready` rose with
no read:

```
FAIL 9370000000 mem_ready after 0 words written and 0 read since the memory reset, a sweep needs a pattern and 128 reads
FAIL 28924000000 read of 0000c0 answered with an error
```

The reset case ran into the 900 s limit there, because it waited without a bound for the sweep.
That wait now gives up after 200 µs.

Every other check was seen to fail on a copy of the tree with one change (not committed), with
`flow/sim.sh` filtered to the case named. The unit rows ran on 5832dfb and the top-level rows on
c6ea1c8, both with the controller of 79f052f, except the held trigger output, which ran on 8ab5d93
with the controller of e5a14fe.

| Wrong input | Run | First failure |
|---|---|---|
| the upper of two equal runs | sdram_calibration | `power-up: pin 1 tap 84 width 38 ..., the windows give tap 38 width 38` |
| the first tap of the widest run | sdram_calibration | `power-up: pin 0 tap 18 width 76 ..., the windows give tap 55 width 76` |
| the centre rounded up | sdram_calibration | `power-up: pin 0 tap 56 width 76 ..., the windows give tap 55 width 76` |
| done not cleared by a memory reset | sdram_calibration | `cal_done during the memory reset` |
| no failure flag for a pin without a clean tap | sdram_calibration | `cal_failed 0 with a pin lacking a clean tap` |
| `mem_ready` from the start of the calibration | sdram_calibration | `power-up: mem_ready 1, cal_done 0` |
| best runs kept across a memory reset | sdram_calibration | `a reset 288 read words into the sweep: pin 0 tap 90 width 76 ..., the windows give tap 0 width 0` |
| every DELAYF one tap above the result | sdram_calibration | `power-up: pin 0 tap 55 width 76 missing 0, delay at tap 56, ...` |
| the reset in the sweep drawn after the sweep's end | sdram_calibration | `the reset 3652 read words into the sweep came after the calibration` |
| done and no-clean-tap bits of MEM_CAL swapped | top_wide_memcal_ties | `calibration not done, MEM_CAL of pin 0 reads 00020a0e` |
| STATUS bit 12 instead of 11 | top_wide_memcal_resets | `a memory reset: STATUS 00071230, bit 11 should be 1` |
| the upper of two equal runs | top_wide_memcal_ties | `power-up: MEM_CAL of pin 0 reads 00010a2c, the windows give tap 14 width 10 (00010a0e)` |
| done not cleared by a memory reset | top_wide_memcal_resets | `power-up: MEM_CAL of pin 0 reads 00010000, the windows give tap 20 width 41 (00012914)` |
| every DELAYF one tap above the result | top_wide_memcal_windows | `record 1: 300 words differ from the model` (MEM_CAL itself reads right) |
| `mem_ready` never rising | top_wide_memcal_ties | `power-up: mem_ready low after the calibration` |
| the reset in the sweep requested after 5,000 words | top_wide_memcal_resets | `the memory reset came after the calibration, 1024 words read since the previous one` |
| trigger output held low once a pin has no clean tap | top_wide_memcal_dead | `no trigger edge after the memory calibration` |
| two runs of a pin that touch | top_wide_memcal_ties | `setup sdram windows of pin 0 touch, so they form one run` |

## Planted faults

F040 to F042 were drawn with `python3 flow/faults.py draw --seed 40 --rtl
rtl/shell/sdram_ctrl.sv=sdram --constraints constraints/rtsa.lpf --constraint-count 0 --rtl-count
3` and renumbered from F031 to F033. Each was run alone with `python3 flow/faults.py run --only`.

| Fault | Line | Verdict | First failure |
|---|---|---|---|
| F040 | `if (refresh_pending != 2'b11)` as `==` | caught (55 s) | `sdram_random`: `7 timing or protocol violations in the SDRAM model`, refreshes owed |
| F041 | `unmask` with `&&` for `\|\|` | caught (27 s) | every SDRAM unit test: `mem_ready after 0 words written and 1024 read since the memory reset` |
| F042 | MOVE in cycles 4 to 7 of a tap step instead of 0 to 3 | missed, listed as equivalent | every read still sees the tap it is meant for, since MOVE falls eight cycles before the next step or read |
| F043 | `next_active` cleared with `&&` for `\|\|` | caught (36 s) | `sdram_random`: `read 0x00000000 at 0x9f98e1, expected 0xb71af6b6` |

F043 was drawn with seed 41 once F042 had been shown equivalent. The table was committed before
each run. The runs were made on the tree of c6ea1c8 with the controller of 79f052f. The controller
of e5a14fe keeps all four anchor lines unchanged, and on de18d13 F040, F041 and F043 were caught
again (55, 30 and 28 s).

## Not covered

The windows stay where they
are between calibrations, so drift after a calibration is not simulated, and the complement outside
a window is harsher than a real transition, where a capture can read right by chance. A board
reset and a loss of the memory PLL's lock are memory resets that these cases do not take; the
existing resets and latency cases take them with the default windows. The calibration writes its
pattern to the first words of region 0 after every memory reset, and no case checks what that does
to a record that holds them. The taps are not checked during the reset and the power-up wait,
where the chapter has them loaded with 0. The top-level cases measure the capture time from the cell models'
figures, so they test the search and the registers, not the I/O timing budget of "Memory".
