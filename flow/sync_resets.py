"""Synchronous set/reset nets of fewer flip-flops than a logic tile holds.

usage: python3 flow/sync_resets.py steps STEM
       python3 flow/sync_resets.py select GATES.json SELECTION.txt
       python3 flow/sync_resets.py check NETLIST.json [--prefix u_core.]

The eight flip-flops of an ECP5 logic tile share one set/reset signal and its inversion
("Floorplan", Slice rules). A synchronous set or reset that Yosys infers from a saturation or a
rounding clamp drives one to a few flip-flops, and each such net then takes a tile of its own. In
a full core the placer's legaliser found no free tile near such a flip-flop and put it 40 columns
and 40 rows away from the logic that drives it, and clk_dp missed on that route.

steps   prints the Yosys commands that go between `synth_ecp5 -run begin:map_ffs` and
        `synth_ecp5 -run map_ffs:`, writing STEM.json and STEM.sel.
select  reads the gate-level cells of synth_ecp5 up to map_ffs (write_json -selected of the
        $_SDFF*, $_SDFFE* and $_SDFFCE* cells) and writes, in the format of Yosys
        select -write, every cell whose reset net and polarity serve fewer than eight of them.
        `dffunmap -srst-only` then turns their set or reset into logic in front of the data
        input, which the LUT mapping takes into the data cone.
check   reads a mapped netlist and fails when a TRELLIS_FF under the prefix has a synchronous
        set/reset net, with its inversion, that serves fewer than eight flip-flops.
"""
import argparse
import collections
import json
import pathlib
import sys

TILE_FFS = 8


class NetlistError(Exception):
    pass


def gate_groups(netlist):
    groups = collections.defaultdict(list)
    for module_name, module in netlist["modules"].items():
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if not kind.startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
                raise NetlistError("not a synchronous-reset flip-flop: {} ({})".format(name, kind))
            fields = kind.split("_")
            if len(fields) < 4 or len(fields[2]) < 3:
                raise NetlistError("unknown flip-flop type " + kind)
            reset = cell["connections"].get("R")
            if not reset or len(reset) != 1:
                raise NetlistError("no reset connection on " + name)
            groups[(module_name, str(reset[0]), fields[2][1])].append(name)
    return groups


def small_gate_cells(netlist):
    cells = []
    for (module_name, _, _), names in sorted(gate_groups(netlist).items()):
        if len(names) < TILE_FFS:
            cells.extend(module_name + "/" + name for name in sorted(names))
    return cells


def steps(stem):
    script = pathlib.Path(__file__).resolve()
    return "\n".join([
        "select t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*",
        "write_json -selected {}.json".format(stem),
        "select -clear",
        "!python3 {} select {}.json {}.sel".format(script, stem, stem),
        "select -read {}.sel".format(stem),
        "dffunmap -srst-only",
        "select -clear",
    ])


def small_mapped_nets(netlist, prefix):
    modules = netlist["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
    if len(tops) != 1:
        raise NetlistError("expected one top module, found {}".format(len(tops)))
    cells = modules[tops[0]]["cells"]
    groups = collections.defaultdict(list)
    flops = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not name.startswith(prefix):
            continue
        flops += 1
        params = cell.get("parameters", {})
        if params.get("SRMODE", "LSR_OVER_CE") == "ASYNC":
            continue
        lsr = cell["connections"].get("LSR")
        if not lsr or isinstance(lsr[0], str):
            continue
        groups[(lsr[0], params.get("LSRMUX", "LSR"))].append(name)
    if flops == 0:
        raise NetlistError("no TRELLIS_FF under prefix " + repr(prefix))
    small = {key: names for key, names in groups.items() if len(names) < TILE_FFS}
    return flops, groups, small


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    sub.add_parser("steps").add_argument("stem")
    select = sub.add_parser("select")
    select.add_argument("gates")
    select.add_argument("selection")
    check = sub.add_parser("check")
    check.add_argument("netlist")
    check.add_argument("--prefix", default="u_core.")
    args = parser.parse_args(argv)

    if args.mode == "steps":
        print(steps(args.stem))
        return 0
    try:
        if args.mode == "select":
            with open(args.gates) as handle:
                netlist = json.load(handle)
            cells = small_gate_cells(netlist)
            with open(args.selection, "w") as handle:
                handle.writelines(cell + "\n" for cell in cells)
            total = sum(len(names) for names in gate_groups(netlist).values())
            print("sync_resets: {} of {} synchronous-reset flip-flops on nets of fewer than {} "
                  "get their reset as logic".format(len(cells), total, TILE_FFS))
            return 0
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        flops, groups, small = small_mapped_nets(netlist, args.prefix)
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print("sync_resets: " + str(error), file=sys.stderr)
        return 1

    synced = sum(len(names) for names in groups.values())
    print("sync_resets: {} flip-flops under {}, {} on {} synchronous set/reset nets, {} nets of "
          "fewer than {}".format(flops, args.prefix, synced, len(groups), len(small), TILE_FFS))
    for (net, mux), names in sorted(small.items(), key=lambda item: sorted(item[1])[0]):
        print("  net {} ({}), {} flip-flops: {}".format(net, mux, len(names), sorted(names)[0]))
    return 1 if small else 0


if __name__ == "__main__":
    sys.exit(main())
