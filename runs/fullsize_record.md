# Full-size record and readout

The case `tests/cases/tb/full/record_overlap.json` runs the top-level
testbench at N = 8,192 in both variants with the record plan `hold,overlap`.
The first step waits for a record A of the programmed length and leaves it
unread after its close. The second waits for the next record B, which another
band (wide) or group (narrow) starts, and as soon as B has started the host
model asks for the whole of A with one READOUT. The device then sends A's DATA
frames at the port's rate while B streams into the SDRAM model. B is read back
alone after its close, and `tb/check/compare_record.py` compares both records
word by word with the record model at the end of the run.

The configurations `config/record_wide.json` and `config/record_narrow.json`
keep the bands of the latency case, but each carrier stays on for one long
dwell in turn (12,000 and 13,600 samples wide, 24,000 and 27,200 narrow), so
that B starts soon after A has closed.

## Event repeat time

"Host protocol", Device implementation, gives the device's event repeat as
`EVENT_REPEAT` = 3,125,000 clk_ctrl cycles (50 ms), which is also the default
of `rtsa_top`. The other top-level cases build the design with 256 cycles
(4.1 µs), shorter than one DATA frame of 12.3 µs, so an EVENT frame can fall
into almost every gap of a readout. `tb_top` now takes `EVENT_REPEAT` as a
parameter, and a full-size case can name a build of its own (`build` in the
case, `full_builds` in `flow/tests.sh`). The record_overlap case uses the
build `events`, which keeps the design's 50 ms.

The runs simulate about 14.1 ms from the control reset, less than one period,
so the device sent no EVENT frame at all and the host's check of trigger
events is switched off for this case (`+record_events=`). With the specified
timer, one EVENT frame of 98 byte times on the wire can fall into each 50 ms,
which is 0.0016% of the port and leaves the payload rate below unchanged.

## Record length

A record that fills its SDRAM region holds 4,194,296 post-trigger words
("Record path", SDRAM layout), 134.2 ms at 125 MB/s in either variant. A run
at that length would simulate A, B with A's readout, and B's readout, at least
403 ms beyond the 10.4 ms of configuration through the host port. The two runs
of each variant below (latency and record_overlap) give about 260 s of wall
time per ms of simulation once the ADC runs, so such a case would take about
30 hours.

The case therefore uses REC_LENGTH 32,000 (wide) and 8,000 (narrow), 1.024 ms
and 128,000 bytes per record, 1/131 of a region. Each variant finished in
about 21 minutes.

## Results

Both variants were run on commit e941b69, together with the full-size
latency cases (see "Full-size top-level runs"), four simulations at a time on a
machine with a load average of 16 to 20 on 15 cores:

    JOBS=6 ./flow/sim_full.sh record_overlap latency

It closed with `15 passed, 0 failed`. The record comparison at the end of each
run used the script of 4a0bac2, which differs from that of e941b69 only for
records after a release. Run again on both dumps with either version, it gives
the same result. The report lines of the wide run:

    overlap: record 1 read while record 2 streams, 1023.5 us from the first SDRAM read until the streaming record closed
    overlap: sdram 32008 words written (125.1 MB/s) and 31757 read (124.1 MB/s), 46.7% of 533.3 MB/s
    overlap: record fifo peak 344 of 2048 entries
    record 2: 32000 words in 1026.0 us from its trigger to its close, 124.8 MB/s
    12682604169540 record 1: 89 DATA frames, 130532 payload bytes, 119.62 MB/s, gap mean 12.00 min 12 max 12 bytes, 88 gaps of 12 bytes, 0 other frames between (0 EVENT)
    record 1: bands [0], pretrigger 2, length 32000, flags 0, 32010 words compared
    record 2: bands [2], pretrigger 4096, length 32000, flags 0, 36104 words compared
    77 passed, 0 failed

