import argparse
import sys
import time

from . import client, config, deskew, protocol, record, registers


def number(text):
    return int(text, 0)


def device_address(text):
    host, _, port = text.partition(":")
    return host, int(port, 0) if port else protocol.PORT


def format_event(event):
    fields = ["event {}".format(event["seq"]), str(event["code"]).lower()]
    if event["band"] != protocol.NO_BAND:
        fields.append("band {}".format(event["band"]))
    if event["code"] in ("CLOCK_LOST", "CLOCK_RETURNED"):
        fields.append("channel {}".format("AB"[event["channel"] & 1]))
    if event["code"] == "TRIGGER" and event["channel"] & 1:
        fields.append("external")
    if event["code"] == "RECORD_CLOSED":
        flags = [name for bit, name in ((0, "truncated"), (1, "error")) if event["channel"] >> bit & 1]
        fields += flags
    if event["code"] in ("TRIGGER", "RECORD_CLOSED"):
        if event["record"] == protocol.NO_RECORD_NUMBER:
            fields.append("no record")
        else:
            fields.append("record {}".format(event["record"]))
        fields.append("timestamp {}".format(event["timestamp"]))
    return " ".join(fields)


def command_read(session, args):
    print("0x{:08X}".format(session.read(registers.parse_address(args.register))))


def command_write(session, args):
    session.write(registers.parse_address(args.register), args.value)


def command_apply(session, args):
    writes = config.load(args.config)
    session.configure(writes)
    status = registers.core_status(session.read(registers.CORE_STATUS))
    print("applied epoch {}, {} registers written".format(status["applied_epoch"], len(writes)))


def command_source(session, args):
    session.write(registers.TRIG_SOURCE, registers.trigger_source(args.variant, args.source, args.band))
    setting = registers.source_setting(args.variant, session.read(registers.TRIG_SOURCE))
    if setting["source"] in ("external", "either"):
        print("trigger source {}, external trigger on band {}".format(setting["source"], setting["band"]))
    else:
        print("trigger source {}".format(setting["source"]))


def command_arm(session, args):
    session.arm(args.length)


def command_events(session, args):
    deadline = None if args.time is None else time.monotonic() + args.time
    delivered = 0
    try:
        while args.count is None or delivered < args.count:
            remaining = None if deadline is None else deadline - time.monotonic()
            if remaining is not None and remaining <= 0:
                break
            event = session.next_event(remaining)
            if event is None:
                break
            print(format_event(event), flush=True)
            delivered += 1
    except KeyboardInterrupt:
        pass


def command_record(session, args):
    words = session.read_record(args.number)
    content = record.save(args.out, words)
    print("record {}: {} words, bands {}, {} pretrigger and {} post-trigger sample times{}".format(
        content["record"], len(words), ",".join(str(b) for b in content["bands"]), content["pretrigger"],
        content["i"].shape[1] - content["pretrigger"],
        ", truncated" if content["truncated"] else ""))
    if not args.keep:
        session.release(content["band_mask"])


def command_release(session, args):
    session.release(args.mask)


def command_status(session, args):
    core = registers.core_status(session.read(registers.CORE_STATUS))
    held = registers.record_status(session.read(registers.REC_STATUS))
    print("apply busy       {}".format(core["apply_busy"]))
    print("applied epoch    {}".format(core["applied_epoch"]))
    print("trigger epoch A  {}".format(core["trigger_epoch_a"]))
    print("frozen bands     0x{:04X}".format(held["frozen"]))
    print("record open      {}".format(held["record_open"]))
    print("event overflow   {}".format(held["event_overflow"]))
    print("records dropped  {}".format(held["records_dropped"]))
    try:
        print("trigger count    {}".format(session.read(registers.TRIG_COUNT)))
    except client.DomainInResetError:
        print("trigger count    (trigger domain in reset)")


