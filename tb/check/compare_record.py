#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtsa.record import NARROW_DEPTH, WIDE_DEPTH, compare_words, record_bands, sample_word  # noqa: E402
from rtsa.sizes import Sizes  # noqa: E402

NO_RECORD = 0xFFFF_FFFF
TRUNCATED, ERROR = 1, 2

# reset edges of the dump: the trigger reset (a clock loss among them) clears the fill counts, and
# every reset of the record group or the memory closes an open record as truncated with its error flag
FILL_CLEAR = {"trigger"}
CUTS = {"trigger", "group", "memory"}
# After a memory reset the record fifo stays held until mem_ready, 36.8 us after the release
# ("Record path", Records before mem_ready), so a record that starts within the reset of up to
# 1 us, that wait and the close handshakes can end early.
MEMORY_GUARD = int(50e-6 * 250e6)


class Tally:
    def __init__(self, quiet=False):
        self.passed = 0
        self.failed = 0
        self.quiet = quiet

    def check(self, ok, message):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20 and not self.quiet:
                print("FAIL", message)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def read_dump(path):
    """Segments of band-sample steps split at the restarts, with their events and releases, the
    REC_LENGTH writes and the words read back."""
    segments = [{"steps": [], "events": [], "releases": [], "end": None}]
    readouts, lengths = {}, []
    current = None
    # a reset edge or a REC_LENGTH write can fall between the bands of one sample time, so both
    # take effect at a whole sample time
    pending_length = None

    def end_segment(kinds):
        segments[-1]["end"] = kinds
        segments.append({"steps": [], "events": [], "releases": [], "end": None})

    def flush():
        nonlocal current
        if current is not None:
            # the timestamp restarts after a datapath reset, which starts a new segment
            previous = segments[-1].get("last_ts")
            if previous is not None and current["ts"] < previous:
                segments.append({"steps": [], "events": [], "releases": [], "end": None})
            segments[-1]["steps"].append(current)
            segments[-1]["last_ts"] = current["ts"]
            if "ends" in current:
                end_segment(current.pop("ends"))
            current = None

    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("S", "P"):
                band, i, q, ts, usable, epoch = (int(fields[2]), int(fields[3], 16), int(fields[4], 16),
                                                 signed(int(fields[6], 16), 64), int(fields[7]), int(fields[8]))
                if current is not None and current["ts"] != ts:
                    flush()
                if current is None:
                    if pending_length is not None:
                        segments[-1]["steps"].append({"length": pending_length})
                        pending_length = None
                    current = {"ts": ts, "usable": usable, "epoch": epoch, "words": {}}
                current["words"][band] = sample_word(i, q)
            elif kind == "Q":
                segments[-1]["events"].append((signed(int(fields[1], 16), 64), int(fields[2]), int(fields[3], 16)))
            elif kind == "F":
                segments[-1]["releases"].append((signed(int(fields[1], 16), 64), int(fields[2], 16)))
            elif kind == "Z":
                if current is None:
                    end_segment([fields[1]])
                else:
                    current.setdefault("ends", []).append(fields[1])
            elif kind == "N":
                pending_length = int(fields[1])
                lengths.append(int(fields[1]))
            elif kind == "B":
                readouts[int(fields[1], 16)] = [int(w, 16) for w in fields[3:]]
    flush()
    return header, segments, readouts, lengths


class Buffer:
    """One band's pretrigger buffer with the fill count rules of the record path."""

    def __init__(self, depth):
        self.depth = depth
        self.words = []
        self.fill = 0
        self.stopped = True
        self.epoch = None

    def write(self, word, usable, epoch):
        if not usable:
            self.fill = 0
            return
        if self.stopped or epoch != self.epoch:
            self.fill = 1
        else:
            self.fill = min(self.fill + 1, self.depth)
        self.stopped = False
        self.epoch = epoch
        self.words.append(word)
        del self.words[:-self.depth]

    def count(self):
        return 0 if self.stopped else self.fill


