# Top-level run times and the CI budget

The top-level bench configured the design one register write at a time through the host port, about
4 µs a write, so the 532 writes of the wide configuration took 2,086 µs of simulated time and the 592
of the narrow one 2,318 µs before any traffic. The configuration now goes as one request train with
up to eight requests outstanding, and the host port then takes 1.27 µs a write (677 µs wide, 749 µs
narrow). The ADC clock is stopped during the configuration, so that phase costs only 0.03 to 0.05 s
of processor time per simulated microsecond, several times less than traffic with the datapath
running. The train therefore saves 48 s (wide) and 80 s (narrow) of a traffic run, not most of it.

The rest of a run is traffic with the datapath running. The cases that start with a whole record
(record_tone, record_chirp, record_rearm, record_region) took their first record at the reset value
of REC_LENGTH, 4,096 sample times or 16,384 words in the narrow variant, because REC_LENGTH was
written after the first trigger. It is now written before the configuration in those cases, which
accounts for most of the narrow record savings. The clock-loss read-back and the reconfiguration
window update go as trains as well. The record cut cases are dominated by the wait for the next pulse
and by records of 4,000 words (narrow), and are almost unchanged.

## Runs

Before is the full `flow/sim.sh` on f47d435 (default parallelism, six runs at a time, on a shared
machine), taken from the closing lines of its log. After is `JOBS=3 ./flow/sim.sh top` on the bench
of d14cf01 with the `flow/sim.sh` of 06ef5c3 and the `flow/tests.sh` of f47d435 (wall and processor
time from each log), except
top_wide_resets, which was run again with `JOBS=3 ./flow/sim.sh top_wide_resets` on 371e773
(`1146 passed, 0 failed`, 84 s). The runs had a core each, so wall and processor time agree within a
few percent, and the before figures stand for processor time as well. Wall times on this machine vary
by about 20% with the load of other work.

| Run | Before | After | After, processor | Result before, after |
|---|---|---|---|---|
| top_narrow_clock_loss | 226 s | 108 s | 107 s | PASS, PASS |
| top_narrow_first_frame | 168 s | 102 s | 101 s | PASS, PASS |
| top_narrow_latency | 190 s | 121 s | 120 s | FAIL, FAIL |
| top_narrow_reconfig | 219 s | 129 s | 128 s | PASS, PASS |
| top_narrow_record_chirp | 555 s | 197 s | 196 s | FAIL, FAIL |
| top_narrow_record_clock_loss | 900 s | 900 s | 859 s | FAIL, FAIL |
| top_narrow_record_cut_group | 518 s | 503 s | 483 s | FAIL, FAIL |
| top_narrow_record_cut_trigger | 361 s | 351 s | 334 s | FAIL, FAIL |
| top_narrow_record_memory | 472 s | 454 s | 443 s | FAIL, FAIL |
| top_narrow_record_rearm | 784 s | 307 s | 297 s | FAIL, FAIL |
| top_narrow_record_region | 492 s | 361 s | 356 s | FAIL, FAIL |
| top_narrow_record_tone | 579 s | 101 s | 99 s | FAIL, FAIL |
| top_narrow_resets | 223 s | 107 s | 106 s | PASS, PASS |
| top_narrow_traffic_chirp | 212 s | 82 s | 81 s | PASS, PASS |
| top_narrow_traffic_pulse | 156 s | 78 s | 77 s | PASS, PASS |
| top_narrow_traffic_tone | 157 s | 77 s | 75 s | PASS, PASS |
| top_wide_clock_loss | 113 s | 82 s | 81 s | PASS, PASS |
| top_wide_first_frame | 138 s | 95 s | 95 s | PASS, PASS |
| top_wide_latency | 133 s | 105 s | 105 s | FAIL, FAIL |
| top_wide_reconfig | 197 s | 160 s | 160 s | PASS, PASS |
| top_wide_record_chirp | 193 s | 76 s | 76 s | PASS, PASS |
| top_wide_record_clock_loss | 224 s | 278 s | 278 s | FAIL, FAIL |
| top_wide_record_cut_group | 227 s | 209 s | 208 s | PASS, FAIL |
| top_wide_record_cut_trigger | 193 s | 147 s | 146 s | PASS, PASS |
| top_wide_record_memory | 246 s | 202 s | 202 s | FAIL, FAIL |
| top_wide_record_rearm | 262 s | 155 s | 156 s | FAIL, FAIL |
| top_wide_record_region | 255 s | 146 s | 146 s | PASS, PASS |
| top_wide_record_tone | 189 s | 60 s | 60 s | PASS, PASS |
| top_wide_resets | 121 s | 82 s | 82 s | PASS, FAIL |
| top_wide_traffic_chirp | 121 s | 68 s | 69 s | PASS, PASS |
| top_wide_traffic_pulse | 126 s | 79 s | 80 s | PASS, PASS |
| top_wide_traffic_tone | 109 s | 61 s | 60 s | PASS, PASS |
| selftest_top_lane | 112 s | 51 s | 51 s | PASS, PASS |
| selftest_top_record_corrupt | 285 s | 73 s | 73 s | PASS, PASS |
| selftest_top_sdram_timing | 117 s | 48 s | 48 s | PASS, PASS |