def command_deskew(session, args):
    if args.dwell < deskew.RAMP_PERIOD:
        raise ValueError("dwell {} s is shorter than one ramp period ({:.1f} us)".format(
            args.dwell, deskew.RAMP_PERIOD * 1e6))
    results = deskew.deskew(session, args.first, args.last, args.dwell)
    print("lane  tap  clean taps  width  state")
    for result in results:
        clean = "" if result.first is None else "{}..{}".format(result.first, result.last)
        tap = "" if result.tap is None else result.tap
        print("{:<4}  {:>3}  {:<10}  {:>5}  {}".format(result.name, tap, clean, result.width, result.state))
    failed = [result for result in results if result.state != "ok"]
    if failed:
        raise deskew.DeskewFailed("not deskewed: {}".format(
            ", ".join("{} ({})".format(result.name, result.state) for result in failed)))


def parser():
    top = argparse.ArgumentParser(prog="rtsa_host", description="Control the zoom trigger over UDP.")
    top.add_argument("--device", required=True, type=device_address, metavar="HOST[:PORT]")
    top.add_argument("--timeout", type=float, default=5.0, metavar="SECONDS",
                     help="give up when the device stays silent this long")
    commands = top.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("read", help="read a register")
    sub.add_argument("register", help="name (CORE_STATUS) or byte address (0x010000)")
    sub.set_defaults(run=command_read)

    sub = commands.add_parser("write", help="write a register")
    sub.add_argument("register")
    sub.add_argument("value", type=number)
    sub.set_defaults(run=command_write)

    sub = commands.add_parser("apply", help="write the band table and windows of a JSON file and apply them")
    sub.add_argument("config")
    sub.set_defaults(run=command_apply)

    sub = commands.add_parser("source", help="select band triggers, the external trigger input, either or none")
    sub.add_argument("source", choices=sorted(registers.SOURCES, key=registers.SOURCES.get))
    sub.add_argument("--band", type=number, default=0,
                     help="band (wide) or a band of the group (narrow) whose record an external trigger starts")
    sub.add_argument("--variant", choices=("wide", "narrow"), default="wide")
    sub.set_defaults(run=command_source)

    sub = commands.add_parser("arm", help="set the record length and release every held record")
    sub.add_argument("--length", type=number, required=True, help="post-trigger sample times per record")
    sub.set_defaults(run=command_arm)

    sub = commands.add_parser("events", help="print events as they arrive")
    sub.add_argument("--count", type=int, help="stop after this many events")
    sub.add_argument("--time", type=float, metavar="SECONDS", help="stop after this time")
    sub.set_defaults(run=command_events, take_events=True)

    sub = commands.add_parser("record", help="read a record into an .npz file and release it")
    sub.add_argument("number", type=number)
    sub.add_argument("out")
    sub.add_argument("--keep", action="store_true", help="leave the record held")
    sub.set_defaults(run=command_record)

    sub = commands.add_parser("release", help="release the records of a band mask")
    sub.add_argument("mask", type=number)
    sub.set_defaults(run=command_release)

    sub = commands.add_parser("deskew", help="centre every ADC lane's input delay on the ramp pattern")
    sub.add_argument("--first", type=int, default=0, help="lowest tap of the sweep")
    sub.add_argument("--last", type=int, default=deskew.LAST_TAP, help="highest tap of the sweep")
    sub.add_argument("--dwell", type=float, default=0.001, metavar="SECONDS",
                     help="time the eye counters run at every tap")
    sub.set_defaults(run=command_deskew)

    sub = commands.add_parser("status", help="show apply, record and trigger state")
    sub.set_defaults(run=command_status)
    return top


def main(argv=None):
    args = parser().parse_args(argv)
    host, port = args.device

    # Only the events command acknowledges events, so that a short command
    # never takes events from the device queue that nobody prints.
    take_events = getattr(args, "take_events", False)
    try:
        with client.Client(host, port, timeout=args.timeout, take_events=take_events) as session:
            args.run(session, args)
    except KeyboardInterrupt:
        return 130
    except (client.DeviceError, ValueError, OSError) as error:
        print("rtsa_host: {}".format(error), file=sys.stderr)
        return 1
    return 0