The overlap starts with the first SDRAM read of A's readout, because A's
history comes from the pretrigger buffers, and ends when B closes. The bus
load counts the words that the SDRAM model wrote and read in it, 4 bytes each,
against 133.33 MHz × 4 bytes. The payload rate counts the UDP payload of the
DATA frames from the start of the first to the end of the last, plus one
minimum gap. A gap is the idle time on the wire between two DATA frames in
byte times. The record FIFO fill is the entries written and not yet taken,
sampled on clk_mem.

| Figure | Wide | Narrow |
|---|---|---|
| Record B, trigger to close | 32,000 words in 1,026.0 µs, 124.8 MB/s | 32,000 words in 1,026.1 µs, 124.7 MB/s |
| Overlap | 1,023.5 µs, ended by B's close | 1,023.5 µs, ended by B's close |
| SDRAM writes in the overlap | 32,008 words, 125.1 MB/s | 32,008 words, 125.1 MB/s |
| SDRAM reads in the overlap | 31,757 words, 124.1 MB/s | 31,751 words, 124.1 MB/s |
| Bus load of the overlap | 46.7% of 533.3 MB/s | 46.7% of 533.3 MB/s |
| Record FIFO peak, overlap and whole run | 344 of 2,048 | 343 of 2,048 |
| Readout of A during the overlap | 89 DATA frames, 130,532 bytes, 119.62 MB/s | 89 DATA frames, 130,556 bytes, 119.62 MB/s |
| Gaps between A's DATA frames | 88 of 12 bytes, no other frame | 88 of 12 bytes, no other frame |
| Readout of B alone | 101 DATA frames, 119.59 MB/s, 100 gaps of 12 bytes | 101 DATA frames, 119.59 MB/s, 100 gaps of 12 bytes |
| A and B against the record model | 32,010 and 36,104 words, all equal | 32,016 and 36,104 words, all equal |
| Band samples and events against the model | 446,132 and 71, all equal | 446,562 and 71, all equal |
| Testbench | 16,715 passed, 0 failed | 16,833 passed, 0 failed |
| Simulated, wall time | 14.115 ms, 1,236 s | 14.184 ms, 1,251 s |

Both records were written at the record rate and read back exactly while the
two streams shared the SDRAM. B's 32,000 words and its eight-word header were
all written inside the overlap. The readout's SDRAM reads ran above the port's
rate in that time because they also filled the 2,048-entry readout FIFO.

The memory budget counts 70% of the peak, 373 MB/s, as usable, and expects the
two streams to need 243 MB/s of it, 45.6% of the peak ("Specification",
Rates). The overlap carried 249.2 MB/s, 46.7% of the peak or 67% of the usable
figure, and the record FIFO never held more than 344 of its 2,048 entries,
well below the 1,024 at which the DMA gives capture priority. The run shows
that demand carried with the FIFO nearly empty. It does not show how close to
70% the controller can get, since neither stream was saturated.

Every DATA frame of both readouts followed the previous one at the minimum gap
of 12 bytes, so the readout reached the 119.6 MB/s of back-to-back frames that
"Host protocol", Transmit, derives, above the 118 MB/s of the memory budget.

## Checks shown to fail

The overlap check requires the overlap to last at least half of B's time from
trigger to close. It was run on a record too short to overlap the readout,
with the N = 512 wide top-level build of b7d252d and the configuration and
stimulus of the CI case `top_wide_traffic_pulse`:

    build/tb/obj/top_wide/sim +out=<dir> +config=build/tb/top/wide_traffic_pulse/config.txt \
      +samples=build/tb/top/wide_traffic_pulse/samples.txt +seed=21 +check_dir=tb/check \
      +scenario=record +record_plan=hold,overlap +record_length=100

B closed before A's readout reached the SDRAM, and the run failed:

    overlap: record 3 read while record 4 streams, 0.0 us from the first SDRAM read until the streaming record closed
    FAIL 798836000000 overlap of 0.0 us, less than half of record 4
    1138 passed, 1 failed

