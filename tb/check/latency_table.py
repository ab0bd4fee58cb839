#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

PHASE_OF_MARK = {"reset_capture": "capture reset", "reset_datapath": "datapath reset", "reset_trig": "trigger reset",
                 "reset_memory": "memory reset", "reset_transmit": "transmit reset", "reset_receive": "receive reset",
                 "reset_all": "board reset", "clock_back": "clock recovery"}
POSITION_STEP_PS = 16000


def read_dump(path):
    rows = []
    phases = ["power-up"]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "L":
                rows.append((int(fields[2]), int(fields[3]), " ".join(fields[4:])))
            elif fields and fields[0] == "R" and fields[1] in PHASE_OF_MARK:
                if PHASE_OF_MARK[fields[1]] not in phases:
                    phases.append(PHASE_OF_MARK[fields[1]])
    return rows, phases


def main():
    parser = argparse.ArgumentParser(description="Trigger latency per band from a top-level latency dump.")
    parser.add_argument("run", help="directory with dump.txt and config.json")
    parser.add_argument("--limit-us", type=float, default=200.0)
    parser.add_argument("--every-band", action="store_true", help="require a latency of every enabled band")
    parser.add_argument("--corrupt", action="store_true", help="move one latency by 4 ns first, to show a failure")
    args = parser.parse_args()

    run = Path(args.run)
    config = json.loads((run / "config.json").read_text())
    rows, phases = read_dump(run / "dump.txt")
    if args.corrupt and rows:
        band, value, phase = rows[len(rows) // 2]
        rows[len(rows) // 2] = (band, value + 4000, phase)

    passed = failed = 0

    def check(ok, message):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("FAIL", message)

    check(rows, "no latency in the dump")
    by_band = defaultdict(list)
    for band, value, phase in rows:
        by_band[band].append((value, phase))

    # a latency after every restart that the run went through
    seen_phases = {phase for _, _, phase in rows}
    for phase in phases:
        check(phase in seen_phases, f"no latency measured after {phase}")

    # one value per band through all phases, and with --every-band one for each enabled band
    enabled = [b for b, entry in enumerate(config["epochs"][0]["bands"]) if entry["enable"]]
    values = {}
    for band in enabled:
        entries = by_band.get(band, [])
        if args.every_band:
            check(entries, f"band {band}: no latency measured")
        if not entries:
            continue
        first = entries[0][0]
        other = next(((v, p) for v, p in entries if v != first), None)
        check(other is None, f"band {band}: {first} ps after {entries[0][1]}, {other} after the other")
        check(first < args.limit_us * 1e6, f"band {band}: {first / 1e6:.6f} us, limit {args.limit_us} us")
        values[band] = first

    # channel B is aligned to channel A, so a position has one latency on both inputs
    per_input = config["bands_per_input"]
    for band, value in values.items():
        twin = band + per_input
        if band < per_input and twin in values:
            check(values[twin] == value, f"band {twin}: {values[twin]} ps, band {band} at its position {value} ps")

    # within one input the bands follow at one clk_trig cycle per position
    for band, value in values.items():
        base = band - band % per_input
        if base in values and band != base:
            step = value - values[base]
            check(step == POSITION_STEP_PS * (band - base),
                  f"band {band} trails band {base} by {step} ps, {POSITION_STEP_PS * (band - base)} expected")

    print(f"{'band':>4}  {'input':>5}  {'position':>8}  {'latency us':>12}  {'triggers':>8}  phases")
    for band in sorted(by_band):
        entries = by_band[band]
        print(f"{band:>4}  {'AB'[band // per_input]:>5}  {band % per_input:>8}  {entries[0][0] / 1e6:>12.6f}  "
              f"{len(entries):>8}  {len({p for _, p in entries})} of {len(phases)}")
    print(f"{passed} passed, {failed} failed")
    # a failed check exits with 3, so that a crash (1) never passes for one
    return 0 if failed == 0 else 3


if __name__ == "__main__":
    sys.exit(main())
