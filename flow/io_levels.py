# usage: python3 flow/io_levels.py NETLIST.json [--match TEXT] [--max LEVELS] [--into TEXT ...]
import argparse
import json
import re
import sys

LOGIC = {"LUT4", "CCU2C", "L6MUX21", "PFUMX"}


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        sys.exit("io_levels: {} holds no single top module".format(path))
    return tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--match", default="")
    parser.add_argument("--max", type=int, default=0)
    parser.add_argument("--into", action="append", default=[],
                        help="also list the levels in front of the fabric registers named so")
    args = parser.parse_args()

    top = load(args.netlist)
    cells = top["cells"]
    drivers, users = {}, {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                else:
                    users.setdefault(bit, []).append((name, port))

    # longest logic chain back to a register, memoised per cell
    back = {}

    def levels_back(bit, stack=()):
        if isinstance(bit, str):
            return -1, "constant"
        if bit not in drivers:
            return 0, "port"
        name, _ = drivers[bit]
        kind = cells[name]["type"]
        if kind not in LOGIC:
            return 0, name
        if name in back:
            return back[name]
        if name in stack:
            sys.exit("io_levels: combinational loop at " + name)
        worst = (-1, "constant")
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) != "input":
                continue
            for source in bits:
                found = levels_back(source, stack + (name,))
                if found[0] > worst[0]:
                    worst = found
        back[name] = (max(worst[0], 0) + 1, worst[1])
        return back[name]

    def levels_into(cell):
        ports = [port for port in ("DI", "CE") if port in cell["connections"]]
        return max(levels_back(cell["connections"][port][0]) for port in ports)

    forward = {}

    def levels_forward(bit, stack=()):
        worst = (0, "nothing")
        for name, port in users.get(bit, []):
            kind = cells[name]["type"]
            if kind not in LOGIC:
                found = (0, name)
            elif name in forward:
                found = forward[name]
            else:
                if name in stack:
                    sys.exit("io_levels: combinational loop at " + name)
                deepest = (0, "nothing")
                for out_port, bits in cells[name]["connections"].items():
                    if cells[name]["port_directions"].get(out_port) != "output":
                        continue
                    for sink in bits:
                        deeper = levels_forward(sink, stack + (name,))
                        if deeper[0] >= deepest[0]:
                            deepest = deeper
                found = forward[name] = (deepest[0] + 1, deepest[1])
            if found[0] >= worst[0]:
                worst = found
        return worst

    # Output registers are traced back from their data and enable inputs to the last register,
    # input registers forward to the first register or block RAM, grouped by name without the bit.
    groups = {}

    def add(group, direction, found):
        entry = groups.setdefault(group, [direction, 0, found])
        entry[1] += 1
        if found[0] >= entry[2][0]:
            entry[2] = found

    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        if cell["type"] != "TRELLIS_FF" or "syn_useioff" not in attributes or args.match not in name:
            continue
        direction = attributes.get("ioff_dir", "output")
        if direction == "output":
            found = levels_into(cell)
        else:
            found = levels_forward(cell["connections"]["Q"][0])
        add(re.sub(r"\[\d+\]", "[*]", name), direction, found)

    if not groups:
        sys.exit("io_levels: no I/O register matches '{}'".format(args.match))

    # fabric registers in front of the pads, listed only
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or "syn_useioff" in cell.get("attributes", {}):
            continue
        if not any(text in name for text in args.into):
            continue
        add(re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name), "fabric", levels_into(cell))

    failed = False
    print("{:<8} {:>5} {:>7}  {:<50} {}".format("register", "count", "levels", "name", "far end"))
    for group in sorted(groups):
        direction, count, (levels, end) = groups[group]
        failed |= direction != "fabric" and levels > args.max
        print("{:<8} {:>5} {:>7}  {:<50} {}".format(direction, count, levels, group, end))
    if failed:
        print("io_levels: more than {} LUT levels on a path of an I/O register".format(args.max))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