class Model:
    def __init__(self, narrow, band_count, depth, length, capacity, period, guard):
        self.narrow = narrow
        self.buffers = [Buffer(depth) for _ in range(band_count)]
        self.length = length
        self.capacity = capacity
        self.period = period
        self.guard = guard
        self.frozen = set()
        self.open = None
        self.records = {}
        self.refusals = []
        self.quiet_until = None
        self.cut_until = None
        self.last_number = None
        self.last_ts = None

    def close(self, flags):
        record = self.open
        record["flags"] |= flags
        self.open = None

    def step(self, step, events, releases, tally):
        ts = step["ts"]
        self.last_ts = ts
        for mask in releases:
            self.frozen -= {b for b in range(len(self.buffers)) if mask >> b & 1}
            self.quiet_until = ts + self.guard
        if self.open is not None:
            record = self.open
            record["post"] += [step["words"][b] for b in record["bands"]]
            if len(record["post"]) >= record["length"] * len(record["bands"]):
                self.close(0)
                self.quiet_until = ts + self.guard
        held = set(self.open["bands"]) if self.open is not None else set()
        for band, buffer in enumerate(self.buffers):
            if band in held or band in self.frozen:
                buffer.stopped = True
            else:
                buffer.write(step["words"][band], step["usable"], step["epoch"])
        for band, number in events:
            bands = record_bands(band, self.narrow)
            frozen = any(b in self.frozen for b in bands)
            blocked = self.open is not None or frozen
            unsure = self.quiet_until is not None and ts <= self.quiet_until
            if number == NO_RECORD:
                tally.check(blocked or unsure, f"event of band {band} at ts {ts:x} started no record, "
                            "although no record was open and its bands were not frozen")
                continue
            # a record that may have ended early no longer blocks a start, which then closes it
            firm = self.open is not None and not self.open["early"]
            tally.check(not (firm or frozen), f"record {number} started at ts {ts:x} while the model holds a "
                        f"record open or its bands {bands} frozen")
            if self.last_number is not None:
                tally.check(number == (self.last_number + 1) & NO_RECORD,
                            f"record {number} follows record {self.last_number}")
            self.last_number = number
            if self.open is not None:
                self.close(TRUNCATED)
            pretrigger = min(self.buffers[b].count() for b in bands)
            history = []
            for k in range(pretrigger):
                history += [self.buffers[b].words[len(self.buffers[b].words) - pretrigger + k] for b in bands]
            # until the DMA has closed what a reset cut, the record fifo shows no room, so a record
            # that starts meanwhile can end early at any sample time
            early = self.cut_until is not None and ts <= self.cut_until
            self.open = {"number": number, "bands": bands, "ts": ts, "epoch": step["epoch"],
                         "pretrigger": pretrigger, "history": history, "post": [], "flags": 0,
                         "length": self.length, "early": early}
            self.records[number] = self.open
            self.frozen |= set(bands)
            for b in bands:
                self.buffers[b].stopped = True

    def restart(self, kind):
        if self.open is not None and kind in CUTS:
            self.close(TRUNCATED | ERROR)
            if self.last_ts is not None:
                self.quiet_until = self.last_ts + self.guard
        if kind in CUTS and self.last_ts is not None:
            until = self.last_ts + (MEMORY_GUARD if kind == "memory" else self.guard)
            self.cut_until = until if self.cut_until is None else max(self.cut_until, until)
        if kind in FILL_CLEAR:
            for buffer in self.buffers:
                buffer.fill = 0


def release_groups(mask, narrow, band_count):
    """The record groups that a release mask names, each as the mask of its bands."""
    groups = []
    for band in range(band_count):
        group = sum(1 << b for b in record_bands(band, narrow))
        if mask & group and group not in groups:
            groups.append(group)
    return groups


def run_model(segments, narrow, band_count, depth, length, capacity, period, guard, offsets, tally):
    model = Model(narrow, band_count, depth, length, capacity, period, guard)
    release_index = 0
    for segment in segments:
        by_ts = {}
        for ts, band, number in segment["events"]:
            by_ts.setdefault(ts, []).append((band, number))
        pending = []
        for ts, mask in segment["releases"]:
            for group in release_groups(mask, narrow, band_count):
                pending.append((ts + offsets.get((release_index, group), 0) * period, mask & group))
            release_index += 1
        for step in segment["steps"]:
            if "length" in step:
                model.length = max(step["length"] & 0xFF_FFFF, 1)
                continue
            if len(step["words"]) != band_count:
                continue
            due = [mask for ts, mask in pending if ts <= step["ts"]]
            pending = [(ts, mask) for ts, mask in pending if ts > step["ts"]]
            model.step(step, by_ts.get(step["ts"], []), due, tally)
        for kind in segment["end"] or []:
            model.restart(kind)
    return model


