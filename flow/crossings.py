# usage: RTSA_NET_DELAYS=DELAYS.json nextpnr-ecp5 ... --post-route flow/crossings.py
#        python3 flow/crossings.py ROUTED REPORT --delays DELAYS.json [--table TABLE]
import argparse
import fnmatch
import json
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
def load_report(path, delays_path):
    report = json.load(open(path))
    if not delays_path:
        raise CrossingError("no routed net delays (--delays, written by the post-route hook)")
    net_delay = {}
    for net in json.load(open(delays_path))["nets"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            net_delay[key] = max(endpoint["delay"], net_delay.get(key, 0.0))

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

    def wire(bit, arriving, domain, arrivals):
        for user, port in users.get(bit, []):
            delay = net_delay.get((user, port))
            if delay is None:
                missing.add((user, port))
                continue
            if user in arcs and port in arcs[user][0]:
                best = arrivals.setdefault((user, port), {})
                for key, (time, launch) in arriving.items():
                    if key not in best or time + delay > best[key][0]:
                        best[key] = (time + delay, launch)
            elif (user, port) in ends and ends[(user, port)][0] != domain[0]:
                for key, (time, launch) in arriving.items():
                    total = time + delay + max(SETUP, setup.get((user, port), 0.0))
                    crossing = (domain[0], ends[(user, port)][0], user, port, key)
                    if crossing not in found or total > found[crossing][0]:
                        found[crossing] = (total, launch, domain[1])

    for domain in sorted(set(starts.values())):
        arrivals = {}
        for (name, port), start_domain in starts.items():
            if start_domain != domain:
                continue
            bit = port_bit(cells[name], port)
            floor = CLOCK_TO_OUT.get(cells[name]["type"], 0.40)
            wire(bit, {group(name): (max(floor, clock_to_out.get(name, 0.0)), name)}, domain, arrivals)
        for name, port in order:
            worst = {}
            for in_port in arcs[name][0]:
                if (name, in_port) not in arrivals or not arc_exists(cells[name], in_port, port):
                    continue
                cell_delay = max(LOGIC, logic.get((name, in_port, port), 0.0))
                for key, (time, launch) in arrivals[(name, in_port)].items():
                    if key not in worst or time + cell_delay > worst[key][0]:
                        worst[key] = (time + cell_delay, launch)
            if worst:
                wire(port_bit(cells[name], port), worst, domain, arrivals)

    # dual-clock block RAM
    for name, cell in cells.items():
        if cell["type"] != "DP16KD":
            continue
        sides = [clock_of(cell, "DO" + side + "0", names) for side in "AB"]
        if sides[0] and sides[1] and sides[0][0] != sides[1][0]:
            found[(sides[0][0], sides[1][0], name, "RAM", group(name))] = (0.0, name, "rise")
    return found, missing, periods


# crossing table
def load_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5 or not all(fields[:5]):
                raise CrossingError("{}:{}: expected from, to, kind, cells, source and a note".format(path, number))
            if fields[2] not in BOUNDS:
                raise CrossingError("{}:{}: unknown kind {}".format(path, number, fields[2]))
            rows.append({"line": number, "from": fields[0], "to": fields[1], "kind": fields[2],
                         "cells": fields[3], "source": fields[4], "note": fields[5] if len(fields) > 5 else ""})
    if not rows:
        raise CrossingError(path + " lists no crossings")
    return rows


def faster(periods, source, target):
    return min(periods[source], periods[target])


BOUNDS = {
    "sync": lambda p, s, t: faster(p, s, t),
    "reset": lambda p, s, t: faster(p, s, t),
    "gray": lambda p, s, t: faster(p, s, t),
    "phase": lambda p, s, t: faster(p, s, t),
    "window": lambda p, s, t: p[t] / 2,
    "data": lambda p, s, t: 2 * p[t],
    "static": lambda p, s, t: 2 * p[t],
    "late": lambda p, s, t: 3 * p[t],
    "trailing": lambda p, s, t: 2 * p[t] - p[s],
    "ram": lambda p, s, t: None,
}


def matches(row, source, target, cell, launch):
    def pair(a, b):
        return fnmatch.fnmatchcase(a, row["from"]) and fnmatch.fnmatchcase(b, row["to"])
    if not (pair(source, target) or (row["kind"] == "ram" and pair(target, source))):
        return False
    return fnmatch.fnmatchcase(cell, row["cells"]) and fnmatch.fnmatchcase(launch, row["source"])


def check(found, missing, periods, rows):
    failures = []
    if missing:
        sample = ", ".join("{}.{}".format(*item) for item in sorted(missing)[:5])
        failures.append("{} inputs have no routed delay in the report, first {}".format(len(missing), sample))

    results = defaultdict(list)
    for (source, target, cell, port, _), (delay, launch, edge) in sorted(found.items()):
        row = next((r for r in rows if matches(r, source, target, cell, launch)), None)
        if row is None:
            failures.append("unlisted crossing {} -> {} at {}.{} from {}".format(
                source, target, cell, port, launch))
            continue
        results[row["line"]].append((delay, cell, port, launch, source, target))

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
            pairs[(hit[4], hit[5])].append(hit)
        for (source, target), pair_hits in sorted(pairs.items()):
            unknown = [d for d in (source, target) if d not in periods]
            if unknown and row["kind"] != "ram":
                failures.append("table line {}: no clock constraint for {}".format(row["line"], ", ".join(unknown)))
                continue
            bound = BOUNDS[row["kind"]](periods, source, target)
            worst = max(pair_hits)
            verdict = "ok"
            if bound is not None and worst[0] >= bound:
                verdict = "FAIL"
                failures.append("table line {}: {:.2f} ns at {}.{} from {} against {:.2f} ns".format(
                    row["line"], worst[0], worst[1], worst[2], worst[3], bound))
            skew = ""
            if row["kind"] == "gray":
                groups = defaultdict(list)
                for delay, cell, *_ in pair_hits:
                    groups[re.sub(r"\[\d+\]", "[]", cell)].append(delay)
                spread = max(max(g) - min(g) for g in groups.values())
                skew = " skew {:.2f}".format(spread)
                if spread >= periods[target]:
                    verdict = "FAIL"
                    failures.append("table line {}: pointer skew {:.2f} ns against {:.2f} ns".format(
                        row["line"], spread, periods[target]))
            lines.append("{:>4d} {:10s} {:10s} {:7s} {:5d} {:>7s} {:>7s}{} {}".format(
                row["line"], source, target, row["kind"], len(pair_hits),
                "{:.2f}".format(worst[0]) if row["kind"] != "ram" else "-",
                "{:.2f}".format(bound) if bound is not None else "-", skew, verdict))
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
    rows = load_table(arguments.table)
    sources = sorted({row["source"] for row in rows if row["source"] != "*"})
    found, missing, periods = find_crossings(cells, names, timing, sources)
    lines, failures = check(found, missing, periods, rows)
    print("line from       to         kind    paths   worst   bound")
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
