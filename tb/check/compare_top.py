#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtsa.config import Band, make_epoch  # noqa: E402
from rtsa.model import expected  # noqa: E402
from rtsa.sizes import Sizes  # noqa: E402
from rtsa.trigger import ExternalTrigger, arbitrate, run_engine  # noqa: E402

WINDOW_BASE = 0x02_0000
WINDOW_STRIDE = 0x1_0000
MASK64 = (1 << 64) - 1


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL", message)


class Segment:
    """Words between two capture restarts, with the tags, band samples and events of their frames."""

    def __init__(self, first_ts, overlap):
        self.words = []
        self.tags = []
        self.samples = {}
        self.events = []
        self.low = first_ts - overlap
        self.high = first_ts


def read_dump(path, frame_len):
    """Records by kind, and the records that belong to frames split into segments in dump order."""
    dump = defaultdict(list)
    runs = []
    overlap = frame_len // 4
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            dump[kind].append(fields[1:])
            if kind == "W":
                word = (signed(int(fields[1], 16), 64), *[signed(int(v, 16), 14) for v in fields[2:6]],
                        int(fields[6]))
                if not runs or word[5] or word[0] != runs[-1].words[-1][0] + 2:
                    runs.append(Segment(word[0], overlap))
                runs[-1].words.append(word)
                runs[-1].high = word[0]
            elif kind == "T" and runs:
                runs[-1].tags.append((signed(int(fields[1], 16), 64), int(fields[2]), int(fields[3]),
                                      int(fields[4])))
            elif kind in ("S", "E") and runs:
                ts = signed(int(fields[6 if kind == "S" else 2], 16), 64)
                owner = next((r for r in reversed(runs) if r.low <= ts <= r.high + frame_len), None)
                if owner is None:
                    continue
                if kind == "S":
                    _, band, i, q, mag, _, usable, epoch = fields[1:9]
                    owner.samples[(int(band), ts)] = (signed(int(i, 16), 16), signed(int(q, 16), 16), int(mag, 16),
                                                      int(usable), int(epoch))
                else:
                    owner.events.append((ts, int(fields[3])))
    return dump, runs


def check_arbiter(dump, sizes, tally):
    """Events at the arbiter against the source selection and the external trigger of the model,
    cycle by cycle from the trigger-domain settings, the synchronized trigger input, the samples
    taken by the engines and the engine events."""
    if not dump["M"]:
        tally.check(False, "no trigger-domain settings in the dump")
        return 0
    changes = {}
    for cycle, rst, band_enable, ext_enable, ext_band in dump["M"]:
        changes.setdefault(int(cycle), {})["settings"] = (int(rst), int(band_enable), int(ext_enable), int(ext_band))
    for cycle, level in dump["I"]:
        changes.setdefault(int(cycle), {})["level"] = int(level)
    slots = defaultdict(dict)
    for fields in dump["S"]:
        if int(fields[6]):
            slots[int(fields[8])][int(fields[0]), int(fields[1])] = int(fields[5], 16)
    band_events = defaultdict(list)
    for side, ts, band, cycle in dump["E"]:
        band_events[int(cycle)].append((int(side), int(ts, 16), int(band)))
    seen = [(int(cycle), int(ts, 16), int(band), int(source)) for ts, band, _, source, cycle in dump["A"]]

    external = ExternalTrigger(sizes.bands_per_input)
    settings, level = (0, 0, 0, 0), 0
    model, counted = [], 0
    first, last = min(changes), max([c for c, *_ in seen] + list(changes))
    for cycle in range(first, last + 1):
        change = changes.get(cycle, {})
        settings = change.get("settings", settings)
        level = change.get("level", level)
        rst, band_enable, ext_enable, ext_band = settings
        if not rst:
            # the reset clears an event due in its first cycle
            external.reset()
            if model and model[-1][0] == cycle:
                model.pop()
            continue
        side = ext_band // sizes.bands_per_input
        slot_ts = slots[cycle].get((side, ext_band)) if cycle in slots else None
        leaving = external.step(level, ext_enable, ext_band, slot_ts)
        taken = band_events.get(cycle, []) if band_enable else []
        reported, count = arbitrate(taken, leaving)
        counted += count
        if reported is not None:
            model.append((cycle + 1, *reported))
    sources = sum(1 for event in model if event[3] == 1)
    difference = next(((x, y) for x, y in zip(seen + [None], model + [None]) if x != y), None)
    tally.check(seen == model, f"arbiter events: {len(seen)} seen, {len(model)} in the model, first difference "
                f"(cycle, ts, band, source) seen and model {difference}")
    print(f"{len(model)} arbiter events compared, {sources} of them external, {counted} counted")
    return len(model)


