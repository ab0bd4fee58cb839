import os

import numpy as np

from rtsa.config import Band, band_level, load_case, make_epoch, timeline_from_case
from rtsa.model import engine_samples, run
from rtsa.sizes import Sizes
from rtsa.stimulus import render
from rtsa.trigger import IDLE, PENDING, BandContext, ExternalTrigger, arbitrate, external_band, merge_events, run_engine, step

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases", "model")
SHORT = 512


def fire_indices(mags, band, usable=None, epochs=None):
    usable = usable or [1] * len(mags)
    epochs = epochs or [0] * len(mags)
    context = BandContext()
    return [k for k, mag in enumerate(mags) if step(context, band, mag, usable[k], epochs[k])]


# band context

def test_hysteresis():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=1)
    assert fire_indices([0, 120, 80, 60, 40, 120, 99, 100], band) == [1, 5]


def test_thresholds_are_inclusive():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=2)
    assert fire_indices([100, 50, 49, 100, 49, 100, 50], band) == [1, 6]


def test_duration_counts_samples_above_off_threshold():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=3)
    assert fire_indices([120, 60, 70, 40, 120, 110, 100, 0], band) == [2, 6]
    # a pending count that falls below the off threshold starts again
    assert fire_indices([120, 40, 120, 60, 49, 120, 60, 55, 51], band) == [7]


def test_duration_zero_means_one():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=0)
    assert fire_indices([99, 100, 0, 200], band) == [1, 3]


def test_disabled_band_stays_idle():
    band = Band(False, 0, thr_on=1, thr_off=0, duration=1)
    context = BandContext()
    assert not any(step(context, band, 10 ** 6, 1, 0) for _ in range(10))
    assert context.state == IDLE


def test_unusable_samples_leave_idle():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=3)
    mags = [200, 200, 200, 200, 200, 200, 200]
    usable = [0, 0, 1, 1, 0, 1, 1]
    assert fire_indices(mags, band, usable) == []
    context = BandContext()
    step(context, band, 200, 1, 0)
    assert context.state == PENDING
    step(context, band, 200, 0, 0)
    assert (context.state, context.count) == (IDLE, 0)


def test_epoch_change_clears_context():
    band = Band(True, 0, thr_on=100, thr_off=50, duration=2)
    mags = [200] * 6
    # fired in epoch 3, fires again once epoch 4 has counted two samples
    assert fire_indices(mags, band, epochs=[3, 3, 3, 4, 4, 4]) == [1, 4]
    # a pending count does not carry over
    assert fire_indices([200, 200, 200], band, epochs=[3, 4, 4]) == [2]


def test_merge_orders_by_cycle_then_input():
    events_a = [(5, 100, 1), (9, 140, 0)]
    events_b = [(4, 100, 2), (5, 100, 3), (9, 140, 2)]
    assert merge_events(events_a, events_b) == [(100, 2), (100, 1), (100, 3), (140, 0), (140, 2)]


# through the whole chain

def reference_events(result, timeline):
    """Events from the double-precision band samples, run through the same engine."""
    found = []
    for data in result.inputs:
        mags = (np.abs(data.reference.transpose(0, 2, 1).ravel()) ** 2).tolist()
        found.append(run_engine(engine_samples(data.band, mags, result.tags, timeline)))
    return merge_events(*found)


def case_run(name, variant, kind, frames=10):
    sizes = Sizes.of(variant, SHORT)
    case = load_case(os.path.join(CASES, name))
    timeline = timeline_from_case(case, sizes)
    ts = np.arange((frames - 1) * sizes.hop + sizes.frame_len)
    a = render(case["stimulus"][kind]["a"], ts)
    b = render(case["stimulus"][kind]["b"], ts)
    return run(a, b, 0, timeline, sizes, reference=True), timeline


def test_pulses_straddling_thresholds():
    result, timeline = case_run("wide_pulse.json", "wide", "pulse", frames=12)
    assert result.events == reference_events(result, timeline)
    bands = [band for _, band in result.events]
    # band 0 rearms after dropping below the off threshold, and only then
    assert bands.count(0) >= 3 and bands.count(2) >= 3
    assert 1 not in bands and 3 not in bands

    # every event follows `duration` samples at or above the off threshold, the first at or above thr_on
    band_a = result.inputs[0].band
    for ts, band in result.events:
        if band != 0:
            continue
        rows = np.flatnonzero((band_a["band"] == 0) & (band_a["ts"] <= ts))[-4:]
        mags = band_a["mag"][rows]
        config = timeline[0].bands[0]
        assert mags[0] >= config.thr_on and np.all(mags >= config.thr_off)


