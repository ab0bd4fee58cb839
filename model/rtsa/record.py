from dataclasses import dataclass, field

import numpy as np

SAMPLE, START, END = 0, 1, 2
NO_RECORD = 0xFFFF_FFFF
HEADER_VERSION = 1
WIDE_DEPTH = 4096
NARROW_DEPTH = 1024


def sample_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


@dataclass(frozen=True)
class Step:
    """Band samples of one sample time, one word per global band."""
    ts: int
    usable: int
    epoch: int
    words: tuple


@dataclass
class Record:
    number: int
    first_band: int
    bands: tuple
    trigger_ts: int
    epoch: int
    pretrigger: int
    position: int
    length: int
    history: list = field(default_factory=list)
    post: list = field(default_factory=list)
    end_ts: int = None

    @property
    def mask(self):
        return sum(1 << b for b in self.bands)

    @property
    def complete(self):
        return len(self.post) == self.length * len(self.bands)

    def stream(self):
        entries = [
            (START, self.number),
            (START, (self.epoch & 0xFF) << 24 | (self.first_band & 0xF) << 16 | self.mask),
            (START, (self.position & 0xFFF) << 16 | (self.pretrigger & 0x1FFF)),
            (START, self.trigger_ts >> 32 & 0xFFFF_FFFF),
            (START, self.trigger_ts & 0xFFFF_FFFF),
        ]
        entries += [(SAMPLE, word) for word in self.post]
        if self.complete:
            entries.append((END, len(self.post) << 8))
        return entries

    def header(self):
        return [
            HEADER_VERSION << 24,
            self.number,
            self.trigger_ts >> 32 & 0xFFFF_FFFF,
            self.trigger_ts & 0xFFFF_FFFF,
            self.mask << 16,
            self.pretrigger,
            len(self.post),
            (self.epoch & 0xFF) << 16,
        ]

    def readout(self):
        return self.header() + self.history + self.post


@dataclass
class RecordRun:
    records: list
    outcomes: list
    frozen: list
    fill: list

    def stream(self):
        return [entry for record in self.records for entry in record.stream()]

    def frozen_mask(self, ts):
        """Bands frozen at sample time ts, as the readout side holds them."""
        mask = 0
        for band, start, stop in self.frozen:
            if start <= ts and (stop is None or ts < stop):
                mask |= 1 << band
        return mask


class _Buffer:
    def __init__(self, depth):
        self.depth = depth
        self.words = [0] * depth
        self.position = depth - 1
        self.fill = 0
        self.epoch = None
        self.stopped = False

    def write(self, word, usable, epoch):
        if epoch != self.epoch:
            self.fill = 0
            self.epoch = epoch
        self.position = (self.position + 1) % self.depth
        self.words[self.position] = word
        if not usable:
            self.fill = 0
        elif self.stopped:
            self.fill = 1
        else:
            self.fill = min(self.fill + 1, self.depth)
        self.stopped = False

    def last(self, count):
        return [self.words[(self.position - count + 1 + k) % self.depth] for k in range(count)]


def record_bands(band, narrow):
    if narrow:
        first = band & ~3
        return tuple(range(first, first + 4))
    return (band,)


def run_records(steps, events, narrow, releases=(), rec_length=4096, depth=None, first_number=1):
    """Records made from band samples, trigger events and host releases.

    steps: Step per sample time, in time order, from the first sample after the last
    trigger-domain reset. events: (ts, band) in arrival order, as model.merge_events gives them.
    releases: (ts, band mask) of REC_RELEASE writes, taking effect before the samples of ts.
    """
    depth = depth or (NARROW_DEPTH if narrow else WIDE_DEPTH)
    length = max(int(rec_length) & 0xFF_FFFF, 1)
    band_count = len(steps[0].words) if steps else 0
    buffers = [_Buffer(depth) for _ in range(band_count)]
    by_ts = {}
    for ts, band in events:
        by_ts.setdefault(ts, []).append(band)
    pending_releases = sorted(releases)

    records, outcomes, frozen_spans = [], [], []
    frozen_since = [None] * band_count
    open_record = None
    number = first_number

    for step in steps:
        # host releases
        while pending_releases and pending_releases[0][0] <= step.ts:
            _, mask = pending_releases.pop(0)
            for band in range(band_count):
                if mask >> band & 1 and frozen_since[band] is not None:
                    frozen_spans.append((band, frozen_since[band], step.ts))
                    frozen_since[band] = None

        # post-trigger words of the open record
        if open_record is not None:
            for band in open_record.bands:
                open_record.post.append(step.words[band])

        # writers run while neither held nor frozen
        held = set(open_record.bands) if open_record is not None else set()
        for band in range(band_count):
            if band in held or frozen_since[band] is not None:
                buffers[band].stopped = True
            else:
                buffers[band].write(step.words[band], step.usable, step.epoch)

        # events of this sample time, arrival order
        for band in by_ts.get(step.ts, []):
            bands = record_bands(band, narrow)
            if open_record is not None or any(frozen_since[b] is not None for b in bands):
                outcomes.append((step.ts, band, NO_RECORD))
                continue
            pretrigger = min(buffers[b].fill for b in bands)
            history = []
            rows = [buffers[b].last(pretrigger) for b in bands]
            for k in range(pretrigger):
                history += [row[k] for row in rows]
            open_record = Record(number, bands[0], bands, step.ts, step.epoch, pretrigger,
                                 buffers[bands[0]].position, length, history)
            records.append(open_record)
            outcomes.append((step.ts, band, number))
            number = (number + 1) & 0xFFFF_FFFF
            for b in bands:
                frozen_since[b] = step.ts
                buffers[b].stopped = True

        # a record is in progress up to and including its last post-trigger sample time
        if open_record is not None and open_record.complete:
            open_record.end_ts = step.ts
            open_record = None

    for band in range(band_count):
        if frozen_since[band] is not None:
            frozen_spans.append((band, frozen_since[band], None))
    return RecordRun(records, outcomes, frozen_spans, [buffer.fill for buffer in buffers])


def steps_of(result):
    """Sample times of a model run, with the band words of both inputs."""
    sizes = result.sizes
    columns = []
    for data in (result.inputs[0].band, result.inputs[1].band):
        i = np.asarray(data["i"], dtype=np.int64) & 0xFFFF
        q = np.asarray(data["q"], dtype=np.int64) & 0xFFFF
        columns.append(((i << 16) | q).reshape(-1, sizes.bands_per_input))
    words = np.concatenate(columns, axis=1)
    band = result.inputs[0].band
    per_step = sizes.bands_per_input
    ts = np.asarray(band["ts"])[::per_step]
    frame = np.asarray(band["frame"])[::per_step]
    return [Step(int(t), result.tags[f].usable, result.tags[f].epoch, tuple(int(w) for w in row))
            for t, f, row in zip(ts, frame, words)]


def records_of(result, releases=(), rec_length=4096, depth=None, first_number=1):
    return run_records(steps_of(result), result.events, result.sizes.narrow, releases, rec_length, depth,
                       first_number)


def compare_words(expected, actual):
    """Mismatches between two word sequences, as (index, expected, actual); a length
    difference is reported at the first missing index."""
    mismatches = [(k, e, a) for k, (e, a) in enumerate(zip(expected, actual)) if e != a]
    if len(expected) != len(actual):
        k = min(len(expected), len(actual))
        mismatches.append((k, expected[k] if k < len(expected) else None, actual[k] if k < len(actual) else None))
    return mismatches
