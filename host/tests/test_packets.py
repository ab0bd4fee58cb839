import json

import numpy as np
import pytest

from rtsa_client import config, protocol, record, registers

HEAD = "5a5401{:02x}0102030405060708090a0b0c"


def packet(kind, **body):
    return dict(kind=kind, nonce=0x01020304, count=0x05060708, seq=0x090A0B0C, **body)


# byte images typed from the packet tables of the protocol document
LAYOUTS = [
    (packet("OPEN"), HEAD.format(0x01)),
    (packet("REQUEST", op="WRITE", address=0x01_0004, data=0xDEADBEEF),
     HEAD.format(0x02) + "01000000" "00010004" "deadbeef"),
    (packet("READOUT", record=7, first=3, packets=0), HEAD.format(0x03) + "00000007" "00000003" "00000000"),
    (packet("EVACK"), HEAD.format(0x04)),
    (packet("KEEPALIVE"), HEAD.format(0x05)),
    (packet("OPENED", epoch=2), HEAD.format(0x81) + "00000002"),
    (packet("RESPONSE", status="SESSION", rejected="READOUT", data=0),
     HEAD.format(0x82) + "04030000" "00000000"),
    (packet("RESPONSE", status="OK", rejected=None, data=0x12345678),
     HEAD.format(0x82) + "00000000" "12345678"),
    (packet("DATA", record=9, index=1, status="OK", words=[0xA0B0C0D0, 1]),
     HEAD.format(0x84) + "00000009" "00000001" "00000002" "a0b0c0d0" "00000001"),
    (packet("EVENT", code="RECORD_CLOSED", band=4, channel=3, record=0x11, timestamp=0x0102030405060708),
     HEAD.format(0x85) + "05040003" "00000011" "0102030405060708"),
    (packet("ALIVE"), HEAD.format(0x86)),
]


@pytest.mark.parametrize("message, image", LAYOUTS, ids=lambda item: item["kind"] if isinstance(item, dict) else "")
def test_layout(message, image):
    assert protocol.encode(message).hex() == image
    decoded = protocol.decode(bytes.fromhex(image))
    for key, value in message.items():
        if key == "words":
            assert list(decoded[key]) == value
        else:
            assert decoded[key] == value, key


def test_full_data_packet_fits_one_datagram():
    message = packet("DATA", record=1, index=0, status="OK", words=list(range(protocol.WORDS_PER_PACKET)))
    assert len(protocol.encode(message)) == protocol.MAX_PAYLOAD
    with pytest.raises(protocol.PacketError):
        protocol.encode(dict(message, words=list(range(protocol.WORDS_PER_PACKET + 1))))


@pytest.mark.parametrize("image", [
    "5a5501010102030405060708090a0b0c",
    "5a5402010102030405060708090a0b0c",
    "5a5401070102030405060708090a0b0c",
    "5a5401010102030405060708090a0b0c00",
    "5a5401820102030405060708090a0b0c0900000000000000",
    "5a5401840102030405060708090a0b0c000000090000000100000002a0b0c0d0",
    "5a54",
])
def test_malformed_packets_are_refused(image):
    with pytest.raises(protocol.PacketError):
        protocol.decode(bytes.fromhex(image))


def test_register_names_and_window_addresses():
    assert registers.parse_address("rec_status") == 0x01_0044
    assert registers.parse_address("0x011020") == 0x01_1020
    with pytest.raises(ValueError):
        registers.parse_address("0x1000000")
    assert registers.band_address(3, "duration") == 0x01_1070
    assert registers.window_address("wide", 3, 5) == 0x03_0000 + 8 * (1024 + 5)
    assert registers.window_address("narrow", 9, 255) == 0x03_0000 + 8 * (256 + 255)


def test_configuration_writes(tmp_path):
    window = {"band": 1, "re": list(range(1024)), "im": [-1] * 1024}
    path = tmp_path / "config.json"
    path.write_text(json.dumps({"variant": "wide", "windows": [window], "bands": [
        {"band": 1, "start_bin": 480, "thr_on": 900, "thr_off": 700, "duration": 4}]}))
    writes = dict(config.load(path))
    assert len(writes) == 4 * 5 + 2 * 1024
    assert writes[0x01_1020] == 480 and writes[0x01_1024] == 1 and writes[0x01_1030] == 4
    assert writes[0x01_1004] == 0 and writes[0x01_1008] == 0xFFFF_FFFF
    assert writes[0x02_0000 + 8 * (1024 + 7)] == 7
    assert writes[0x02_0000 + 8 * (1024 + 7) + 4] == 0xFFFF_FFFF


@pytest.mark.parametrize("bad", [
    {"variant": "medium"},
    {"variant": "wide", "bands": [{"band": 4, "start_bin": 0}]},
    {"variant": "wide", "bands": [{"band": 0, "start_bin": 0, "threshold": 5}]},
    {"variant": "wide", "bands": [{"band": 0, "start_bin": 8192}]},
    {"variant": "wide", "bands": [{"band": 0, "start_bin": 1}, {"band": 0, "start_bin": 2}]},
    {"variant": "narrow", "windows": [{"band": 0, "re": [0] * 256, "im": [0] * 255}]},
    {"variant": "narrow", "windows": [{"band": 0, "re": [1 << 17] * 256, "im": [0] * 256}]},
])
def test_configuration_is_checked(bad):
    with pytest.raises(ValueError):
        config.register_writes(bad)


def make_record(number, mask, pretrigger, length, truncated=False, seed=0):
    bands = record.bands_of(mask)
    rng = np.random.default_rng(seed)
    samples = rng.integers(0, 1 << 32, pretrigger * len(bands) + length, dtype=np.uint64)
    header = [1 << 24 | (3 if truncated else 0), number, 0x0000_0001, 0x2345_6789, mask << 16,
              pretrigger, length, 5 << 16]
    return np.concatenate([np.array(header, dtype=np.uint64), samples]).astype(np.uint32)


def test_record_decoding(tmp_path):
    words = make_record(12, 0x00F0, pretrigger=10, length=4 * 6)
    content = record.save(tmp_path / "record.npz", words)
    saved = np.load(tmp_path / "record.npz")
    assert int(saved["record"]) == 12 and int(saved["timestamp"]) == 0x1_2345_6789
    assert list(saved["bands"]) == [4, 5, 6, 7] and int(saved["epoch"]) == 5
    assert saved["i"].shape == (4, 16) and int(saved["trigger_index"]) == 9
    band, time = 2, 11
    word = int(words[8 + 4 * time + band])
    assert saved["i"][band, time] == np.int16(np.uint16(word >> 16).view(np.int16))
    assert saved["q"][band, time] == np.uint16(word & 0xFFFF).view(np.int16)
    assert np.array_equal(saved["words"], words) and content["truncated"] == 0

    with pytest.raises(ValueError):
        record.decode(words[:-1])
