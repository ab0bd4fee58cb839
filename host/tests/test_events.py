import time

from device_server import DeviceServer
from test_session import connect


def raise_events(server, first, count):
    for number in range(first, first + count):
        server.call("raise_event", code="TRIGGER", band=number % 4, channel=0, record=number,
                    timestamp=1000 * number)


def collect(session, count, limit=3.0):
    delivered = []
    deadline = time.monotonic() + limit
    while len(delivered) < count and time.monotonic() < deadline:
        event = session.next_event(timeout=deadline - time.monotonic())
        if event is not None:
            delivered.append(event)
    return delivered


def drained(server):
    with server.lock:
        return not server.device.events


def test_events_arrive_once_and_in_order_across_a_control_reset():
    with DeviceServer(seed=21, drop=0.2, duplicate=0.2) as server, connect(server) as session:
        session.open()
        raise_events(server, 1, 8)
        before = collect(session, 8)
        deadline = time.monotonic() + 1.0
        while not drained(server) and time.monotonic() < deadline:
            session.poll(0.02)
        assert drained(server)

        count = session.count
        server.call("control_reset")
        raise_events(server, 9, 8)
        after = collect(session, 8)
        assert session.count > count and session.epoch == 1

        # the keepalive finds the ended session, and numbering starts at 1 again
        assert [event["record"] for event in before + after] == list(range(1, 17))
        assert [event["seq"] for event in after] == list(range(1, 9))
        assert session.poll(0.1) == []
        assert session.stats["event repeats"] > 0


def test_expected_number_is_kept_when_another_host_takes_the_session():
    with DeviceServer(seed=22, drop=0.1, duplicate=0.3) as server, \
            connect(server, nonce=1) as session, connect(server, nonce=2, take_events=False) as intruder:
        session.open()
        raise_events(server, 1, 6)
        first = collect(session, 3)
        intruder.open()
        second = collect(session, 3)
        assert [event["record"] for event in first + second] == list(range(1, 7))
        assert session.epoch == 0 and session.stats["session lost"] >= 1


def test_a_short_command_leaves_events_queued():
    with DeviceServer(seed=23) as server, connect(server, take_events=False) as session:
        raise_events(server, 1, 2)
        session.poll(0.1)
        assert session.events == type(session.events)()
        with server.lock:
            assert len(server.device.events) == 2
