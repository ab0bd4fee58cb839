import time
from dataclasses import dataclass

from .client import DeviceError, DeviceTimeout, DomainInResetError, SessionLost, BusyError
from .registers import TRIG_SOURCE

# shell registers
STATUS = 0x00_0008
LOSS_COUNT = 0x00_0020
ADC_SPI = 0x00_0030
PATTERN_ON = 0x00_0034
PATTERN_OFF = 0x00_0038
DELAY_TAP = 0x00_0040
EYE_COUNT = 0x00_0080

LANES = 14
LANES_PER_CHANNEL = 7
LAST_TAP = 127
STATE_RUN = 11
TAP_MOVING = 1 << 31
SPI_BUSY = 1 << 31

# one full ramp period at 250 MS/s, so that the slowest lane bits change during the dwell
RAMP_PERIOD = 16384 / 250e6


class DeskewFailed(DeviceError):
    pass


class ControlReset(DeskewFailed):
    pass


@dataclass
class LaneResult:
    lane: int
    counts: dict
    first: int = None
    last: int = None
    tap: int = None
    state: str = "ok"

    @property
    def width(self):
        return 0 if self.first is None else self.last - self.first + 1

    @property
    def name(self):
        return "{}{}".format("AB"[self.lane // LANES_PER_CHANNEL], self.lane % LANES_PER_CHANNEL)


def widest_run(counts):
    """First and last tap of the widest run of consecutive clean taps, the lower one on a tie."""
    best = None
    start = None
    taps = sorted(counts)
    for index, tap in enumerate(taps):
        clean = counts[tap] == 0
        if clean and (start is None or taps[index - 1] != tap - 1):
            start = tap
        if not clean:
            start = None
            continue
        if best is None or tap - start > best[1] - best[0]:
            best = (start, tap)
    return best


def centre(first, last):
    return (first + last) // 2


class Deskew:
    def __init__(self, session, first=0, last=LAST_TAP, dwell=0.001, log=None):
        if not 0 <= first <= last <= LAST_TAP:
            raise ValueError("tap range {}..{} is outside 0..{}".format(first, last, LAST_TAP))
        self.session = session
        self.taps = range(first, last + 1)
        self.dwell = dwell
        self.log = log or (lambda text: None)
        self.epoch = None
        self.pattern_off = None
        self.trigger_source = None

    # accesses

    def _check_epoch(self):
        if self.session.epoch != self.epoch:
            raise ControlReset("control reset during the sweep")

    def read(self, address):
        value = self.session.read(address)
        self._check_epoch()
        return value

    def write(self, address, data):
        # every write of the procedure can run twice, so one lost to another host's open is repeated
        while True:
            try:
                self.session.write(address, data)
                break
            except SessionLost:
                self._check_epoch()
        self._check_epoch()

    def send_frame(self, frame):
        deadline = time.monotonic() + self.session.timeout
        while True:
            try:
                self.write(ADC_SPI, frame)
                break
            except BusyError:
                if time.monotonic() > deadline:
                    raise DeskewFailed("ADC serial port stayed busy")
                time.sleep(0.001)
        while self.read(ADC_SPI) & SPI_BUSY:
            if time.monotonic() > deadline:
                raise DeskewFailed("ADC serial port stayed busy")

    def set_taps(self, taps):
        for lane, tap in taps.items():
            self.write(DELAY_TAP + 4 * lane, tap)
        deadline = time.monotonic() + self.session.timeout
        for lane in taps:
            while self.read(DELAY_TAP + 4 * lane) & TAP_MOVING:
                if time.monotonic() > deadline:
                    raise DeskewFailed("tap of lane {} still moving".format(lane))

    def running(self):
        status = self.read(STATUS)
        return status >> 24 & 0xF, self.read(LOSS_COUNT) & 0xFFFF

    # procedure

    def run(self):
        self.session._ensure_open()
        self.epoch = self.session.epoch

        state, losses = self.running()
        if state != STATE_RUN:
            raise DeskewFailed("signal path not running, sequencer state {}".format(state))
        pattern_on = self.read(PATTERN_ON) & 0xFF_FFFF
        self.pattern_off = self.read(PATTERN_OFF) & 0xFF_FFFF
        if pattern_on == self.pattern_off:
            raise DeskewFailed("PATTERN_ON and PATTERN_OFF hold the same frame 0x{:06X}".format(pattern_on))
        original = {lane: self.read(DELAY_TAP + 4 * lane) & 0x7F for lane in range(LANES)}
        self.trigger_source = self.read(TRIG_SOURCE)

        results = {lane: LaneResult(lane, {}) for lane in range(LANES)}
        try:
            problem = self.sweep_on_ramp(results, original, pattern_on, losses)
            problem = self.restore_source(problem)
        except ControlReset:
            self.restore_data()
            raise ControlReset("control reset during the sweep: every tap is back at 0 and the shell registers "
                               "at their reset values, so the shell must be set up again before a new deskew. "
                               "TRIG_SOURCE was left at its reset value instead of the saved 0x{:02X}".format(
                                   self.trigger_source)) from None
        except DeviceTimeout as error:
            # a silent device gets no further requests, so the host must finish by hand
            raise DeviceTimeout("{}: the ADC may still send its ramp and TRIG_SOURCE may hold 0 instead of the "
                                "saved 0x{:02X}".format(error, self.trigger_source)) from None
        if problem:
            raise DeskewFailed(problem)
        return [results[lane] for lane in range(LANES)]

    def sweep_on_ramp(self, results, original, pattern_on, losses):
        # band and external triggers off, so the ramp and lanes outside their eyes make no events
        self.write(TRIG_SOURCE, 0)
        try:
            self.send_frame(pattern_on)
            self.sweep(results, original)
            self.send_frame(self.pattern_off)
            running = self.running()
        except (ControlReset, DeviceTimeout):
            raise
        except DomainInResetError as error:
            self.abandon(original)
            return "capture in reset during the sweep ({}), taps restored".format(error)
        except DeviceError as error:
            self.abandon(original)
            return "{}, taps restored".format(error)

        # a clock loss or restart switches the ramp off under the sweep
        if running != (STATE_RUN, losses):
            self.abandon(original)
            return "signal path restarted during the sweep, taps restored"
        return None

    def restore_source(self, problem):
        """Writes the saved TRIG_SOURCE back, once and after the data frame, and returns the message to stop with."""
        # a control reset noticed in abandon() has already set TRIG_SOURCE to its reset value
        self._check_epoch()
        setting = "TRIG_SOURCE set back to 0x{:02X}".format(self.trigger_source)
        try:
            self.write(TRIG_SOURCE, self.trigger_source)
        except (ControlReset, DeviceTimeout):
            raise
        except DeviceError as error:
            failure = "{} failed ({})".format(setting, error)
            return failure if problem is None else "{}, {}".format(problem, failure)
        return None if problem is None else "{} and {}".format(problem, setting)

    def sweep(self, results, original):
        # The eye monitor predicts a lane's carry from the lower lanes of the previous sample, so a bad
        # lower lane also charges errors to the lanes above it. Lanes are therefore swept in order,
        # each with the lanes below it already centred, and lane k of both channels together.
        blocked = set()
        for position in range(LANES_PER_CHANNEL):
            lanes = [channel * LANES_PER_CHANNEL + position for channel in range(2)
                     if channel not in blocked]
            for lane in range(position, LANES, LANES_PER_CHANNEL):
                if lane // LANES_PER_CHANNEL in blocked:
                    results[lane].state = "not measured"
            if not lanes:
                break

            for tap in self.taps:
                self.set_taps({lane: tap for lane in lanes})
                for lane in lanes:
                    self.write(EYE_COUNT + 4 * lane, 0)
                if self.dwell:
                    time.sleep(self.dwell)
                for lane in lanes:
                    results[lane].counts[tap] = self.read(EYE_COUNT + 4 * lane) & 0xFFFF

            final = {}
            for lane in lanes:
                result = results[lane]
                run = widest_run(result.counts)
                if run is None:
                    result.state = "no clean tap"
                    blocked.add(lane // LANES_PER_CHANNEL)
                    final[lane] = original[lane]
                else:
                    result.first, result.last = run
                    result.tap = centre(*run)
                    final[lane] = result.tap
                self.log("lane {} {}".format(result.name, result.state if result.tap is None else
                                              "tap {} of {}..{}".format(result.tap, result.first, result.last)))
            self.set_taps(final)

        # lanes above a failed one keep the taps they had
        self.set_taps({lane: original[lane] for lane in range(LANES) if results[lane].state == "not measured"})

    def restore_data(self):
        """After a control reset the ADC may still send its ramp, so the saved data frame is sent again."""
        self.epoch = self.session.epoch
        try:
            self.send_frame(self.pattern_off)
        except DeviceError:
            pass

    def abandon(self, original):
        try:
            self.send_frame(self.pattern_off)
            self.set_taps(original)
        except DeviceTimeout:
            raise
        except DeviceError:
            pass


def deskew(session, first=0, last=LAST_TAP, dwell=0.001, log=None):
    return Deskew(session, first, last, dwell, log).run()
