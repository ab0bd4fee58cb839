import numpy as np
import pytest

from device_server import DeviceServer, LoggingDevice
from rtsa_client import NoRecordError, protocol, registers
from test_packets import make_record
from test_session import connect


def test_readout_requests_lost_packets_again():
    words = make_record(21, 0x0004, pretrigger=4096, length=6000)
    packets = -(-len(words) // protocol.WORDS_PER_PACKET)
    with DeviceServer(seed=11, drop=0.15, duplicate=0.1) as server, connect(server) as session:
        server.call("freeze", record=21, band=2, words=words.tolist())
        got = session.read_record(21)
        assert got.dtype == np.uint32 and np.array_equal(got, words)
        assert session.stats["readouts sent"] > 1
        assert any(first > 0 and count > 0 for first, count in server.readouts[1:])
        assert server.faults["dropped out"] > 0
        assert packets == 28


def test_readout_survives_a_control_reset():
    words = make_record(22, 0x000F, pretrigger=1024, length=4 * 500)
    with DeviceServer(seed=12, drop=0.3) as server, connect(server) as session:
        server.call("freeze", record=22, band=0, words=words.tolist())
        session.open()
        server.call("control_reset")
        assert np.array_equal(session.read_record(22), words)
        assert session.epoch == 1


def test_record_not_held():
    with DeviceServer(seed=13) as server, connect(server) as session:
        with pytest.raises(NoRecordError):
            session.read_record(99)


def test_release_clears_only_its_bands():
    with DeviceServer(seed=14) as server, connect(server) as session:
        server.call("freeze", record=1, band=2, words=make_record(1, 0x0004, 8, 8).tolist())
        server.call("freeze", record=2, band=3, words=make_record(2, 0x0008, 8, 8).tolist())
        assert registers.record_status(session.read(registers.REC_STATUS))["frozen"] == 0x000C
        session.release(0x0004)
        assert registers.record_status(session.read(registers.REC_STATUS))["frozen"] == 0x0008

        session.arm(2000)
        assert session.read(registers.REC_LENGTH) == 2000
        assert registers.record_status(session.read(registers.REC_STATUS))["frozen"] == 0


def test_release_lost_in_a_control_reset_is_not_repeated():
    device = LoggingDevice(reset_after=(registers.REC_RELEASE, 0x0004))
    with DeviceServer(device, seed=15) as server, connect(server) as session:
        server.call("freeze", record=1, band=2, words=make_record(1, 0x0004, 8, 8).tolist())
        session.release(0x0004)
        with server.lock:
            releases = [entry for entry in device.log if entry[1] == registers.REC_RELEASE]
        assert releases == [("WRITE", registers.REC_RELEASE, 0x0004, "OK")]
        assert session.stats["session lost"] == 1 and session.epoch == 1
