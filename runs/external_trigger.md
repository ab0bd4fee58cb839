# External trigger input

Up to 034d604 `trig_in` was synchronized into clk_ctrl, shown in STATUS and
counted in TRIG_IN, but it started nothing. It is now sampled a second time on
clk_trig, and the core takes its rising edges as trigger events when TRIG_SOURCE
selects them ("Ports and registers", External trigger). An edge waits for the
next usable sample time of its band and enters the arbiter in the cycle in
which an engine event of that sample would, so the record it starts is that of
a band trigger on that sample time. The event carries its source to the host
(event channel bit 0, TRIG_BAND bit 8).

## Cases and checks

Three top-level cases run in both variants at N = 512, through the pins and the
host port:

| Case | What it drives | What it checks |
|---|---|---|
| `external_record` | external source only, edges every 2.5 to 7.5 µs, plan `record,release,record,release,reset_trig,record,release,record` | records against the record model, that every edge on an open or frozen record is signalled without a record, and that the host receives trigger events marked external |
| `external_source` | 8 random edges each under band only (reset value), external only and either, 4 under none, and edges placed on the cycle of a band event | external events per edge, band events taken per source, at least one cycle with both |
| `external_latency` | edges placed 8 ns before clk_trig edge m = t − 1, t − 2 (wide) or t − 8 (narrow), and t for a sample time t, after power-up, capture, datapath, trigger, memory, board reset, clock recovery and a second capture reset | the sample time taken, and one pin-to-timestamp and one pin-to-output latency per placement through all eight phases; no event from an edge during the clock loss or in the first clk_trig cycle after the trigger reset |

A unit bench (`tb/unit/tb_external.sv`) drives the external trigger alone for
40,000 clk_trig cycles with band-sample streams that have gaps and unusable
runs, trig_in levels of 1 to 24 cycles, band and source changes and resets, and
`tb/check/compare_external.py` replays every cycle through the model. On
fc3788b it gave 503 events wide and 907 narrow, all equal to the model, and
its selftest, which moves one expected event by a cycle, failed as it must
(`first difference (cycle, band, ts) seen and model ((17440, 2, 72608),
(17441, 2, 72608))`).

`tb/check/compare_top.py` now also compares every arbiter event of every
top-level dump, cycle by cycle, with the external trigger and arbiter of the
model (`model/rtsa/trigger.py`), from the trigger-domain settings, the
synchronized input and the engine events that the dump lists. In a copy of the
`external_source` dump with the source bit of one external event cleared it
reported `FAIL arbiter events: 355 seen, 355 in the model, first difference
(cycle, ts, band, source) seen and model ((4984, 14714, 0, 0), (4984, 14714,
0, 1))` and 24,058 passed, 1 failed.

Every record case now also checks the source of each trigger event that the
host receives against the arbiter. With the source field of the event queue
tied to 0 in a scratch copy, `top_wide_external_record` failed 37 checks, the
first `trigger event of band 1 at 00000000000012da with record 00000001 and
source 0, not seen at the arbiter`. On b9ff665 every record case passed
(`JOBS=3 flow/sim.sh record`, 46 passed, 0 failed), and the host received 39
(wide) and 36 (narrow) external trigger events, fewer than the arbiter raised,
because the event bridge drops an event that finds it busy.

## Results

On 2c1259d (`JOBS=3 flow/sim.sh external`, the record cases again after the
source was moved before APPLY):

| Run | Wide | Narrow |
|---|---|---|
| records compared with the model | 4 (one cut by the trigger reset) | 4 (one cut) |
| external events on an open / frozen record | 6 / 28 | 25 / 46 |
| band events taken, band only / external only / either / none | 79 of 79 / 0 of 101 / 85 of 85 / 0 of 34 | 37 of 37 / 0 of 40 / 40 of 40 / 0 of 21 |
| external events from 8 edges, band only / external only / either | 0 / 8 / 8 | 0 / 8 / 8 |
| external and band events in one cycle | 1 | 1 |
| pin time of the timestamp from the edge, m = t − 1 | −6,224.150 ns (band 3) | −5,680.150 ns (band 8) |
| output edge from the edge, m = t − 1 / earliest m / m = t | 104 / 120 / 120 ns | 104 / 216 / 216 ns |
| phases with one value | 8 of 8 | 8 of 8 |

```
external edge, shift 0: sample of the timestamp -6224.150 ns from the pin edge, output edge 104.000 ns after it, 8 phases
external edge, shift 1: sample of the timestamp -6208.150 ns from the pin edge, output edge 120.000 ns after it, 8 phases
external edge, shift -1: sample of the timestamp -6208.150 ns from the pin edge, output edge 120.000 ns after it, 8 phases
38 arbiter events compared, 38 of them external, 38 counted
```

After each of the four trigger resets of a latency case (power-up, the trigger
reset, the board reset and the clock recovery) the source setting reached the
trigger domain 7 clk_trig cycles after `rst_trig_n` rose, in both variants (M
lines of the dumps). Since the registered `trig_in_reset` of 092a928 it takes 8
("Registered shell outputs into the core" run record).

The earliest placement moves the edge P − 1 clk_trig periods earlier for the
same sample time, and the late one moves it one period later onto the next
sample time, one band-sample period on. Both change the figures by
(P − 1) × 16 ns, as the cycle table of "Ports and registers" gives.