def test_first_frame_is_unusable():
    sizes = Sizes.of("wide", SHORT)
    bands = [Band(True, 40, thr_on=band_level(1000), thr_off=band_level(800), duration=1)] * sizes.bands
    timeline = [make_epoch(sizes, 0, 0, bands)]
    ts = np.arange(3 * sizes.hop + sizes.frame_len)
    x = render([{"kind": "tone", "freq_hz": 25e6, "amplitude": 4000.0}], ts)
    result = run(x, x, 0, timeline, sizes)
    first = result.inputs[0].band["mag"][:sizes.samples_per_frame]
    assert first.min() > band_level(1000)
    # frame 0 is above threshold throughout but only frame 1's first sample fires, once per band
    assert result.events == [(sizes.frame_len, b) for b in (0, 2, 1, 3)]


def test_epoch_change_mid_run():
    result, timeline = case_run("wide_reconfig.json", "wide", "tone")
    sizes = result.sizes
    assert [t.epoch for t in result.tags] == [1] * 4 + [2] * 6

    # frames of each epoch match a run that has only that epoch's settings
    for entry, frames in ((timeline[0], range(0, 4)), (timeline[1], range(4, 10))):
        for index in (0, 1):
            mine = result.inputs[index].band
            alone = single_epoch_band(result, index, entry)
            chosen = np.isin(mine["frame"], list(frames))
            for key in ("i", "q", "mag"):
                assert np.array_equal(mine[key][chosen], alone[key][chosen])

    # band 2 keeps its settings and stays above them, but fires again in the new epoch
    epoch_start = result.tags[4].start_ts + sizes.discard * sizes.decimation
    refired = [ts for ts, band in result.events if band == 2]
    assert refired == [sizes.frame_len, epoch_start]
    # band 0 moves to a new tone with a duration of two samples
    assert (epoch_start + sizes.decimation, 0) in result.events
    assert result.events == reference_events(result, timeline)


def single_epoch_band(result, input_index, entry):
    sizes = result.sizes
    alone = make_epoch(sizes, 0, entry.epoch, entry.bands, entry.win_re, entry.win_im)
    frames = result.inputs[input_index].frames
    stream = np.concatenate([frames[0]] + [f[sizes.overlap:] for f in frames[1:]])
    return run(stream, stream, 0, [alone], sizes).inputs[input_index].band


# external trigger and arbiter

def run_external(levels, slots, period, enable=True, band=1):
    """Events leaving the external trigger, by cycle, for a level and a slot timestamp per cycle."""
    unit = ExternalTrigger(period)
    events = {}
    for cycle, (level, slot) in enumerate(zip(levels, slots)):
        leaving = unit.step(level, enable, band, slot)
        if leaving is not None:
            events[cycle] = leaving
    return events


def test_external_edge_takes_the_next_sample_time_of_its_band():
    # wide: the band has a sample every second cycle
    slots = [None, 10, None, 18, None, 26, None, 34, None, None, None]
    levels = [0, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0]
    assert run_external(levels, slots, 2) == {6: (18, 1)}
    # an edge on a cycle with a sample takes that sample
    levels = [0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1]
    assert run_external(levels, slots, 2) == {4: (10, 1)}


def test_external_edge_without_a_sample_time_is_dropped():
    slots = [None] * 6 + [50] + [None] * 6
    assert run_external([0, 1] + [1] * 11, slots, 2) == {}
    assert run_external([0, 0, 0, 0, 0, 1] + [1] * 7, slots, 2) == {9: (50, 1)}
    # narrow: eight cycles between two samples of a band
    slots = [None] * 9 + [70] + [None] * 6
    assert run_external([0, 0, 1] + [1] * 13, slots, 8) == {12: (70, 1)}
    assert run_external([0, 1] + [1] * 14, slots, 8) == {}


def test_external_level_through_reset_and_disabled_edges():
    unit = ExternalTrigger(2)
    unit.reset()
    # high from the reset on: no edge until a low has been seen
    assert [unit.step(1, True, 0, 5) for _ in range(4)] == [None] * 4
    slots = [None, 10, None, 18, None, 26, None, 34]
    assert run_external([0, 1, 1, 1, 1, 1, 1, 1], slots, 2, enable=False) == {}


def test_second_edge_while_waiting_is_merged():
    slots = [None] * 8 + [40] + [None] * 8
    levels = [0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    assert run_external(levels, slots, 8) == {11: (40, 1)}


def test_arbiter_reports_external_before_band_events_and_counts_all():
    assert arbitrate([(0, 100, 1), (1, 100, 2)], (96, 3)) == ((96, 3, 1), 3)
    assert arbitrate([(1, 100, 3), (0, 104, 1)], None) == ((104, 1, 0), 2)
    assert arbitrate([], (96, 3)) == ((96, 3, 1), 1)
    assert arbitrate([], None) == (None, 0)


def test_external_band_names_a_band_or_the_first_band_of_a_group():
    assert [external_band(b, False) for b in (0, 3, 5)] == [0, 3, 1]
    assert [external_band(b, True) for b in (0, 3, 9, 15)] == [0, 0, 8, 12]