In sum the 35 top-level runs took 9,573 s before and 6,038 s of processor time after
(`real 44m21s, user 118m52s` for the whole `JOBS=3 ./flow/sim.sh top`, builds and comparisons
included).

Every case that failed before fails after, for the same record-path and latency reasons, except
top_narrow_record_clock_loss_compare, which now passes. top_narrow_record_clock_loss still reaches the
900 s limit, now while its records are compared after the end of the run, since its waits for a
record that never starts (400 µs) and for one that never closes (600 µs) are themselves failures.

Two cases that passed before fail after with the same seed, because the shorter configuration moves
every later random draw:

* top_wide_record_cut_group: 161 SDRAM words of the last record differ from the model. The bench of
  f47d435 fails the same way with seeds 19 and 20 (SIM_SEED=1 and 2) and passes with 21.
* top_wide_resets: the transmit reset cut an EVENT or RESPONSE frame, which the phy model counted as
  a preamble error, against a check that allowed none. The bench of f47d435 fails the same way with
  SIM_SEED=2. The specification says that a transmit reset cuts the frame in progress, so the check
  now allows one bad frame across that reset and none elsewhere (371e773).

## CI budget on 15 idle cores

Measured here: `make lint` 21 s, `make model-test` 13 s, `flow/check_docs.py` 4 s. A top-level build
took 51 to 82 s of wall time at `-j 3`. Synthesis of both variants is taken as 5 to 7 min from
`runs/synth_full.md`, and packing as about 1 min. The estimate assumes that every process gets a
core.

| Stage | Estimate | From |
|---|---|---|
| lint, model-test, docs, pins | 0.7 min | measured |
| `flow/sim.sh`, preparation | 0.8 min | 35 s of inputs, the 32 cases in parallel |
| `flow/sim.sh`, 22 builds | about 4 min | three at a time, five threads each |
| `flow/sim.sh`, runs | 15 min | 6,058 s of processor time on 15 cores is 6.7 min, but top_narrow_record_clock_loss alone runs into the 900 s limit |
| `flow/faults.py run` | about 34 min | below |
| synthesis and packing | 6 to 8 min | |
| Total | about 62 min | against about 87 min before |

`flow/faults.py run` copies the tree for each of its 18 active rows and runs `flow/sim.sh <check>`
with `JOBS=3`, five rows at a time. The filter matches any part of a test name, so the three
`sim:record` rows (F007, F010, F011) rebuild four top-level benches and rerun all 18 top-level record
runs and selftest_top_record_corrupt: about 6 min of builds and 4,412 s of runs on three cores, some
31 min each, and the three run side by side. `sim:trigger` (F005) adds both record_cut_trigger runs and
`sim:sdram` (F014) selftest_top_sdram_timing. The other rows take 1 to 3 min. Since the record cases
fail on the clean design, the record rows are caught whatever the planted fault does.

Not run here: `make test` as a whole, `flow/faults.py run`, synthesis and packing, and `flow/sim.sh`
with its new defaults (only with `JOBS` set).
