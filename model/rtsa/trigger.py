IDLE, PENDING, FIRED = 0, 1, 2


class BandContext:
    __slots__ = ("state", "count", "epoch")

    def __init__(self):
        self.state = IDLE
        self.count = 0
        self.epoch = None

    def clear(self):
        self.state = IDLE
        self.count = 0


def step(context, band, mag, usable, epoch):
    if epoch != context.epoch:
        context.clear()
        context.epoch = epoch
    if not usable or not band.enable:
        context.clear()
        return False

    needed = max(band.duration, 1)
    if context.state == IDLE:
        if mag >= band.thr_on:
            context.count = 1
            if context.count >= needed:
                context.state = FIRED
                return True
            context.state = PENDING
    elif context.state == PENDING:
        if mag >= band.thr_off:
            context.count += 1
            if context.count >= needed:
                context.state = FIRED
                return True
        else:
            context.clear()
    elif mag < band.thr_off:
        context.clear()
    return False


def run_engine(samples, contexts=None):
    """Trigger engine of one input over samples in trigger-engine order.

    samples: iterable of (cycle, band, mag, ts, usable, epoch, table), where table is the
    band table of the sample's frame. Returns the events as (cycle, ts, band).
    """
    contexts = {} if contexts is None else contexts
    events = []
    for cycle, band, mag, ts, usable, epoch, table in samples:
        context = contexts.setdefault(band, BandContext())
        if step(context, table[band], mag, usable, epoch):
            events.append((cycle, ts, band))
    return events


def merge_events(events_a, events_b):
    # same trigger cycle: input A holds the lower band
    tagged = [(cycle, 0, ts, band) for cycle, ts, band in events_a]
    tagged += [(cycle, 1, ts, band) for cycle, ts, band in events_b]
    tagged.sort()
    return [(ts, band) for _, _, ts, band in tagged]


BAND_ONLY, EXTERNAL_ONLY, EITHER = 1, 2, 3


def external_band(band, narrow):
    """Band whose sample time an external trigger takes: the band itself (wide) or the first band of its group."""
    return band & 0xC if narrow else band & 0x3


class ExternalTrigger:
    """Rising edges of the synchronized trigger input, each taken at the next sample time of its band.

    An edge waits at most one band-sample period (the input's band count in clk_trig cycles),
    and an edge that finds no usable sample time of its band in that time is dropped. A second
    edge while one waits is merged into it. The event leaves three cycles after the sample, as
    an engine event of that sample would.
    """

    DEPTH = 3

    def __init__(self, period):
        self.period = period
        self.reset()

    def reset(self):
        self.level = 1
        self.waiting = False
        self.left = 0
        self.stages = [None] * self.DEPTH

    def step(self, level, enable, band, slot_ts):
        """One cycle. slot_ts is the timestamp of the band's usable sample in this cycle, or None.
        Returns the event (ts, band) that leaves in this cycle, or None."""
        rise = level and not self.level and enable
        take = slot_ts is not None and (self.waiting or rise)
        if take:
            self.waiting = False
        elif rise and not self.waiting:
            self.waiting = self.period > 1
            self.left = self.period - 2
        elif self.waiting:
            if self.left == 0:
                self.waiting = False
            else:
                self.left -= 1
        self.level = level
        leaving = self.stages[-1]
        self.stages = [(slot_ts, band) if take else None] + self.stages[:-1]
        return leaving


def arbitrate(band_events, external):
    """Events of one clk_trig cycle at the arbiter: band events as (side, ts, band), already
    filtered by the source selection, and the external event as (ts, band) or None. Returns the
    reported event (ts, band, source) or None, and the number counted."""
    count = len(band_events) + (external is not None)
    if external is not None:
        return (external[0], external[1], 1), count
    if not band_events:
        return None, 0
    ts, band = min(((ts, band) for _, ts, band in band_events), key=lambda event: event[1])
    return (ts, band, 0), count
