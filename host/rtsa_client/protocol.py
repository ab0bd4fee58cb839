import struct

import numpy as np

PORT = 0x5254
MAGIC = 0x5A54
VERSION = 1
HEADER = struct.Struct(">HBBIII")
WORDS_PER_PACKET = 361
MAX_PAYLOAD = 1472

KINDS = {
    "OPEN": 0x01, "REQUEST": 0x02, "READOUT": 0x03, "EVACK": 0x04, "KEEPALIVE": 0x05,
    "OPENED": 0x81, "RESPONSE": 0x82, "DATA": 0x84, "EVENT": 0x85, "ALIVE": 0x86,
}
KIND_NAMES = {code: name for name, code in KINDS.items()}

STATUSES = {"OK": 0, "BUSY": 1, "BAD_ADDRESS": 2, "DOMAIN_IN_RESET": 3, "SESSION": 4, "NO_RECORD": 5}
STATUS_NAMES = {code: name for name, code in STATUSES.items()}

OPS = {"READ": 0, "WRITE": 1}
OP_NAMES = {code: name for name, code in OPS.items()}

EVENT_CODES = {"TRIGGER": 1, "CLOCK_LOST": 2, "CLOCK_RETURNED": 3, "OVERFLOW": 4, "RECORD_CLOSED": 5}
EVENT_NAMES = {code: name for name, code in EVENT_CODES.items()}

NO_BAND = 0xFF
NO_RECORD_NUMBER = 0xFFFF_FFFF

# body layouts after the 16-byte header
OPENED_BODY = struct.Struct(">I")
REQUEST_BODY = struct.Struct(">B3xII")
RESPONSE_BODY = struct.Struct(">BB2xI")
READOUT_BODY = struct.Struct(">III")
DATA_BODY = struct.Struct(">IIBxH")
EVENT_BODY = struct.Struct(">BBHIQ")

FIXED_LENGTH = {
    "OPEN": 16, "REQUEST": 28, "READOUT": 28, "EVACK": 16, "KEEPALIVE": 16,
    "OPENED": 20, "RESPONSE": 24, "EVENT": 32, "ALIVE": 16,
}


class PacketError(ValueError):
    pass


def encode(packet):
    kind = packet["kind"]
    head = HEADER.pack(MAGIC, VERSION, KINDS[kind], packet.get("nonce", 0),
                       packet.get("count", 0), packet.get("seq", 0))

    if kind == "OPENED":
        return head + OPENED_BODY.pack(packet["epoch"])
    if kind == "REQUEST":
        return head + REQUEST_BODY.pack(OPS[packet["op"]], packet["address"] & 0xFF_FFFF,
                                        packet.get("data", 0) & 0xFFFF_FFFF)
    if kind == "RESPONSE":
        rejected = packet.get("rejected")
        return head + RESPONSE_BODY.pack(STATUSES[packet["status"]], KINDS[rejected] if rejected else 0,
                                         packet.get("data", 0) & 0xFFFF_FFFF)
    if kind == "READOUT":
        return head + READOUT_BODY.pack(packet["record"], packet.get("first", 0), packet.get("packets", 0))
    if kind == "DATA":
        words = np.asarray(packet.get("words", []), dtype=np.uint32)
        if len(words) > WORDS_PER_PACKET:
            raise PacketError("DATA with {} words".format(len(words)))
        body = DATA_BODY.pack(packet["record"], packet["index"], STATUSES[packet["status"]], len(words))
        return head + body + words.astype(">u4").tobytes()
    if kind == "EVENT":
        return head + EVENT_BODY.pack(EVENT_CODES[packet["code"]], packet.get("band", NO_BAND),
                                      packet.get("channel", 0), packet.get("record", NO_RECORD_NUMBER),
                                      packet.get("timestamp", 0))
    return head


def decode(payload):
    if len(payload) < HEADER.size:
        raise PacketError("short packet")
    magic, version, code, nonce, count, seq = HEADER.unpack_from(payload)
    if magic != MAGIC or version != VERSION:
        raise PacketError("not a zoom trigger packet")
    if code not in KIND_NAMES:
        raise PacketError("unknown kind 0x{:02X}".format(code))
    kind = KIND_NAMES[code]

    if kind == "DATA":
        if not HEADER.size + DATA_BODY.size <= len(payload) <= MAX_PAYLOAD:
            raise PacketError("DATA of {} bytes".format(len(payload)))
    elif len(payload) != FIXED_LENGTH[kind]:
        raise PacketError("{} of {} bytes".format(kind, len(payload)))

    packet = {"kind": kind, "nonce": nonce, "count": count, "seq": seq}
    body = HEADER.size

    if kind == "OPENED":
        (packet["epoch"],) = OPENED_BODY.unpack_from(payload, body)
    elif kind == "REQUEST":
        op, address, data = REQUEST_BODY.unpack_from(payload, body)
        if op not in OP_NAMES:
            raise PacketError("unknown op {}".format(op))
        packet.update(op=OP_NAMES[op], address=address & 0xFF_FFFF, data=data)
    elif kind == "RESPONSE":
        status, rejected, data = RESPONSE_BODY.unpack_from(payload, body)
        if status not in STATUS_NAMES:
            raise PacketError("unknown status {}".format(status))
        packet.update(status=STATUS_NAMES[status], rejected=KIND_NAMES.get(rejected), data=data)
    elif kind == "READOUT":
        record, first, packets = READOUT_BODY.unpack_from(payload, body)
        packet.update(record=record, first=first, packets=packets)
    elif kind == "DATA":
        record, index, status, count_words = DATA_BODY.unpack_from(payload, body)
        start = body + DATA_BODY.size
        if count_words > WORDS_PER_PACKET or len(payload) != start + 4 * count_words:
            raise PacketError("DATA length does not match its word count")
        if status not in STATUS_NAMES:
            raise PacketError("unknown status {}".format(status))
        words = np.frombuffer(payload, dtype=">u4", count=count_words, offset=start).astype(np.uint32)
        packet.update(record=record, index=index, status=STATUS_NAMES[status], words=words)
    elif kind == "EVENT":
        code, band, channel, record, timestamp = EVENT_BODY.unpack_from(payload, body)
        packet.update(code=EVENT_NAMES.get(code, code), band=band, channel=channel,
                      record=record, timestamp=timestamp)
    return packet
