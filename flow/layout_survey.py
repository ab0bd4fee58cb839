"""Surveys of a routed design beyond nextpnr's one critical path per clock.

usage: python3 flow/layout_survey.py paths ROUTED.json NET_DELAYS.json CLOCK_NET [--top N]
       python3 flow/layout_survey.py rams ROUTED.json [--top N]

paths   approximate arrival at every flip-flop input and LUT RAM write input of one clock,
        launched by a flip-flop of the same clock: routed net delays from NET_DELAYS.json
        (written by flow/crossings.py as nextpnr's post-route script), 0.40 ns clock-to-out,
        0.18 ns per LUT, 0.33 ns into a carry cell's sum and 0.35 ns into its carry out,
        0.06 ns along the chain and 0.29 ns set/reset setup, the figures of nextpnr's own
        path reports. Block RAM, multiplier and LUT RAM read launches are left out. The
        worst endpoint of each pair of instance names is printed, with the count above 8 ns.
rams    for every lane butterfly's block RAM, its distance in tiles (columns plus rows) from
        the median position of that butterfly's output flip-flops.

A report, not a check: it exits 0 on any design it can read and 1 when an input is missing
or malformed.
"""
import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from crossings import load_net_delays  # noqa: E402

CLOCK_TO_OUT = 0.40
LUT = 0.18
CARRY_SUM = 0.33
CARRY_OUT = 0.35
CARRY_CHAIN = 0.06
LSR_SETUP = 0.29
NEVER = float("-inf")


class SurveyError(Exception):
    pass


def top_module(netlist):
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise SurveyError("expected one module in the routed design, found {}".format(len(modules)))
    return next(iter(modules.values()))


def position(cell):
    match = re.match(r"^X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def short(name):
    return re.sub(r"(_(TRELLIS|LUT4|CCU2C)|\.\d+\$).*", "", name)


def paths(netlist, net_delay, clock, top):
    module = top_module(netlist)
    cells = module["cells"]
    if clock not in module.get("netnames", {}):
        raise SurveyError("no net " + clock)
    clock_bit = module["netnames"][clock]["bits"][0]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = (name, port)

    memo = {}

    def input_arrival(name, port):
        bits = cells[name]["connections"].get(port, [])
        if not bits or isinstance(bits[0], str) or bits[0] not in driver:
            return NEVER, None
        arrival, source = output_arrival(*driver[bits[0]])
        return arrival + net_delay.get((name, port), 0.0), source

    def output_arrival(name, port):
        key = (name, port)
        if key in memo:
            return memo[key]
        cell = cells[name]
        memo[key] = (NEVER, None)
        kind = cell["type"]
        best = (NEVER, None)
        if kind == "TRELLIS_FF":
            if cell["connections"].get("CLK", [None])[0] == clock_bit:
                best = (CLOCK_TO_OUT, name)
        elif kind == "TRELLIS_RAMW":
            for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"):
                best = max(best, input_arrival(name, pin), key=lambda item: item[0])
        elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") != "DPRAM":
            carry = cell["parameters"].get("MODE") == "CCU2"
            for pin in ("A", "B", "C", "D", "FCI") if carry else ("A", "B", "C", "D"):
                arrival, source = input_arrival(name, pin)
                if carry:
                    arrival += CARRY_CHAIN if (pin == "FCI" and port == "FCO") else (
                        CARRY_OUT if port == "FCO" else CARRY_SUM)
                else:
                    arrival += LUT
                if arrival > best[0]:
                    best = (arrival, source)
        memo[key] = best
        return best

    ends = []
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF" and cell["connections"].get("CLK", [None])[0] == clock_bit:
            pins = [("DI", 0.0), ("M", 0.0), ("CE", 0.0)]
            if cell["parameters"].get("SRMODE") != "ASYNC":
                pins.append(("LSR", LSR_SETUP))
        elif (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
              and cell["connections"].get("WCK", [None])[0] == clock_bit):
            pins = [(pin, 0.0) for pin in ("WRE", "WAD0", "WAD1", "WAD2", "WAD3", "WD")]
        else:
            continue
        for pin, setup in pins:
            arrival, source = input_arrival(name, pin)
            if source is not None:
                ends.append((arrival + setup, name, pin, source))
    if not ends:
        raise SurveyError("no endpoint launched by a flip-flop of " + clock)
    ends.sort(key=lambda end: (-end[0], end[1], end[2]))
    lines, seen = [], set()
    for arrival, name, pin, source in ends:
        pair = (short(name), short(source))
        if pair in seen:
            continue
        seen.add(pair)
        lines.append("{:6.2f} {:4s} {} <- {}".format(arrival, pin, pair[0], pair[1]))
        if len(lines) >= top:
            break
    late = sum(1 for end in ends if end[0] > 8.0)
    lines.append("{} endpoints above 8.00 ns of {}".format(late, len(ends)))
    return lines


BUTTERFLY = re.compile(r"^(u_core\.g_input\[\d\]\.u_(?:spectrum|band_ifft)\.u_lane(?:_even|_odd)?"
                       r"\.g_stage\[\d+\]\.u_butterfly)\.(.*)$")


def rams(netlist, top):
    cells = top_module(netlist)["cells"]
    outputs = collections.defaultdict(list)
    for name, cell in cells.items():
        match = BUTTERFLY.match(name)
        if match and cell["type"] == "TRELLIS_FF" and "out_data" in match.group(2) and position(cell):
            outputs[match.group(1)].append(position(cell))
    found = []
    for name, cell in cells.items():
        match = BUTTERFLY.match(name)
        if cell["type"] != "DP16KD" or not match or match.group(1) not in outputs:
            continue
        place = position(cell)
        if place is None:
            raise SurveyError("block RAM without a site: " + name)
        flops = outputs[match.group(1)]
        x = sorted(f[0] for f in flops)[len(flops) // 2]
        y = sorted(f[1] for f in flops)[len(flops) // 2]
        found.append((abs(place[0] - x) + abs(place[1] - y), match.group(1), place, (x, y)))
    if not found:
        raise SurveyError("no butterfly block RAM with placed output flip-flops")
    found.sort(key=lambda item: (-item[0], item[1], item[2]))
    lines = ["{:4d} {} X{}/Y{} from X{}/Y{}".format(d, n, p[0], p[1], c[0], c[1]) for d, n, p, c in found[:top]]
    lines.append("{} butterfly block RAMs, farthest {} tiles".format(len(found), found[0][0]))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    survey = sub.add_parser("paths")
    survey.add_argument("routed")
    survey.add_argument("delays")
    survey.add_argument("clock")
    survey.add_argument("--top", type=int, default=20)
    ram = sub.add_parser("rams")
    ram.add_argument("routed")
    ram.add_argument("--top", type=int, default=10)
    args = parser.parse_args(argv)
    sys.setrecursionlimit(200000)
    try:
        with open(args.routed) as handle:
            netlist = json.load(handle)
        if args.mode == "paths":
            lines = paths(netlist, load_net_delays(args.delays), args.clock, args.top)
        else:
            lines = rams(netlist, args.top)
    except (OSError, ValueError, KeyError, SurveyError) as error:
        print("layout_survey: " + str(error), file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
