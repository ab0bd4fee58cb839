#!/usr/bin/env python3
"""Summarize place-and-route runs and apply the release rule.

usage: flow/summarize_pnr.py PNR_DIR [--variants wide narrow] [--seeds 1 2 3 4] [--committed 1]

PNR_DIR holds one folder per run, PNR_DIR/VARIANT/seedN, each written by flow/pnr.sh.
"""
import argparse
import json
import pathlib
import re
import sys

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]

# every clock of the design that carries logic, as nextpnr names its net
CLOCKS = {
    "clk_dp": r"clk_dp$",
    "clk_trig": r"clk_trig$",
    "clk_ctrl": r"clk_ctrl$",
    "clk_tx": r"clk_tx$",
    "clk_rx": r"(clk_rx|rgmii_rxc\$TRELLIS_IO_IN)$",
    "clk_mem": r"clk_mem$",
    "wclk_a": r"(wclk_a|domain_clk\[0\])$",
    "wclk_b": r"(wclk_b|domain_clk\[1\])$",
    "jtck": r"jtck$",
}

FMAX = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")


def read(path):
    return path.read_text() if path.exists() else None


def summarize(run):
    row = {"run": str(run), "problems": []}
    status = read(run / "status")
    log = read(run / "nextpnr.log")
    row["seconds"] = (read(run / "seconds") or "?").strip()
    if status is None:
        row["problems"].append("no status file")
    elif status.strip() != "0":
        row["problems"].append(f"nextpnr exit status {status.strip()}")
    if log is None:
        row["problems"].append("no nextpnr.log")
        return row

    # nextpnr prints its timing report after placement and again after routing, and prints a
    # hold section only when it has violations, so the post-route report must be found
    # before a missing hold section can count as none
    routed = log.rfind("Routing complete")
    if routed < 0:
        row["problems"].append("no routing-complete line")
        return row
    post = log[routed:]
    if "Slack histogram" not in post or not FMAX.search(post):
        row["problems"].append("no post-route timing report")
        return row
    if "Program finished normally" not in post:
        row["problems"].append("nextpnr did not finish normally")

    fmax = {}
    for clock, achieved, verdict, target in FMAX.findall(post):
        fmax[clock] = {"achieved": float(achieved), "target": float(target), "pass": verdict == "PASS"}
    row["fmax"] = fmax
    for name, pattern in CLOCKS.items():
        found = [c for c in fmax if re.search(pattern, c)]
        if not found:
            row["problems"].append(f"clock {name} missing from the report")
        for clock in found:
            if not fmax[clock]["pass"]:
                row["problems"].append(f"{name} {fmax[clock]['achieved']:.2f} MHz "
                                       f"below {fmax[clock]['target']:.2f} MHz")
    hold = [int(n) for n in HOLD.findall(post)]
    row["hold_violations"] = hold[-1] if hold else 0
    if row["hold_violations"]:
        row["problems"].append(f"{row['hold_violations']} hold violations")

    crossings = read(run / "crossings_status")
    if crossings is None:
        row["problems"].append("no crossing check")
    elif crossings.strip() != "0":
        row["problems"].append("crossing bounds not met, see crossings.txt")

    usage = {}
    for kind, used, available in re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", log):
        usage[kind] = (int(used), int(available))
    row["usage"] = {k: usage[k] for k in RESOURCES if k in usage}
    return row


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir")
    parser.add_argument("--variants", nargs="+", default=["wide", "narrow"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--committed", type=int, default=1)
    args = parser.parse_args(argv)
    top = pathlib.Path(args.pnr_dir)

    verdicts = []
    for variant in args.variants:
        met = {}
        reported = True
        for seed in args.seeds:
            row = summarize(top / variant / f"seed{seed}")
            met[seed] = not row["problems"]
            reported = reported and "fmax" in row
            print(json.dumps(row))
        others = [s for s in args.seeds if s != args.committed]
        ok = reported and met.get(args.committed, False) and any(met[s] for s in others)
        passing = ", ".join(str(s) for s in args.seeds if met[s]) or "none"
        verdicts.append(ok)
        print(f"{variant}: seeds meeting every clock: {passing}; "
              f"{'all' if reported else 'not all'} seeds reported; "
              f"release rule {'met' if ok else 'not met'} (committed seed {args.committed})")
    return 0 if all(verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
