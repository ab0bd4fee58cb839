import collections
import heapq
import itertools
import random
import select
import socket
import threading
import time

import host_protocol as reference
from rtsa_client import deskew, protocol, registers


class LoggingDevice(reference.Device):
    """Reference device with plain registers, an applied epoch and a log of every execution."""

    RESET_VALUES = {registers.TRIG_WIDTH: 16, registers.REC_LENGTH: 4096, registers.TRIG_SOURCE: 1}

    def __init__(self, execute_repeats=False, busy_time=0.02, reset_after=None, **options):
        super().__init__(**options)
        self.execute_repeats = execute_repeats
        self.reset_after = reset_after
        self.busy_time = busy_time
        self.busy_since = None
        self.applied_epoch = 0
        self.plain = dict(self.RESET_VALUES)
        self.bands = {}
        self.executions = collections.Counter()
        self.log = []

    # A repeat of the last request runs again here, which is the fault the
    # exactly-once check must catch.
    def _request(self, pkt):
        if (self.execute_repeats and self._sid(pkt) and pkt["seq"] == self.last
                and self.stored is not None):
            return self._execute(pkt)
        return super()._request(pkt)

    def _execute(self, pkt):
        out = super()._execute(pkt)
        self.executions[(pkt["nonce"], pkt["count"], pkt["seq"])] += 1
        self.log.append((pkt["op"], pkt["address"], pkt.get("data", 0), out[0]["status"]))

        # a control reset between execution and response, so the response is lost
        if self.reset_after == (pkt["address"], pkt.get("data", 0)):
            self.reset_after = None
            return self.control_reset()
        return out

    # the plain registers are all on clk_ctrl
    def control_reset(self):
        self.plain = dict(self.RESET_VALUES)
        return super().control_reset()

    def freeze(self, record, band, words):
        self.bands[record] = band
        return super().freeze(record, band, words)

    def _access(self, op, address, data):
        write = op == "WRITE"
        if address in self.plain:
            if write:
                self.plain[address] = data
            return reference.OK, 0 if write else self.plain[address]
        if address == registers.REC_STATUS:
            if write:
                return reference.BAD_ADDRESS, 0
            return reference.OK, sum(1 << band for band in self.held) | int(self.overflow) << 17
        if address == registers.CORE_STATUS and not write:
            return reference.OK, int(self.busy) | (self.applied_epoch & 0xFF) << 8

        status, value = super()._access(op, address, data)
        if address == registers.REC_RELEASE and write and status == reference.OK:
            for number, band in list(self.bands.items()):
                if data >> band & 1:
                    del self.records[number], self.bands[number]
        if address == registers.APPLY and write and data & 1 and status == reference.OK:
            self.applied_epoch += 1
            self.busy_since = time.monotonic()
        return status, value



class ShellDevice(LoggingDevice):
    """Logging device with the shell's ADC registers and an ADC whose lanes each have a window of good taps."""

    RAMP_ON = 0x000D0F
    RAMP_OFF = 0x000D00

    def __init__(self, windows, reset_on_eye_read=None, **options):
        super().__init__(**options)
        self.windows = windows
        self.reset_on_eye_read = reset_on_eye_read
        self.eye_reads = 0
        self.ramp = False
        self.frames = []
        self.state = deskew.STATE_RUN
        self.losses = 0
        self.capture_reset = False
        self.eye_error = None
        self.reset_at = None
        self.open_during_ramp = []
        self.shell_reset()

    def shell_reset(self):
        self.taps = [0] * deskew.LANES
        self.moving = set()
        self.cleared_moving = set()
        self.pattern = {deskew.PATTERN_ON: 0, deskew.PATTERN_OFF: 0}

    def control_reset(self):
        self.shell_reset()
        self.reset_at = len(self.log)
        return super().control_reset()

    # a control reset while an eye count is read, so the response is lost and the read goes again
    def _execute(self, pkt):
        if pkt.get("op", "READ") == "READ" and deskew.EYE_COUNT <= pkt["address"] < deskew.EYE_COUNT + 4 * deskew.LANES:
            self.eye_reads += 1
            if self.eye_reads == self.reset_on_eye_read:
                return self.control_reset()
        return super()._execute(pkt)

    def good(self, lane):
        window = self.windows.get(lane)
        return window is not None and any(low <= self.taps[lane] <= high for low, high in window)

    def eye_count(self, lane):
        if not self.ramp:
            return 0xFFFF
        if lane in self.cleared_moving:
            return 3
        if not self.good(lane):
            return 900
        # the monitor's carry comes from the lower lanes of the same channel
        lowest = lane - lane % deskew.LANES_PER_CHANNEL
        if not all(self.good(lower) for lower in range(lowest, lane)):
            return 40
        return 0

    # Log positions of the accesses made while the ADC sends its ramp, before or after the
    # access, with TRIG_SOURCE not 0. Each is a chance for the ramp or a lane's noise to trigger.
    def _access(self, op, address, data):
        ramp = self.ramp
        out = self._shell_access(op, address, data)
        if (ramp or self.ramp) and self.plain[registers.TRIG_SOURCE]:
            self.open_during_ramp.append(len(self.log))
        return out

    def _shell_access(self, op, address, data):
        write = op == "WRITE"
        if address == deskew.STATUS and not write:
            return reference.OK, self.state << 24 | 0xC0
        if address == deskew.LOSS_COUNT and not write:
            return reference.OK, self.losses
        if address == deskew.ADC_SPI:
            if write:
                self.frames.append(data & 0xFF_FFFF)
                if data & 0xFF_FFFF == self.RAMP_ON:
                    self.ramp = True
                elif data & 0xFF_FFFF == self.RAMP_OFF:
                    self.ramp = False
            return reference.OK, 0
        if address in self.pattern:
            if write:
                self.pattern[address] = data & 0xFF_FFFF
            return reference.OK, self.pattern[address]

        lane = (address - deskew.DELAY_TAP) // 4
        if address % 4 == 0 and 0 <= lane < deskew.LANES:
            # a changed tap reads as moving once
            value = self.taps[lane] | (deskew.TAP_MOVING if lane in self.moving else 0)
            self.moving.discard(lane)
            if write and data & 0x7F != self.taps[lane]:
                self.taps[lane] = data & 0x7F
                self.moving.add(lane)
            return reference.OK, value
        lane = (address - deskew.EYE_COUNT) // 4
        if address % 4 == 0 and 0 <= lane < deskew.LANES:
            if self.capture_reset:
                return reference.DOMAIN_IN_RESET, 0
            if self.eye_error is not None:
                return self.eye_error, 0
            if write:
                self.cleared_moving.discard(lane)
                if lane in self.moving:
                    self.cleared_moving.add(lane)
                return reference.OK, 0
            return reference.OK, self.eye_count(lane)
        return super()._access(op, address, data)

