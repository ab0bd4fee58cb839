#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtsa.trigger import ExternalTrigger  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Replay an external trigger unit dump through the model.")
    parser.add_argument("dump")
    parser.add_argument("--corrupt", action="store_true", help="move one expected event by a cycle, to show a failure")
    args = parser.parse_args()

    lines = Path(args.dump).read_text().split("\n")
    narrow = int(lines[0])
    period = 8 if narrow else 2
    unit = ExternalTrigger(period)
    expected, seen = [], []
    for line in lines[1:]:
        if not line.strip():
            continue
        cycle, rst, level, enable, band, take0, band0, ts0, take1, band1, ts1, valid, ev_band, ev_ts = line.split()
        cycle, band = int(cycle), int(band)
        if int(valid) and int(rst):
            seen.append((cycle, int(ev_band), int(ev_ts, 16)))
        if not int(rst):
            unit.reset()
            continue
        takes = {0: (int(take0), int(band0), int(ts0, 16)), 1: (int(take1), int(band1), int(ts1, 16))}
        take, stream_band, ts = takes[band // period]
        slot_ts = ts if take and stream_band == band else None
        leaving = unit.step(int(level), int(enable), band, slot_ts)
        if leaving is not None:
            expected.append((cycle, leaving[1], leaving[0]))
    if args.corrupt and expected:
        cycle, band, ts = expected[len(expected) // 2]
        expected[len(expected) // 2] = (cycle + 1, band, ts)
    difference = next(((x, y) for x, y in zip(seen + [None], expected + [None]) if x != y), None)
    print(f"{len(seen)} events seen, {len(expected)} in the model")
    if seen != expected:
        print(f"FAIL first difference (cycle, band, ts) seen and model {difference}")
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())
