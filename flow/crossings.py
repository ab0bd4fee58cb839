# usage: RTSA_NET_DELAYS=DELAYS.json nextpnr-ecp5 ... --post-route flow/crossings.py
#        python3 flow/crossings.py ROUTED REPORT --delays DELAYS.json [--table TABLE]
import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

# Floors under the figures taken from the report's own paths, in ns. The report only shows
# the arcs on its critical paths, so an arc it never shows gets the floor.
CLOCK_TO_OUT = {"TRELLIS_FF": 0.40, "DP16KD": 4.30, "MULT18X18D": 4.30, "TRELLIS_COMB": 1.00,
                "IOLOGIC": 0.40, "SIOLOGIC": 0.40}
SETUP = 0.30
LOGIC = 0.40

# Minimum cell delays, the fast figures of the Trellis timing database for speed grade 8.
# Routing keeps the single routed figure that nextpnr gives for each net.
CLOCK_TO_OUT_MIN = {"TRELLIS_FF": 0.33, "DP16KD": 0.68, "MULT18X18D": 0.48, "TRELLIS_COMB": 0.71,
                    "IOLOGIC": 0.35, "SIOLOGIC": 0.35}
LOGIC_MIN = 0.14
CARRY_MIN = 0.05

# clock and phase windows
MARGIN = 0.50
RELATED = {"phase", "window"}

COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW"}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK"}
RAM_PORT = re.compile(r"^(DI|AD|DO|CS|CE|OCE|WE|RST)([AB])\d*$")


class CrossingError(Exception):
    pass


def domain_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name[len("u_shell."):] if name.startswith("u_shell.") else name


# netlist
def load_netlist(path):
    netlist = json.load(open(path))
    modules = [m for m in netlist["modules"].values() if m.get("cells")]
    if len(modules) != 1:
        raise CrossingError("{}: expected one module with cells".format(path))
    module = modules[0]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)
    return module["cells"], names


def port_bit(cell, port):
    bits = cell.get("connections", {}).get(port, [])
    return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None