class DeviceServer:
    """UDP front of a device model, behind a network that drops, duplicates and reorders."""

    def __init__(self, device=None, seed=1, drop=0.1, duplicate=0.1, delay=0.003, event_period=0.01,
                 impostors=False):
        self.device = device or LoggingDevice()
        self.random = random.Random(seed)
        self.drop = drop
        self.duplicate = duplicate
        self.delay = delay
        self.event_period = event_period
        self.impostors = impostors
        self.lock = threading.RLock()
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.bind(("127.0.0.1", 0))
        self.address = self.socket.getsockname()
        self.session_address = None
        self.queue = []
        self.order = itertools.count()
        self.received = collections.Counter()
        self.faults = collections.Counter()
        self.readouts = []
        self.running = True
        self.thread = threading.Thread(target=self._run, daemon=True)
        self.thread.start()

    def close(self):
        self.running = False
        self.thread.join()
        self.socket.close()

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()

    def calm(self):
        with self.lock:
            self.drop = self.duplicate = 0.0

    def call(self, name, **args):
        """Run a device method (a reset, an event, a freeze) between two packets."""
        with self.lock:
            out = getattr(self.device, name)(**args)
            for packet in out:
                self._send(packet, self.session_address)
            return out

    # network

    def _schedule(self, direction, payload, address):
        if self.random.random() < self.drop:
            self.faults["dropped " + direction] += 1
            return
        copies = 1
        if self.random.random() < self.duplicate:
            copies = 2
            self.faults["duplicated " + direction] += 1
        for _ in range(copies):
            when = time.monotonic() + self.random.uniform(0, self.delay)
            heapq.heappush(self.queue, (when, next(self.order), direction, payload, address))

    def _send(self, packet, address):
        if address is None:
            return
        if self.impostors and packet["kind"] in ("RESPONSE", "DATA", "EVENT"):
            for impostor in self._impostors(packet):
                self._schedule("out", protocol.encode(impostor), address)
        self._schedule("out", protocol.encode(packet), address)

    def _impostors(self, packet):
        """Copies of a packet from another session or readout, with other contents."""
        changes = [{"nonce": packet["nonce"] ^ 1}, {"count": (packet["count"] - 1) & 0xFFFF_FFFF}]
        if packet["kind"] == "DATA":
            changes.append({"seq": (packet["seq"] - 1) & 0xFFFF_FFFF})
        for change in changes:
            impostor = dict(packet, **change)
            if packet["kind"] == "RESPONSE":
                impostor["data"] = ~packet.get("data", 0) & 0xFFFF_FFFF
            elif packet["kind"] == "DATA":
                impostor["words"] = [~word & 0xFFFF_FFFF for word in packet["words"]]
            else:
                impostor["record"] = packet.get("record", 0) ^ 0x8000
            yield impostor

    def _run(self):
        next_tick = time.monotonic()
        while self.running:
            now = time.monotonic()
            wake = min(next_tick, now + 0.02)
            if self.queue:
                wake = min(wake, self.queue[0][0])
            ready, _, _ = select.select([self.socket], [], [], max(0.0, wake - now))
            with self.lock:
                if ready:
                    payload, source = self.socket.recvfrom(2048)
                    self._schedule("in", payload, source)

                now = time.monotonic()
                while self.queue and self.queue[0][0] <= now:
                    _, _, direction, payload, address = heapq.heappop(self.queue)
                    if direction == "out":
                        self.socket.sendto(payload, address)
                    else:
                        self._receive(payload, address)

                device = self.device
                if device.busy and device.busy_since is not None and now - device.busy_since >= device.busy_time:
                    device.datapath_switched()
                if now >= next_tick:
                    next_tick = now + self.event_period
                    for packet in device.event_timer():
                        self._send(packet, self.session_address)

    def _receive(self, payload, source):
        try:
            packet = protocol.decode(payload)
        except protocol.PacketError:
            return
        self.received[packet["kind"]] += 1
        if packet["kind"] == "READOUT":
            self.readouts.append((packet["first"], packet["packets"]))

        # the reference takes a missing packet count, not 0, as the rest of the record
        if packet["kind"] == "READOUT" and packet["packets"] == 0:
            del packet["packets"]

        for answer in self.device.receive(packet):
            if answer["kind"] == "OPENED" and answer["nonce"] == packet["nonce"]:
                self.session_address = source
            self._send(answer, source)