def compare(model, readouts, capacity, tally, report=True):
    mismatches = 0
    for number, words in sorted(readouts.items()):
        record = model.records.get(number)
        if record is None:
            tally.check(False, f"record {number} was read back but never started in the dump")
            mismatches += 1
            continue
        bands = record["bands"]
        mask = sum(1 << b for b in bands)
        post = record["post"]
        flags = record["flags"]
        if flags == 0 and len(post) > capacity:
            flags = TRUNCATED
        header = words[:8]
        length = header[6] if len(header) == 8 else -1
        if flags:
            ok_length = 0 <= length <= min(len(post), capacity) and (flags & ERROR or length == capacity
                                                                       or record["early"])
        else:
            ok_length = length == len(post)
        expected = [1 << 24 | flags, number, record["ts"] >> 32 & NO_RECORD, record["ts"] & NO_RECORD, mask << 16,
                    record["pretrigger"], length if ok_length else len(post), (record["epoch"] & 0xFF) << 16]
        expected += record["history"] + post[:max(length, 0) if ok_length else len(post)]
        difference = compare_words(expected, words)
        mismatches += len(difference)
        if report:
            tally.check(ok_length, f"record {number}: length {length}, {len(post)} post-trigger words in the model, "
                        f"flags {flags}, region of {capacity} words")
            tally.check(not difference, f"record {number}: {len(difference)} words differ from the model, first "
                        f"(index, model, read) {[(k, hex(e) if e is not None else e, hex(a) if a is not None else a) for k, e, a in difference[:3]]}")
            print(f"record {number}: bands {list(bands)}, pretrigger {record['pretrigger']}, length {length}, "
                  f"flags {header[0] & 3 if header else None}, {len(words)} words compared")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Compare records read back at the top level with the record model.")
    parser.add_argument("run", help="directory with dump.txt")
    parser.add_argument("--region-log2", type=int, default=22)
    parser.add_argument("--corrupt", action="store_true", help="change one expected history word, to show a failure")
    args = parser.parse_args()

    tally = Tally()
    header, segments, readouts, lengths = read_dump(Path(args.run) / "dump.txt")
    variant, frame_len = header[1], int(header[2])
    sizes = Sizes.of(variant, frame_len)
    narrow = variant == "narrow"
    depth = NARROW_DEPTH if narrow else WIDE_DEPTH
    length = 4096
    capacity = (1 << args.region_log2) - 8
    period = sizes.decimation
    # the close and release handshakes take a few microseconds, so events that close are not judged
    guard = int(10e-6 * 250e6)

    tally.check(len(readouts) > 0, "no record was read back")
    silent = Tally(quiet=True)
    offsets = {}
    releases = [mask for segment in segments for _, mask in segment["releases"]]
    # The writer restarts a few cycles after the frozen flag falls, so each record group of a
    # release takes the delay, in sample times, that fits the records. The groups take their
    # next write at different sample times, so one delay for the whole release can fit only some.
    for index, mask in enumerate(releases):
        for group in release_groups(mask, narrow, sizes.bands):
            best = None
            for offset in sorted(range(-4, 5), key=abs):
                trial = {**offsets, (index, group): offset}
                model = run_model(segments, narrow, sizes.bands, depth, length, capacity, period, guard, trial, silent)
                score = compare(model, readouts, capacity, silent, report=False)
                if best is None or score < best[0]:
                    best = (score, offset)
            offsets[(index, group)] = best[1]
    model = run_model(segments, narrow, sizes.bands, depth, length, capacity, period, guard, offsets, tally)
    if args.corrupt:
        record = next(r for n, r in sorted(model.records.items()) if n in readouts and r["history"])
        record["history"][len(record["history"]) // 2] ^= 1
    compare(model, readouts, capacity, tally)
    print(f"{len(readouts)} records compared, release delays {[offsets[k] for k in sorted(offsets)]} sample times")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 0 if tally.failed == 0 else 3


if __name__ == "__main__":
    sys.exit(main())