# timing report
# The figures in the report's detailed net timings are arrival times from the launching
# clock edge, not net delays, so the delay of every routed net comes from the file that the
# post-route hook below writes.
def load_net_delays(delays_path):
    """(cell, port) -> routed delay of the net into it, from the post-route hook's file."""
    net_delay = {}
    for net in json.load(open(delays_path))["nets"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            net_delay[key] = max(endpoint["delay"], net_delay.get(key, 0.0))
    return net_delay


def load_report(path, delays_path):
    report = json.load(open(path))
    if not delays_path:
        raise CrossingError("no routed net delays (--delays, written by the post-route hook)")
    net_delay = load_net_delays(delays_path)

    periods = {}
    for clock, figures in report.get("fmax", {}).items():
        periods[clock] = 1000.0 / figures["constraint"]

    clock_to_out, setup, logic = {}, {}, {}
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            cell, delay = step["from"]["cell"], step["delay"]
            if step["type"] == "clk-to-q":
                clock_to_out[cell] = max(delay, clock_to_out.get(cell, 0.0))
            elif step["type"] == "setup":
                setup[(cell, step["to"]["port"])] = delay
            elif step["type"] == "logic":
                key = (cell, step["from"]["port"], step["to"]["port"])
                logic[key] = max(delay, logic.get(key, 0.0))
    return net_delay, periods, clock_to_out, setup, logic


# sequential elements
def clock_of(cell, port, names):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        clock = "CLK"
    elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
        clock = "WCK"
    elif kind == "DP16KD":
        match = RAM_PORT.match(port)
        clock = "CLK" + match.group(2) if match else None
    elif kind == "MULT18X18D":
        clock = "CLK0"
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clock = "CLK"
    else:
        return None
    bit = port_bit(cell, clock) if clock else None
    if bit is None:
        return None
    edge = "fall" if cell["parameters"].get("CLKMUX", "").strip() == "INV" else "rise"
    return domain_of_bit(bit, names), edge


# A clock net carries several names (a bus alias such as domain_clk[0] beside wclk_a, the
# global buffer's name), so the plainest one names the domain.
def domain_of_bit(bit, names):
    candidates = [domain_name(name) for name in names.get(bit, [])]
    if not candidates:
        return "?"
    return sorted(candidates, key=lambda n: ("$" in n, "[" in n, "." in n, len(n), n))[0]


def classify(cells, names):
    starts, ends = {}, {}
    for name, cell in cells.items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        dpram = kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
        if kind in COMBINATIONAL and not dpram:
            continue
        for port, direction in directions.items():
            if port in CLOCK_PORTS:
                continue
            domain = clock_of(cell, port, names)
            if domain is None:
                continue
            if dpram:
                if direction == "output" and port == "F":
                    starts[(name, port)] = domain
                elif direction == "input" and (port.startswith("WD") or port.startswith("WAD") or port == "WRE"):
                    ends[(name, port)] = domain
            elif direction == "output":
                starts[(name, port)] = domain
            elif direction == "input":
                ends[(name, port)] = domain
    return starts, ends


def combinational_arcs(cells):
    arcs = {}
    for name, cell in cells.items():
        kind = cell["type"]
        dpram = kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
        if kind not in COMBINATIONAL:
            continue
        directions = cell.get("port_directions", {})
        inputs = [p for p, d in directions.items() if d == "input" and p not in CLOCK_PORTS]
        outputs = [p for p, d in directions.items() if d == "output"]
        if dpram:
            inputs = [p for p in inputs if p in ("A", "B", "C", "D")]
            outputs = [p for p in outputs if p == "F"]
        arcs[name] = (inputs, outputs)
    return arcs


# F and FCO come from the LUT inputs and the carry, OFX from the wide-function mux inputs as
# well. Joining every input to every output would close false loops through paired slices.
def arc_exists(cell, in_port, out_port):
    if cell["type"] != "TRELLIS_COMB" or cell["parameters"].get("MODE") == "RAMW_BLOCK":
        return True
    if out_port in ("F", "FCO"):
        return in_port in ("A", "B", "C", "D", "FCI")
    return in_port != "FCI"


# ordered by output pin, because paired slice cells feed each other through different pins
def topological(cells, arcs, users):
    feeds = defaultdict(set)
    nodes = [(name, port) for name, (_, outputs) in arcs.items() for port in outputs]
    indegree = {node: 0 for node in nodes}
    for name, port in nodes:
        bit = port_bit(cells[name], port)
        for other, other_port in users.get(bit, []):
            if other not in arcs or other_port not in arcs[other][0]:
                continue
            for out in arcs[other][1]:
                target = (other, out)
                if arc_exists(cells[other], other_port, out) and target not in feeds[(name, port)]:
                    feeds[(name, port)].add(target)
                    indegree[target] += 1
    order = [node for node, count in indegree.items() if count == 0]
    for node in order:
        for target in feeds[node]:
            indegree[target] -= 1
            if indegree[target] == 0:
                order.append(target)
    if len(order) != len(nodes):
        raise CrossingError("combinational loop through {} cell outputs".format(len(nodes) - len(order)))
    return order


def find_crossings(cells, names, timing, sources=()):
    net_delay, periods, clock_to_out, setup, logic = timing
    starts, ends = classify(cells, names)
    arcs = combinational_arcs(cells)
    users = defaultdict(list)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                bit = port_bit(cell, port)
                if bit is not None:
                    users[bit].append((name, port))
    order = topological(cells, arcs, users)

    # Launches are kept apart by the source patterns they match, so that an endpoint fed by
    # two mechanisms in one domain gives one crossing for each.
    groups = {}

    def group(launch):
        if launch not in groups:
            groups[launch] = tuple(fnmatch.fnmatchcase(launch, pattern) for pattern in sources)
        return groups[launch]

    found = {}
    missing = set()

    def merge(target, arriving, late_delay, early_delay):
        for key, (late, late_launch, early, early_launch) in arriving.items():
            entry = target.setdefault(key, [0.0, None, float("inf"), None])
            if late + late_delay > entry[0]:
                entry[0:2] = [late + late_delay, late_launch]
            if early + early_delay < entry[2]:
                entry[2:4] = [early + early_delay, early_launch]

    # An arrival is (latest, its launch, earliest, its launch) per source group.
    def wire(bit, arriving, domain, arrivals):
        for user, port in users.get(bit, []):
            delay = net_delay.get((user, port))
            if delay is None:
                missing.add((user, port))
                continue
            if user in arcs and port in arcs[user][0]:
                merge(arrivals.setdefault((user, port), {}), arriving, delay, delay)
            elif (user, port) in ends and ends[(user, port)][0] != domain[0]:
                crossing = (domain[0], ends[(user, port)][0], user, port, domain[1])
                setup_time = max(SETUP, setup.get((user, port), 0.0))
                capture = ends[(user, port)][1]
                for key, (late, late_launch, early, early_launch) in arriving.items():
                    entry = found.setdefault(crossing + (key,), [0.0, None, float("inf"), None, 0.0, capture])
                    if late + delay + setup_time > entry[0] + entry[4]:
                        entry[0:2] = [late + delay, late_launch]
                        entry[4] = setup_time
                    if early + delay < entry[2]:
                        entry[2:4] = [early + delay, early_launch]

    for domain in sorted(set(starts.values())):
        arrivals = {}
        for (name, port), start_domain in starts.items():
            if start_domain != domain:
                continue
            bit = port_bit(cells[name], port)
            kind = cells[name]["type"]
            late = max(CLOCK_TO_OUT.get(kind, 0.40), clock_to_out.get(name, 0.0))
            early = CLOCK_TO_OUT_MIN.get(kind, 0.33)
            wire(bit, {group(name): (late, name, early, name)}, domain, arrivals)
        for name, port in order:
            outputs = {}
            for in_port in arcs[name][0]:
                if (name, in_port) not in arrivals or not arc_exists(cells[name], in_port, port):
                    continue
                late = max(LOGIC, logic.get((name, in_port, port), 0.0))
                early = CARRY_MIN if in_port == "FCI" else LOGIC_MIN
                merge(outputs, arrivals[(name, in_port)], late, early)
            if outputs:
                wire(port_bit(cells[name], port), outputs, domain, arrivals)

    # dual-clock block RAM
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        sides = [clock_of(cell, "DO" + side + "0", names) for side in "AB"]
        if sides[0] and sides[1] and sides[0][0] != sides[1][0]:
            found[(sides[0][0], sides[1][0], name, "RAM", "rise", group(name))] = [0.0, name, 0.0, name, 0.0, "rise"]
    return found, missing, periods


# crossing table
def load_table(path):
    rows, skews = [], []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "skew":
                try:
                    figure = float(fields[3])
                except (IndexError, ValueError):
                    raise CrossingError("{}:{}: expected skew, from, to and a figure in ns".format(path, number))
                skews.append({"line": number, "from": fields[1], "to": fields[2], "ns": figure})
                continue
            if len(fields) < 5 or not all(fields[:5]):
                raise CrossingError("{}:{}: expected from, to, kind, cells, source and a note".format(path, number))
            if fields[2] not in BOUNDS:
                raise CrossingError("{}:{}: unknown kind {}".format(path, number, fields[2]))
            source, _, edge = fields[0].partition("@")
            if edge not in ("", "rise", "fall"):
                raise CrossingError("{}:{}: unknown edge {}".format(path, number, edge))
            if fields[2] == "window" and edge != "fall":
                raise CrossingError("{}:{}: a window row needs a falling-edge source (@fall)".format(path, number))
            rows.append({"line": number, "from": source, "edge": edge, "to": fields[1], "kind": fields[2],
                         "cells": fields[3], "source": fields[4], "note": fields[5] if len(fields) > 5 else ""})
    if not rows:
        raise CrossingError(path + " lists no crossings")
    return rows, skews


def faster(periods, source, target):
    return min(periods[source], periods[target])


BOUNDS = {
    "sync": lambda p, s, t: faster(p, s, t),
    "reset": lambda p, s, t: faster(p, s, t),
    "gray": lambda p, s, t: faster(p, s, t),
    "phase": lambda p, s, t: p[t] - MARGIN,
    "window": lambda p, s, t: p[t] - MARGIN,
    "data": lambda p, s, t: 2 * p[t],
    "static": lambda p, s, t: 2 * p[t],
    "late": lambda p, s, t: 3 * p[t],
    "trailing": lambda p, s, t: 2 * p[t] - p[s],
    "ram": lambda p, s, t: None,
}


def matches(row, source, target, cell, launch, edge):
    def pair(a, b):
        return fnmatch.fnmatchcase(a, row["from"]) and fnmatch.fnmatchcase(b, row["to"])
    if row["kind"] == "ram":
        if not (pair(source, target) or pair(target, source)):
            return False
    elif not pair(source, target) or row["edge"] not in ("", edge):
        return False
    return fnmatch.fnmatchcase(cell, row["cells"]) and fnmatch.fnmatchcase(launch, row["source"])


def skew_between(skews, source, target):
    for entry in skews:
        for a, b in ((source, target), (target, source)):
            if fnmatch.fnmatchcase(a, entry["from"]) and fnmatch.fnmatchcase(b, entry["to"]):
                return entry["ns"]
    return None


# Phase and window crossings are captured between two edges of a related clock, whose
# rising edges coincide. The arrival counts from the last capture edge at or before the
# launch, so a falling-edge launch or capture moves it by half a period, and the skew is
# taken against the path on both sides.
def window_verdict(row, periods, source, edge, target, capture, skew, latest, earliest):
    launch_time = periods[source] / 2 if edge == "fall" else 0.0
    first_capture = periods[target] / 2 if capture == "fall" else 0.0
    offset = launch_time - first_capture - math.floor((launch_time - first_capture) / periods[target]) * periods[target]
    late = offset + latest + skew
    early = offset + earliest - skew
    high = BOUNDS[row["kind"]](periods, source, target)
    problems = []
    if late > high:
        problems.append("arrival {:.2f} ns after {:.2f} ns".format(late, high))
    if early < MARGIN:
        problems.append("arrival {:.2f} ns before {:.2f} ns".format(early, MARGIN))
    text = " skew {:.2f} arrival {:.2f}..{:.2f} in {:.2f}..{:.2f}".format(skew, early, late, MARGIN, high)
    return text, problems


def check(found, missing, periods, rows, skews=()):
    failures = []
    if missing:
        sample = ", ".join("{}.{}".format(*item) for item in sorted(missing)[:5])
        failures.append("{} inputs have no routed delay in the report, first {}".format(len(missing), sample))

    results = defaultdict(list)
    # the latest arrival is checked with its setup time, except in a window, whose margin holds it
    for (source, target, cell, port, edge, _), entry in sorted(found.items()):
        arrival, launch, earliest, early_launch, setup_time, capture = entry
        row = next((r for r in rows if matches(r, source, target, cell, launch, edge)), None)
        if row is None:
            failures.append("unlisted crossing {} -> {} at {}.{} from {}{}".format(
                source, target, cell, port, launch, " (falling edge)" if edge == "fall" else ""))
            continue
        latest = arrival if row["kind"] in RELATED else arrival + setup_time
        results[row["line"]].append((latest, cell, port, launch, source, target, edge, earliest, early_launch,
                                     capture))

    lines = []
    for row in rows:
        hits = results.get(row["line"], [])
        if not hits:
            failures.append("table line {} ({} -> {}, {}) matches no crossing".format(
                row["line"], row["from"], row["to"], row["cells"]))
            continue
        # a row with a domain pattern can cover several clock pairs, each with its own bound
        pairs = defaultdict(list)
        for hit in hits:
            pairs[(hit[4], hit[6], hit[5], hit[9])].append(hit)
        for (source, edge, target, capture), pair_hits in sorted(pairs.items()):
            unknown = [d for d in (source, target) if d not in periods]
            if unknown and row["kind"] != "ram":
                failures.append("table line {}: no clock constraint for {}".format(row["line"], ", ".join(unknown)))
                continue
            worst = max(pair_hits)
            least = min(pair_hits, key=lambda hit: hit[7])
            name = source + ("@fall" if edge == "fall" else "")
            verdict = "ok"
            extra = ""
            bound = BOUNDS[row["kind"]](periods, source, target)
            if row["kind"] in RELATED:
                skew = skew_between(skews, source, target)
                if skew is None:
                    failures.append("table line {}: no skew given for {} and {}".format(row["line"], source, target))
                    continue
                extra, problems = window_verdict(row, periods, source, edge, target, capture, skew, worst[0],
                                                 least[7])
                if problems:
                    verdict = "FAIL"
                    failures.append("table line {}: {} at {}.{} from {}".format(
                        row["line"], " and ".join(problems), worst[1], worst[2], worst[3]))
            elif bound is not None and worst[0] >= bound:
                verdict = "FAIL"
                failures.append("table line {}: {:.2f} ns at {}.{} from {} against {:.2f} ns".format(
                    row["line"], worst[0], worst[1], worst[2], worst[3], bound))
            if row["kind"] == "gray":
                groups = defaultdict(list)
                for delay, cell, *_ in pair_hits:
                    groups[re.sub(r"\[\d+\]", "[]", cell)].append(delay)
                spread = max(max(g) - min(g) for g in groups.values())
                extra = " skew {:.2f}".format(spread)
                if spread >= periods[target]:
                    verdict = "FAIL"
                    failures.append("table line {}: pointer skew {:.2f} ns against {:.2f} ns".format(
                        row["line"], spread, periods[target]))
            ram = row["kind"] == "ram"
            lines.append("{:>4d} {:10s} {:10s} {:7s} {:5d} {:>7s} {:>7s} {:>7s}{} {}".format(
                row["line"], name, target + ("@fall" if capture == "fall" else ""), row["kind"], len(pair_hits),
                "-" if ram else "{:.2f}".format(least[7]), "-" if ram else "{:.2f}".format(worst[0]),
                "{:.2f}".format(bound) if bound is not None else "-", extra, verdict))
    return lines, failures


def main(arguments):
    cells, names = load_netlist(arguments.routed)
    timing = load_report(arguments.report, arguments.delays)
    bits = {name: bit for bit, aliases in names.items() for name in aliases}
    periods = {}
    for clock, period in timing[1].items():
        domain = domain_of_bit(bits[clock], names) if clock in bits else domain_name(clock)
        periods[domain] = period
    timing = (timing[0], periods) + timing[2:]
    rows, skews = load_table(arguments.table)
    sources = sorted({row["source"] for row in rows if row["source"] != "*"})
    found, missing, periods = find_crossings(cells, names, timing, sources)
    lines, failures = check(found, missing, periods, rows, skews)
    print("line from       to         kind    paths   least   worst   bound")
    for line in lines:
        print(line)
    for failure in failures:
        print("error: " + failure)
    endpoints = {key[:4] for key in found}
    print("{} crossing endpoints, {} failures".format(len(endpoints), len(failures)))
    return 1 if failures else 0


# post-route hook
def walk(items):
    iterator = items if hasattr(items, "__next__") else items.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def write_delays(context, path):
    nets = []
    for name, net in walk(context.nets):
        if net.driver.cell is None:
            continue
        endpoints = [{"cell": user.cell.name, "port": user.port,
                      "delay": context.getDelayNS(context.getNetinfoRouteDelay(net, user))}
                     for user in walk(net.users)]
        nets.append({"net": name, "driver": net.driver.cell.name, "port": net.driver.port,
                     "endpoints": endpoints})
    with open(path, "w") as out:
        json.dump({"nets": nets}, out)


if "ctx" in globals():
    target = os.environ.get("RTSA_NET_DELAYS")
    if not target:
        raise CrossingError("RTSA_NET_DELAYS is not set")
    write_delays(ctx, target)
elif __name__ == "__main__":
    parser = argparse.ArgumentParser(description="post-route clock crossing bounds")
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--delays", required=True)
    parser.add_argument("--table", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "constraints", "crossings.tsv"))
    try:
        sys.exit(main(parser.parse_args()))
    except (CrossingError, OSError, ValueError, KeyError) as error:
        sys.exit("crossings: " + str(error))