The whole CI bench list passed on 7d883c0 (`JOBS=3 flow/sim.sh`, 162 passed,
0 failed, about 22 minutes beside a release run), the new cases and their
comparisons included, again on 06072c1 with the unit bench (167 passed,
0 failed, about 20 minutes), and on ab76946 with the host-side source check
(167 passed, 0 failed, 20 minutes). In each run the 38 top-level dumps gave 32,309
arbiter events equal to the model, 194 of them external. The latency case
gives 6,328.150 ns for band 3 wide and 5,784.150 ns for band 0 narrow, which
holds the position of band 8. Each equals the time from the pin time of the
timestamp to the output edge found above (6,224.150 + 104 ns and
5,680.150 + 104 ns). `make model-test` passed (231 passed, 12 deselected), as
did `make lint` and `python3 flow/check_docs.py`.

## Size and timing out of context

`flow/ooc.sh` at 83 MHz, a third above clk_trig, seed 1, on fc3788b, against
the arbiter of 034d604:

| Unit | LUT4 | CCU2C | TRELLIS_FF | Routed Fmax |
|---|---|---|---|---|
| `external_trigger` wide | 78 | 0 | 210 | 405.35 MHz |
| `external_trigger` narrow | 82 | 0 | 212 | 326.80 MHz |
| `trigger_arbiter` wide, 034d604 | 161 | 48 | 183 | 300.39 MHz |
| `trigger_arbiter` wide, now | 234 | 48 | 184 | 276.70 MHz |

Most flip-flops of the external trigger are its three 64-bit timestamp
stages, which keep it in step with the engine.

## Planted faults

F031 to F033 were drawn in `rtl/core/external_trigger.sv` with seed 71 and F034
with seed 72, and each was run alone (`python3 flow/faults.py run --only
F0NN`). They were drawn as F025 to F028 and took the numbers F031 to F034 when
this work joined the rows F025 to F030 drawn meanwhile in other units. The
figures below are from the runs under the first numbers.

| Fault | Change | Caught by | Time |
|---|---|---|---|
| F031 | event pipeline stage fed from itself | all three wide cases and their comparisons | 553 s |
| F032 | wait condition inverted, so an edge waits for no later sample time and a taken one starts a new wait | latency and source cases, all three comparisons | 111 s |
| F033 | edge taken on any band but its own | latency and record cases, all three comparisons | 110 s |
| F034 | narrow input taken from band bit 4, which does not exist | narrow unit bench, 506 events against 907 in the model | 7 s |

## What failed on the way

The first latency runs reported 3 failures in each variant with correct K
lines in the dump. A `foreach` over one queue of an array of queues iterated
both dimensions and compared the placements with each other. The figures are
now kept in one list with their placement. The first record case started records on
band 3 triggers before TRIG_SOURCE had been written, so the case now selects the
source before APPLY.

## Joined with the deskew, record path and lock work

The external trigger was merged with the ADC deskew, the request trains, the
record DMA path changes, the shell strobe copies and the shell lock in
fa22f30. The test list of the top-level bench keeps the deskew and the two
external scenarios side by side, and the planted faults took F031 to F034.

| Command | Commit | Result |
|---|---|---|
| `make lint` | fa22f30 | passed |
| `make model-test` | fa22f30 | 259 passed, 12 deselected (28.4 s) |
| `python3 -m pytest -q host/tests` | fa22f30 | 66 passed (22.6 s) |
| `python3 flow/check_docs.py` | fa22f30 | every chapter ok |
| `JOBS=4 flow/sim.sh` | d5e0d6e | 175 passed, 2 failed (26 min 32 s beside other work) |
| `compare_top.py` again on the two failing dumps | 5fed09f | 371,653 and 381,811 passed, 0 failed |
| `python3 flow/faults.py run --only F031`, then F032, F033, F034 | 5fed09f | each caught, in 580, 195, 196 and 8 s |

The two failures were the arbiter comparisons of the deskew cases, which came
from the other line of work and had never met that check:

```
FAIL arbiter events: 28446 seen, 28447 in the model, first difference (cycle, ts, band, source) seen and model ((33115, 400, 3, 0), (32299, 126328, 1, 0))
```

The control reset in mid-sweep asserted the trigger reset one cycle after an
engine event (cycle 32298 wide, 58549 narrow). The reset clears the arbiter's
output register, so the event never left, but the model reported it in the
first cycle of the reset. The comparison now drops a model event that is due
in a reset cycle (5fed09f), and both dumps pass with it. The RTL was not
changed. The other 39 comparisons of that run gave 32,904 arbiter events equal
to the model, 194 of them external, and the latency cases gave the figures of
the Results table above unchanged.

F031 to F033 were caught first by `top_wide_external_latency` (27, 18 and 27
failed checks) and its comparison, and F034 by `external_narrow` (`first
difference (cycle, band, ts) seen and model ((1636, 0, 10176), (1516, 8,
9696))`).

## Not run or not checked

Both variants were synthesized at N = 8,192 on 092a928, with the shell
boundary outputs registered, but neither was placed or routed, so the crossing
check of the new clk_trig synchronizer and the effect on the release figures
are open. The committed shell placement lock predates the shell change and was
not made again. The external trigger was not simulated at N = 8,192. No case
writes TRIG_SOURCE within 1 µs of an edge, so the rule for that window is not
tested, and no top-level case holds `trig_in` high through a reset or leaves an
edge without a usable sample time of its band. Those two outcomes are checked
only by the unit bench against the model.
