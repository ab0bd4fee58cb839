import json
import pathlib
import subprocess
import sys

import numpy as np

from device_server import DeviceServer
from rtsa_client import cli
from test_events import raise_events
from test_packets import make_record

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "rtsa_host"


def run(server, capsys, *argv):
    device = "{}:{}".format(*server.address)
    code = cli.main(["--device", device, "--timeout", "2"] + list(argv))
    out = capsys.readouterr()
    return code, out.out, out.err


def test_register_commands(capsys):
    with DeviceServer(seed=41, drop=0.0, duplicate=0.0) as server:
        assert run(server, capsys, "write", "TRIG_WIDTH", "0x20")[0] == 0
        assert run(server, capsys, "read", "0x010008") == (0, "0x00000020\n", "")
        code, _, err = run(server, capsys, "read", "0x010030")
        assert code == 1 and "BAD_ADDRESS" in err
        code, out, _ = run(server, capsys, "status")
        assert code == 0 and "frozen bands     0x0000" in out and "trigger count    0" in out


def test_record_events_and_apply(capsys, tmp_path):
    words = make_record(5, 0x0030, pretrigger=100, length=2 * 50, truncated=True)
    with DeviceServer(seed=42, drop=0.0, duplicate=0.0) as server:
        server.call("freeze", record=5, band=4, words=words.tolist())
        server.call("freeze", record=6, band=5, words=make_record(6, 0x0020, 4, 4).tolist())
        raise_events(server, 1, 2)

        # a short command leaves the events for the events command
        code, out, _ = run(server, capsys, "record", "5", str(tmp_path / "five.npz"))
        assert code == 0 and "bands 4,5, 100 pretrigger and 50 post-trigger" in out and "truncated" in out
        assert np.array_equal(np.load(tmp_path / "five.npz")["words"], words)
        assert server.device.held == set()

        code, out, _ = run(server, capsys, "events", "--count", "2")
        assert out.splitlines() == ["event 1 trigger band 1 record 1 timestamp 1000",
                                    "event 2 trigger band 2 record 2 timestamp 2000"]

        path = tmp_path / "config.json"
        path.write_text(json.dumps({"variant": "wide", "bands": [{"band": 0, "start_bin": 20}]}))
        code, out, _ = run(server, capsys, "apply", str(path))
        assert (code, out) == (0, "applied epoch 1, 20 registers written\n")

        assert run(server, capsys, "arm", "--length", "300")[0] == 0
        assert run(server, capsys, "read", "REC_LENGTH")[1] == "0x0000012C\n"
        assert run(server, capsys, "record", "6", str(tmp_path / "six.npz"))[0] == 1

        server.call("freeze", record=7, band=1, words=make_record(7, 0x0002, 4, 4).tolist())
        assert run(server, capsys, "release", "0x2")[0] == 0
        assert server.device.held == set()


def test_script_entry_point():
    with DeviceServer(seed=43, drop=0.0, duplicate=0.0) as server:
        result = subprocess.run([sys.executable, str(SCRIPT), "--device", "{}:{}".format(*server.address),
                                 "read", "TRIG_WIDTH"], capture_output=True, text=True, timeout=20)
    assert (result.returncode, result.stdout) == (0, "0x00000010\n")


def test_trigger_source(capsys):
    with DeviceServer(seed=44, drop=0.1, duplicate=0.1) as server:
        assert run(server, capsys, "read", "TRIG_SOURCE") == (0, "0x00000001\n", "")
        code, out, _ = run(server, capsys, "source", "external", "--band", "3")
        assert (code, out) == (0, "trigger source external, external trigger on band 3\n")
        assert run(server, capsys, "read", "0x010028")[1] == "0x00000032\n"

        # a narrow group is named by any of its bands and read back by its first band
        code, out, _ = run(server, capsys, "source", "either", "--band", "9", "--variant", "narrow")
        assert (code, out) == (0, "trigger source either, external trigger on band 8\n")
        assert run(server, capsys, "source", "band")[1] == "trigger source band\n"
        assert run(server, capsys, "read", "TRIG_SOURCE")[1] == "0x00000001\n"

        code, _, err = run(server, capsys, "source", "external", "--band", "4")
        assert code == 1 and "band must be 0 to 3" in err

        server.call("raise_event", code="TRIGGER", band=2, channel=1, record=0xFFFF_FFFF, timestamp=77)
        server.call("raise_event", code="TRIGGER", band=1, channel=0, record=4, timestamp=78)
        code, out, _ = run(server, capsys, "events", "--count", "2")
        assert out.splitlines() == ["event 1 trigger band 2 external no record timestamp 77",
                                    "event 2 trigger band 1 record 4 timestamp 78"]