def windows_of(entry, sizes):
    re = np.zeros((sizes.bands, sizes.bins), dtype=np.int64)
    im = np.zeros((sizes.bands, sizes.bins), dtype=np.int64)
    for address, data in entry["writes"]:
        if address < WINDOW_BASE:
            continue
        side, offset = divmod(address - WINDOW_BASE, WINDOW_STRIDE)
        index, part = divmod(offset, 8)
        local, m = divmod(index, sizes.bins)
        band = side * sizes.bands_per_input + local
        (im if part else re)[band, m] = signed(data, 18)
    return re, im


def bands_of(entry):
    return [Band(enable=bool(b["enable"]), start_bin=b["start_bin"], thr_on=b["thr_on"], thr_off=b["thr_off"],
                 duration=b["duration"]) for b in entry["bands"]]


def main():
    parser = argparse.ArgumentParser(description="Compare a top-level dump with the reference model.")
    parser.add_argument("run", help="directory with dump.txt and config.json")
    parser.add_argument("--corrupt", action="store_true", help="change one band sample first, to show a failure")
    args = parser.parse_args()

    run = Path(args.run)
    tally = Tally()
    header = open(run / "dump.txt").readline().split()
    variant, frame_len = header[1], int(header[2])
    dump, runs = read_dump(run / "dump.txt", frame_len)
    config = json.loads((run / "config.json").read_text())
    sizes = Sizes.of(variant, frame_len)
    hop = sizes.hop

    # configurations as applied: epoch number to configuration index
    applied = {int(epoch): int(index) for index, epoch, _, _ in dump["C"]}
    tables = {0: ([Band()] * sizes.bands, None)}
    for epoch, index in applied.items():
        # a configuration past the case's own is the previous one with the window writes the dump lists
        base = config["epochs"][min(index, len(config["epochs"]) - 1)]
        entry = dict(base, writes=list(base["writes"]) + [[int(a, 16), int(d, 16)] for i, a, d in dump["X"]
                                                          if int(i) == index])
        tables[epoch] = (bands_of(entry), windows_of(entry, sizes))

    if args.corrupt:
        live = [(r, key) for r in runs for key, value in sorted(r.samples.items()) if value[3] == 1 and value[4] != 0]
        owner, key = live[len(live) // 2]
        owner.samples[key] = (owner.samples[key][0] ^ 1,) + owner.samples[key][1:]

    tally.check(len(runs) > 0, "no captured words in the dump")
    compared_samples = 0
    compared_events = 0

    for segment in runs:
        tags, samples, events = segment.tags, segment.samples, sorted(segment.events)

        # the kept samples of an unusable frame never raise an event
        for tag in tags:
            if tag[1] == 0:
                low, high = tag[0] + sizes.overlap, tag[0] + frame_len
                stale = [e for e in events if low <= e[0] < high]
                tally.check(not stale, f"events {stale[:3]} from the unusable frame at {tag[0]:x}")

        run_words = segment.words
        first_ts, last_ts = run_words[0][0], run_words[-1][0]
        starts = [t for t in tags if t[1] == 0]
        if not starts:
            continue
        framing = starts[0][0]
        frames = (last_ts + 2 - framing - frame_len) // hop + 1
        frame_tags = [t for t in tags if t[0] >= framing and (t[0] - framing) % hop == 0
                      and (t[0] - framing) // hop < frames]
        if frames < 2 or not frame_tags:
            continue

        # timeline from the tags the framer wrote, every epoch switching where its first frame starts
        timeline = []
        for tag in frame_tags:
            frame = (tag[0] - framing) // hop
            if tag[2] not in tables:
                tally.check(False, f"frame at {tag[0]:x} carries epoch {tag[2]} that was never applied")
                continue
            if not timeline or timeline[-1].epoch != tag[2]:
                bands, windows = tables[tag[2]]
                re, im = windows if windows is not None else (np.zeros((sizes.bands, sizes.bins)),) * 2
                timeline.append(make_epoch(sizes, frame, tag[2], bands, re, im))
        if not timeline or timeline[0].frame != 0:
            continue

        # the replayed head of the first frame is stale, zero words stand in for it
        padded = [(ts, 0, 0, 0, 0) for ts in range(framing, first_ts, 2)] + [w[:5] for w in run_words]
        seq0 = frame_tags[0][3]
        result = expected(padded, framing, timeline, variant, frame_len, frames=frames, seq0=seq0)

        usable = {(t[0] - framing) // hop: t for t in frame_tags if t[1] == 1 and t[2] != 0}
        for side, data in enumerate(result.inputs):
            band = data.band
            for k in range(len(band["ts"])):
                frame = int(band["frame"][k])
                if frame not in usable:
                    continue
                key = (int(band["band"][k]), int(band["ts"][k]))
                model = (int(band["i"][k]), int(band["q"][k]), int(band["mag"][k]))
                seen = samples.get(key)
                if seen is None:
                    continue
                compared_samples += 1
                tally.check(seen[:3] == model and seen[4] == usable[frame][2],
                            f"band {key[0]} ts {key[1]:x}: i q mag {seen[:3]} epoch {seen[4]}, "
                            f"model {model} epoch {usable[frame][2]}")

        # events of frames that reached the engines whole, other frames clear the contexts as a reset does
        observed = {frame for frame in usable
                    if all((b, framing + frame * hop + (sizes.discard + n) * sizes.decimation) in samples
                           for b in range(sizes.bands) for n in (0, sizes.kept - 1))}
        if not observed:
            continue
        low = framing + min(observed) * hop
        high = framing + (max(observed) + 1) * hop
        epoch_of = {(t[0] - framing) // hop: t[2] for t in frame_tags}
        model_events = []
        for side, data in enumerate(result.inputs):
            band = data.band
            rows = []
            for k, frame in enumerate(band["frame"].tolist()):
                if frame not in epoch_of:
                    continue
                rows.append((k, int(band["band"][k]), int(band["mag"][k]), int(band["ts"][k]),
                             int(frame in observed), epoch_of[frame], tables[epoch_of[frame]][0]))
            model_events += [(ts, b) for _, ts, b in run_engine(rows)]
        # an event is compared when its frame reached the engines whole
        def in_observed(ts):
            return (ts - framing - sizes.overlap) // hop in observed
        model_events = sorted(e for e in model_events if low <= e[0] < high and in_observed(e[0]))
        seen_events = sorted(e for e in events if low <= e[0] < high and in_observed(e[0]))
        compared_events += len(model_events)
        difference = next(((x, y) for x, y in zip(seen_events + [None], model_events + [None]) if x != y), None)
        tally.check(seen_events == model_events,
                    f"events from ts {low:x} to {high:x}: {len(seen_events)} seen, {len(model_events)} in the model, "
                    f"first difference (seen, model) {difference}")

    tally.check(compared_samples > 0, "no band sample could be compared")
    print(f"{compared_samples} band samples and {compared_events} model events compared")
    check_arbiter(dump, sizes, tally)
    print(f"{tally.passed} passed, {tally.failed} failed")
    # a failed comparison exits with 3, so that a crash (1) never passes for one
    return 0 if tally.failed == 0 else 3


if __name__ == "__main__":
    sys.exit(main())
