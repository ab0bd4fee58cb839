import re

import pytest

import host_protocol as reference
from device_server import DeviceServer, ShellDevice
from rtsa_client import Client, DeviceError, deskew, registers
from test_deskew import FAST, WINDOWS, connect, run_command, shell_device
from test_packets import make_record

# external trigger on band 3 with band triggers, so bits 7:4 must survive the sweep
SAVED = 0x31


def source_device(windows=WINDOWS, saved=SAVED, **options):
    device = shell_device(windows, **options)
    device.plain[registers.TRIG_SOURCE] = saved
    return device


def source_accesses(device):
    return [(index, op, data) for index, (op, address, data, _) in enumerate(device.log)
            if address == registers.TRIG_SOURCE]


def frame_positions(device, frame):
    return [index for index, (op, address, data, _) in enumerate(device.log)
            if (op, address, data) == ("WRITE", deskew.ADC_SPI, frame)]


def check_source_kept(device, saved=SAVED):
    accesses = source_accesses(device)
    writes = [(index, data) for index, op, data in accesses if op == "WRITE"]
    assert [data for _, data in writes] == [0, saved], "TRIG_SOURCE writes {}".format(writes)

    # read before the write of 0, which comes before the ramp
    reads = [index for index, op, _ in accesses if op == "READ"]
    assert reads and reads[0] < writes[0][0]
    ramp_on = frame_positions(device, ShellDevice.RAMP_ON)
    assert ramp_on and writes[0][0] < ramp_on[0]

    # written back once, after the ADC is back on data
    ramp_off = [index for index in frame_positions(device, ShellDevice.RAMP_OFF) if index > ramp_on[0]]
    assert ramp_off and ramp_off[0] < writes[1][0]
    assert device.open_during_ramp == []
    assert device.plain[registers.TRIG_SOURCE] == saved and not device.ramp


def test_source_closed_over_a_full_deskew(capsys):
    device = source_device()
    device.freeze(record=5, band=2, words=make_record(5, 0x0004, 8, 8).tolist())
    device.raise_event("TRIGGER", band=2, channel=0, record=5, timestamp=1000)
    with DeviceServer(device, seed=71, drop=0.0, duplicate=0.0, delay=0.0) as server:
        code, out, err = run_command(server, capsys, "--dwell", "0.0001")
    assert (code, err) == (0, "")
    check_source_kept(device)
    assert device.frames == [ShellDevice.RAMP_ON, ShellDevice.RAMP_OFF]

    # a record and an event from before the sweep are left for the host
    assert all(address != registers.REC_RELEASE for _, address, _, _ in device.log)
    assert device.held == {2} and len(device.events) == 1


def test_source_over_a_lossy_network():
    windows = {lane: [(lane % 7, lane % 7 + 2)] for lane in range(deskew.LANES)}
    device = source_device(windows, saved=0xC3)
    with DeviceServer(device, seed=72, drop=0.15, duplicate=0.15, delay=0.002) as server, connect(server) as session:
        results = deskew.deskew(session, first=0, last=9, dwell=0.0)
    assert all(result.state == "ok" for result in results)
    check_source_kept(device, saved=0xC3)


def test_source_after_a_lane_without_clean_tap(capsys):
    windows = dict(WINDOWS)
    windows[3] = None
    device = source_device(windows)
    with DeviceServer(device, seed=73, drop=0.0, duplicate=0.0, delay=0.0) as server:
        code, out, err = run_command(server, capsys, "--dwell", "0.0001")
    assert code == 1 and "A3 (no clean tap)" in err
    check_source_kept(device)


class ReadHook(Client):
    """Client that runs an action on the device at its n-th register read."""

    def __init__(self, *args, at, action, **options):
        super().__init__(*args, **options)
        self.reads = 0
        self.at = at
        self.action = action

    def read(self, address):
        self.reads += 1
        if self.reads == self.at:
            self.action()
        return super().read(address)


def run_with_hook(device, seed, at, action):
    with DeviceServer(device, seed=seed, drop=0.0, duplicate=0.0, delay=0.0) as server:
        with ReadHook(*server.address, at=at, action=action, timers=FAST, timeout=3.0) as session:
            with pytest.raises(DeviceError) as stop:
                deskew.deskew(session, dwell=0.0)
    return stop.value


def test_source_after_a_capture_reset_in_sweep():
    device = source_device()
    error = run_with_hook(device, 74, 200, lambda: setattr(device, "capture_reset", True))
    assert "capture in reset" in str(error)
    check_source_kept(device)


def test_source_after_a_device_error_in_sweep():
    device = source_device()
    run_with_hook(device, 75, 250, lambda: setattr(device, "eye_error", reference.BAD_ADDRESS))
    check_source_kept(device)


def test_source_after_a_signal_path_restart():
    device = source_device()
    error = run_with_hook(device, 76, 300, lambda: setattr(device, "losses", 1))
    assert "signal path restarted" in str(error)
    check_source_kept(device)


@pytest.mark.parametrize("where", ["eye read", "tap write"])
def test_source_left_at_reset_value_after_a_control_reset(capsys, where):
    if where == "eye read":
        device = source_device(reset_on_eye_read=300)
    else:
        device = source_device(reset_after=(deskew.DELAY_TAP + 4 * 2, 17))
    with DeviceServer(device, seed=77, drop=0.0, duplicate=0.0, delay=0.0) as server:
        code, out, err = run_command(server, capsys, "--dwell", "0.0001")
    assert code == 1 and device.epoch == 1

    # closed before the ramp and never written after the reset
    writes = [(index, data) for index, op, data in source_accesses(device) if op == "WRITE"]
    assert [data for _, data in writes] == [0]
    assert writes[0][0] < frame_positions(device, ShellDevice.RAMP_ON)[0] < device.reset_at
    assert all(index >= device.reset_at for index in device.open_during_ramp)
    assert device.plain[registers.TRIG_SOURCE] == device.RESET_VALUES[registers.TRIG_SOURCE]
    assert not device.ramp
    assert re.search(r"TRIG_SOURCE[^\n]*reset value", out + err), out + err


def test_refused_start_leaves_source_alone(capsys):
    device = source_device()
    with DeviceServer(device, seed=78, drop=0.0, duplicate=0.0, delay=0.0) as server:
        device.state = 7
        code, _, err = run_command(server, capsys)
        assert code == 1 and "sequencer state 7" in err

        device.state = deskew.STATE_RUN
        device.pattern[deskew.PATTERN_ON] = ShellDevice.RAMP_OFF
        code, _, err = run_command(server, capsys)
        assert code == 1 and "PATTERN_ON and PATTERN_OFF hold the same frame" in err

        # both at their reset value, as after a control reset
        device.pattern = {deskew.PATTERN_ON: 0, deskew.PATTERN_OFF: 0}
        code, _, err = run_command(server, capsys)
        assert code == 1 and "PATTERN" in err

        code, _, err = run_command(server, capsys, "--dwell", "0.00001")
        assert code == 1 and "shorter than one ramp period" in err
    assert source_accesses(device) == [] and device.frames == []
    assert device.plain[registers.TRIG_SOURCE] == SAVED
