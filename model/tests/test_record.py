import numpy as np

from rtsa.config import Band, band_level, make_epoch
from rtsa.model import run
from rtsa.record import (END, NO_RECORD, SAMPLE, START, Step, compare_words, records_of, run_records,
                         sample_word)
from rtsa.sizes import Sizes
from rtsa.stimulus import render
from rtsa.trigger import merge_events

PERIOD = 8


def word(ts, band):
    return sample_word(ts // PERIOD, band)


def steps(count, bands=4, unusable=0, epochs=None):
    made = []
    for k in range(count):
        ts = k * PERIOD
        epoch = epochs[k] if epochs else 1
        made.append(Step(ts, int(k >= unusable), epoch, tuple(word(ts, b) for b in range(bands))))
    return made


def history_times(record):
    width = len(record.bands)
    return [record.history[k] >> 16 for k in range(0, len(record.history), width)]


# pretrigger fill count

def test_fill_saturates_at_depth():
    result = run_records(steps(40), [(30 * PERIOD, 1)], narrow=False, rec_length=2, depth=8)
    record = result.records[0]
    assert record.pretrigger == 8
    assert history_times(record) == list(range(23, 31))
    assert record.history == [word(t * PERIOD, 1) for t in range(23, 31)]
    assert record.position == 30 % 8


def test_fill_below_depth_serves_only_new_history():
    result = run_records(steps(40), [(5 * PERIOD, 0)], narrow=False, rec_length=2, depth=8)
    assert result.records[0].pretrigger == 6
    assert history_times(result.records[0]) == list(range(0, 6))


def test_first_frame_after_reset_does_not_count():
    result = run_records(steps(40, unusable=12), [(15 * PERIOD, 2)], narrow=False, rec_length=2, depth=64)
    record = result.records[0]
    assert record.pretrigger == 4
    assert history_times(record) == [12, 13, 14, 15]


def test_reconfiguration_clears_fill():
    epochs = [1] * 20 + [2] * 20
    result = run_records(steps(40, epochs=epochs), [(25 * PERIOD, 0)], narrow=False, rec_length=2, depth=64)
    record = result.records[0]
    assert (record.pretrigger, record.epoch) == (6, 2)
    assert history_times(record) == list(range(20, 26))


def test_rearm_after_release():
    events = [(10 * PERIOD, 0), (30 * PERIOD, 0), (45 * PERIOD, 0)]
    releases = [(40 * PERIOD, 0b0001)]
    result = run_records(steps(60), events, narrow=False, releases=releases, rec_length=4, depth=64)
    numbers = [number for _, _, number in result.outcomes]
    # frozen until the release, then the count restarts at the first write
    assert numbers == [1, NO_RECORD, 2]
    assert result.records[1].pretrigger == 6
    assert history_times(result.records[1]) == list(range(40, 46))
    assert result.frozen_mask(20 * PERIOD) == 0b0001
    assert result.frozen_mask(40 * PERIOD) == 0
    assert result.frozen_mask(45 * PERIOD) == 0b0001


def test_release_before_close_keeps_writer_stopped():
    # released during the post-trigger part, the band stays held until the record ends
    events = [(10 * PERIOD, 0), (20 * PERIOD, 0)]
    releases = [(12 * PERIOD, 0b0001)]
    result = run_records(steps(30), events, narrow=False, releases=releases, rec_length=5, depth=64)
    assert [number for _, _, number in result.outcomes] == [1, 2]
    assert result.records[0].end_ts == 15 * PERIOD
    assert history_times(result.records[1]) == list(range(16, 21))


# record start rule

def test_trigger_in_progress_gives_no_record():
    events = [(10 * PERIOD, 0), (12 * PERIOD, 2), (14 * PERIOD, 2), (15 * PERIOD, 3)]
    result = run_records(steps(30), events, narrow=False, rec_length=4, depth=64)
    # the record holds sample times 11 to 14, so band 2 is refused twice and band 3 starts the next
    assert result.outcomes == [(10 * PERIOD, 0, 1), (12 * PERIOD, 2, NO_RECORD), (14 * PERIOD, 2, NO_RECORD),
                               (15 * PERIOD, 3, 2)]
    assert result.records[1].pretrigger == 16


def test_frozen_band_gives_no_record():
    events = [(5 * PERIOD, 1), (20 * PERIOD, 1), (21 * PERIOD, 0)]
    result = run_records(steps(30), events, narrow=False, rec_length=2, depth=64)
    assert [number for _, _, number in result.outcomes] == [1, NO_RECORD, 2]


def test_two_events_in_one_cycle():
    # bands 1 and 3 sit at the same round-robin position of inputs A and B
    merged = merge_events([(41, 10 * PERIOD, 1)], [(41, 10 * PERIOD, 3)])
    assert merged == [(10 * PERIOD, 1), (10 * PERIOD, 3)]
    result = run_records(steps(30), merged, narrow=False, rec_length=2, depth=64)
    assert result.outcomes == [(10 * PERIOD, 1, 1), (10 * PERIOD, 3, NO_RECORD)]
    assert result.records[0].bands == (1,)


def test_narrow_group_of_four():
    result = run_records(steps(30, bands=16), [(9 * PERIOD, 6)], narrow=True, rec_length=3, depth=64)
    record = result.records[0]
    assert (record.first_band, record.bands, record.mask) == (4, (4, 5, 6, 7), 0x00F0)
    assert record.pretrigger == 10
    assert record.history[:4] == [word(0, b) for b in (4, 5, 6, 7)]
    assert record.history[-4:] == [word(9 * PERIOD, b) for b in (4, 5, 6, 7)]
    assert record.post == [word(t * PERIOD, b) for t in (10, 11, 12) for b in (4, 5, 6, 7)]
    assert result.frozen_mask(9 * PERIOD) == 0x00F0


def test_narrow_group_frozen_blocks_its_other_bands():
    events = [(5 * PERIOD, 9), (15 * PERIOD, 11), (16 * PERIOD, 12)]
    result = run_records(steps(30, bands=16), events, narrow=True, rec_length=2, depth=64)
    assert [number for _, _, number in result.outcomes] == [1, NO_RECORD, 2]
    assert result.records[1].first_band == 12


def test_group_released_in_parts_takes_the_smallest_fill():
    events = [(2 * PERIOD, 5), (28 * PERIOD, 4)]
    releases = [(20 * PERIOD, 0x0030), (25 * PERIOD, 0x00C0)]
    result = run_records(steps(40, bands=16), events, narrow=True, releases=releases, rec_length=2, depth=64)
    record = result.records[1]
    assert record.pretrigger == 4
    assert record.history[:4] == [word(25 * PERIOD, b) for b in (4, 5, 6, 7)]
    assert result.fill[4:8] == [9, 9, 4, 4]


# record words

def test_record_length_and_stream():
    trigger_ts = (3 << 32) | 10 * PERIOD
    made = [Step((3 << 32) | s.ts, s.usable, 7, s.words) for s in steps(30)]
    result = run_records(made, [(trigger_ts, 2)], narrow=False, rec_length=5, depth=64, first_number=41)
    record = result.records[0]
    assert record.post == [word(t * PERIOD, 2) for t in range(11, 16)]
    assert record.stream() == (
        [(START, 41), (START, 7 << 24 | 2 << 16 | 0b0100), (START, 10 << 16 | 11), (START, 3),
         (START, 10 * PERIOD)]
        + [(SAMPLE, w) for w in record.post] + [(END, 5 << 8)])
    assert record.header() == [1 << 24, 41, 3, 10 * PERIOD, 0b0100 << 16, 11, 5, 7 << 16]
    assert record.readout() == record.header() + record.history + record.post
    assert len(record.history) == 11


def test_record_length_zero_gives_one():
    result = run_records(steps(30), [(10 * PERIOD, 0)], narrow=False, rec_length=0, depth=64)
    assert result.records[0].post == [word(11 * PERIOD, 0)]
    assert result.stream()[-1] == (END, 1 << 8)


def test_open_record_has_no_end_entry():
    result = run_records(steps(30), [(27 * PERIOD, 0)], narrow=False, rec_length=8, depth=64)
    record = result.records[0]
    assert not record.complete and len(record.post) == 2
    assert [kind for kind, _ in record.stream()] == [START] * 5 + [SAMPLE] * 2


def test_comparison_fails_on_a_corrupted_word():
    record = run_records(steps(30), [(10 * PERIOD, 0)], narrow=False, rec_length=4, depth=64).records[0]
    expected = record.readout()
    assert compare_words(expected, list(expected)) == []
    corrupted = list(expected)
    corrupted[9] ^= 0x0001_0000
    assert compare_words(expected, corrupted) == [(9, expected[9], corrupted[9])]
    assert compare_words(expected, expected[:-1]) == [(len(expected) - 1, expected[-1], None)]


# through the whole chain

def test_first_usable_sample_of_a_model_run():
    sizes = Sizes.of("wide", 512)
    bands = [Band(True, 40, thr_on=band_level(1000), thr_off=band_level(800), duration=1)] * sizes.bands
    timeline = [make_epoch(sizes, 0, 0, bands)]
    ts = np.arange(3 * sizes.hop + sizes.frame_len)
    x = render([{"kind": "tone", "freq_hz": 25e6, "amplitude": 4000.0}], ts)
    result = run(x, x, 0, timeline, sizes)
    records = records_of(result, rec_length=10)

    # every band fires on frame 1's first sample, band 0 takes the record with one sample of history
    assert records.outcomes == [(512, 0, 1), (512, 2, NO_RECORD), (512, 1, NO_RECORD), (512, 3, NO_RECORD)]
    record = records.records[0]
    band = result.inputs[0].band
    rows = np.flatnonzero(band["band"] == 0)
    words = [sample_word(i, q) for i, q in zip(band["i"][rows], band["q"][rows])]
    first = int(np.flatnonzero(band["ts"][rows] == 512)[0])
    assert record.pretrigger == 1
    assert record.history == words[first:first + 1]
    assert record.post == words[first + 1:first + 11]
    assert record.position == first % 4096