The same command with `+record_length=3000` passed (94.0 µs of 98.3 µs),
because A held only 14 sample times of history and its readout reached the
SDRAM within a few microseconds. The record comparison fails on one changed
history word in the CI self-test `selftest_top_record_corrupt`, and with
`--corrupt` on the wide dump above (`76 passed, 1 failed`). With the case's
build changed to an unknown name, `./flow/sim_full.sh wide_record_overlap`
stopped with `sim_full: no full-size build named nosuch in flow/tests.sh` and
`0 passed, 1 failed` (exit 1) on 402d330.

## Record comparison after a release

A further N = 512 run of the same build with `+record_plan=record,release,hold,overlap
+record_length=3000` failed its record comparison:

    FAIL record 5: 3009 words differ from the model, first (index, model, read) [(5, '0x7', '0x8'), (8, '0xfa0050', '0x88fe69'), (9, '0xffb200d9', '0xfa0050')]
    3 records compared, release delays [-1] sample times

The release freed bands 0 to 3 at once. Record 5 (band 3) started 8 sample
times later and record 6 (band 0) 3,122 later. The comparison searched one
restart delay per release, and the two records fitted different ones (−2 for
band 3 and −1 for band 0), because each band takes its next write at its own
place in the round-robin. The device was right. Since 4a0bac2 every record
group of a release takes its own delay, and the same dump gives `3386 passed,
0 failed` with delays `[-1, 0, 0, -2]`. Every CI record dump of that tree passes
with either version. On 4a0bac2, `JOBS=2 ./flow/sim.sh record` closed with
`42 passed, 0 failed`, and the whole CI set, `JOBS=6 ./flow/sim.sh`, with
`150 passed, 0 failed` in 42 minutes.

The comparison now keeps the last timestamp of each segment instead of
rescanning the segment for every sample time. On the wide full-size dump it
took 3.3 s, where the script of 7613100 took 19 minutes.

## Rerun on 36985e1 and a66a19e

The record overlap case ran again in both variants with the full-size set
(`./flow/sim_full.sh`) on 36985e1 and on a66a19e, after the record DMA,
record FIFO and SDRAM scheduler changes that followed e941b69. Both commits
gave the same figures. Both records compared equal to the model (446,132 and
446,562 band samples, 71 events each).

| Figure, a66a19e | Wide | Narrow |
|---|---|---|
| Record B, trigger to close | 32,000 words in 1,026.1 µs, 124.7 MB/s | 32,000 words in 1,026.1 µs, 124.7 MB/s |
| SDRAM writes and reads in the overlap | 32,008 words, 125.1 MB/s; 31,757 words, 124.1 MB/s | 32,008 words, 125.1 MB/s; 31,751 words, 124.1 MB/s |
| Bus load of the overlap | 46.7% of 533.3 MB/s | 46.7% of 533.3 MB/s |
| Record FIFO peak | 345 of 2,048 | 344 of 2,048 |
| Readout of A during the overlap | 89 DATA frames, 130,532 bytes, 119.62 MB/s | 89 DATA frames, 130,556 bytes, 119.62 MB/s |
| Readout of B alone | 101 DATA frames, 119.59 MB/s, 100 gaps of 12 bytes | 101 DATA frames, 119.59 MB/s, 100 gaps of 12 bytes |

Against e941b69, record B of the wide variant closes 0.1 µs later and both FIFO
peaks are one entry higher. The record DMA now opens a record a cycle later
(CAP_TAKE) and the record FIFO fetches a new entry a cycle later, which fits
these steps, but the difference was not traced event by event.

## Not checked

Only 1/131 of the longest record was simulated, with one seed per variant. A
was the first record after the start and held 2 sample times of history, so
its readout was almost all SDRAM words. A record was not read while it was
still being written, because the device answers the open record with
NO_RECORD. The bus load was measured at the two streams' own rates, not at
saturation. No EVENT frame was sent in these runs, so the host's check of
trigger events did not run, and the cost of events at the specified repeat
time was computed and not simulated.
