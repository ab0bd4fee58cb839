import threading
import time

import pytest

from device_server import DeviceServer, LoggingDevice
from rtsa_client import (BadAddressError, Client, DeviceTimeout, DomainInResetError, SessionLost, Timers,
                         registers)

FAST = Timers(repeat=0.01, readout_repeat=0.04, keepalive=0.1, power_up=0.3)


def connect(server, **options):
    options.setdefault("timers", FAST)
    options.setdefault("timeout", 3.0)
    return Client(*server.address, **options)


def check_exactly_once(server, issued):
    """Every request ran once, in the order the host issued them."""
    with server.lock:
        executions = dict(server.device.executions)
        log = [(op, address, data) for op, address, data, _ in server.device.log]
    repeated = {key: count for key, count in executions.items() if count != 1}
    assert not repeated, "requests executed more than once: {}".format(repeated)
    assert log == issued


def traffic(session, writes):
    issued = []
    for value in range(writes):
        session.write(registers.TRIG_WIDTH, value)
        issued.append(("WRITE", registers.TRIG_WIDTH, value))
        assert session.read(registers.TRIG_WIDTH) == value
        issued.append(("READ", registers.TRIG_WIDTH, 0))
    return issued


def test_open_takes_its_own_session():
    with DeviceServer(seed=2) as server, connect(server, nonce=0x1234) as session:
        session.open()
        assert session.established
        assert server.device.nonce == 0x1234 and session.count == server.device.session_count
        assert session.epoch == 0 and session.event_expect == 1


def test_requests_run_exactly_once_over_a_lossy_network():
    with DeviceServer(seed=3, drop=0.2, duplicate=0.2) as server, connect(server) as session:
        issued = traffic(session, 60)
        check_exactly_once(server, issued)
        assert session.stats["requests sent"] > len(issued)
        assert min(server.faults.values()) > 10 and len(server.faults) == 4


def test_exactly_once_check_catches_a_device_that_runs_repeats():
    device = LoggingDevice(execute_repeats=True)
    with DeviceServer(device, seed=3, drop=0.2, duplicate=0.2) as server, connect(server) as session:
        issued = traffic(session, 60)
        with pytest.raises(AssertionError, match="executed more than once"):
            check_exactly_once(server, issued)


def test_statuses_are_raised_by_name():
    with DeviceServer(seed=4) as server, connect(server) as session:
        with pytest.raises(BadAddressError) as caught:
            session.read(0x01_0030)
        assert caught.value.status == "BAD_ADDRESS"
        with pytest.raises(BadAddressError):
            session.write(registers.REC_STATUS, 1)

        server.call("set_trigger_reset", asserted=True)
        with pytest.raises(DomainInResetError) as caught:
            session.read(registers.TRIG_COUNT)
        assert "DOMAIN_IN_RESET" in str(caught.value)
        server.call("set_trigger_reset", asserted=False)
        assert session.read(registers.TRIG_COUNT) == 0


def test_control_reset_in_mid_session():
    with DeviceServer(seed=5, drop=0.1, duplicate=0.1) as server, connect(server) as session:
        issued = []
        unknown = []
        resets = threading.Timer(0.15, server.call, ("control_reset",))
        resets.start()
        deadline = time.monotonic() + 0.5
        value = 0
        while time.monotonic() < deadline or value < 40:
            try:
                session.write(registers.TRIG_WIDTH, value)
                issued.append(("WRITE", registers.TRIG_WIDTH, value))
            except SessionLost as lost:
                unknown.append(lost.data)
            value += 1
        resets.join()

        assert server.device.epoch == 1 and session.epoch == 1
        assert session.count == server.device.session_count
        assert session.stats["session lost"] == 1 and len(unknown) <= 1

        # the write whose session ended may have run once, or not at all
        with server.lock:
            executed = [data for _, _, data, _ in server.device.log]
        if unknown and unknown[0] in executed:
            issued = sorted(issued + [("WRITE", registers.TRIG_WIDTH, unknown[0])], key=lambda entry: entry[2])
        check_exactly_once(server, issued)


def test_another_host_ends_the_session_and_it_reopens():
    with DeviceServer(seed=6) as server, connect(server, nonce=1) as session, \
            connect(server, nonce=2) as intruder:
        session.write(registers.TRIG_WIDTH, 5)
        first = session.count
        intruder.open()
        assert session.read(registers.TRIG_WIDTH) == 5
        assert session.count > first and session.stats["session lost"] == 1
        assert session.stats["opened"] == 2


def test_power_up_makes_the_host_start_over():
    with DeviceServer(seed=7) as server, connect(server) as session:
        server.call("control_reset")
        session.read(registers.CORE_STATUS)
        assert session.epoch == 1
        old_nonce = session.nonce

        with server.lock:
            server.device.session_count = 0
            server.device.epoch = 0
            server.device.power_up()
        started = time.monotonic()
        assert session.read(registers.CORE_STATUS) == 0
        assert time.monotonic() - started >= FAST.power_up
        assert session.nonce != old_nonce and session.epoch == 0
        assert session.stats["power-up seen"] == 1


def test_silent_device_times_out():
    with DeviceServer(seed=8, drop=1.0) as server, connect(server, timeout=0.2) as session:
        with pytest.raises(DeviceTimeout):
            session.open()


def test_packets_of_other_sessions_are_ignored():
    from test_events import collect, raise_events
    from test_packets import make_record

    words = make_record(3, 0x0001, pretrigger=800, length=1200)
    with DeviceServer(seed=9, drop=0.1, duplicate=0.1, impostors=True) as server, connect(server) as session:
        issued = traffic(session, 20)
        server.call("freeze", record=3, band=0, words=words.tolist())
        assert (session.read_record(3) == words).all()
        raise_events(server, 1, 4)
        assert [event["record"] for event in collect(session, 4)] == [1, 2, 3, 4]
        check_exactly_once(server, issued)
