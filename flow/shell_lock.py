# usage: python3 flow/shell_lock.py ROUTED LOCK
#        python3 flow/shell_lock.py --check-boundary NETLIST
#        RTSA_SHELL_LOCK=LOCK nextpnr-ecp5 ... --pre-place flow/shell_lock.py
import json
import os
import re
import sys

SHELL_PREFIX = "u_shell."
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DQSBUFM"}
SHARED_CELLS = re.compile(r"^\$(PACKER_GND|PACKER_VCC|gbuf\$)")
NEIGHBOUR_LIMIT = 32
CORE_PREFIX = "u_core."
CLOCK_SOURCES = {"EHXPLLL", "CLKDIVF", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS"}
GENERATOR = ("make shell-lock: the wide variant placed and routed by flow/pnr.sh with SHELL_LOCK=none on "
             "LOCK_SEED, then flow/shell_lock.py on its routed design")


class LockError(Exception):
    pass


# Cells that nextpnr inserts while packing (carry feed-in and feed-out, for example) are
# numbered across the whole design, so their names differ between variants. They are keyed
# by their connections to cells already keyed, resolved outward in rounds. A carry feed cell
# belongs to the chain it sits in, and any other inserted cell to the shell when every such
# neighbour does. A shell cell is keyed by its shell neighbours only, because core names
# differ between the stand-in and the variants.
def cell_keys(cells, nets):
    keys = {name: name for name in cells if not name.startswith("$")}
    shell = {name: name.startswith(SHELL_PREFIX) for name in keys}
    pending = [name for name in cells if name.startswith("$") and not SHARED_CELLS.match(name)]
    while pending:
        resolved = {}
        for name in pending:
            links, owners, chain = [], set(), set()
            for port, net in cells[name]["ports"].items():
                members = nets.get(net, [])
                if len(members) > NEIGHBOUR_LIMIT:
                    continue
                for other, other_port in members:
                    if other != name and other in keys:
                        links.append(("{}={}.{}".format(port, keys[other], other_port), shell[other]))
                        owners.add(shell[other])
                        if port in ("FCI", "FCO"):
                            chain.add(shell[other])
            if links:
                in_shell = chain == {True} if chain else owners == {True}
                if in_shell:
                    links = [link for link in links if link[1]]
                suffix = name.rsplit("$", 1)[-1]
                key = "~{}[{}]".format(suffix, ",".join(sorted(link[0] for link in links)))
                resolved[name] = (key, in_shell)
        if not resolved:
            raise LockError("cannot key inserted cells: " + ", ".join(sorted(pending)[:5]))
        for name, (key, in_shell) in resolved.items():
            keys[name] = key
            shell[name] = in_shell
        pending = [name for name in pending if name not in resolved]
    return keys, shell


def lock_table(cells, nets):
    keys, shell = cell_keys(cells, nets)
    table = {}
    for name, cell in cells.items():
        if name not in keys or not (shell[name] or cell["type"] in IO_TYPES):
            continue
        key = keys[name]
        if key in table:
            raise LockError("two cells share the key " + key)
        table[key] = {"name": name, "type": cell["type"], "bel": cell["bel"]}
        # a flip-flop packed with the LUT that drives it takes DI, any other M
        if cell["type"] == "TRELLIS_FF":
            table[key]["data"] = "DI" if "DI" in cell["ports"] else "M"
    return table


# routed netlist
def read_routed(path):
    netlist = json.load(open(path))
    modules = [m for m in netlist["modules"].values() if m.get("cells")]
    if len(modules) != 1:
        raise LockError("{}: expected one module with cells, found {}".format(path, len(modules)))
    cells, nets = {}, {}
    for name, cell in modules[0]["cells"].items():
        ports = {}
        for port, bits in cell.get("connections", {}).items():
            if len(bits) == 1 and isinstance(bits[0], int):
                ports[port] = bits[0]
                nets.setdefault(bits[0], []).append((name, port))
        cells[name] = {"type": cell["type"], "bel": cell.get("attributes", {}).get("NEXTPNR_BEL"),
                       "ports": ports}
    return cells, nets


def extract(routed, lock):
    cells, nets = read_routed(routed)
    table = lock_table(cells, nets)
    unplaced = sorted(entry["name"] for entry in table.values() if not entry["bel"])
    if unplaced:
        raise LockError("unplaced cells in {}: {}".format(routed, ", ".join(unplaced[:5])))
    if not any(key.startswith(SHELL_PREFIX) for key in table):
        raise LockError("no {} cells in {}".format(SHELL_PREFIX, routed))
    # one cell a line, so that a new lock reads as a short diff
    with open(lock, "w") as out:
        out.write('{{\n "generated_by": {},\n "cells": {{\n'.format(json.dumps(GENERATOR)))
        out.write(",\n".join("  {}: {}".format(json.dumps(key), json.dumps(table[key], sort_keys=True))
                             for key in sorted(table)))
        out.write("\n }\n}\n")
    print("{} cells locked, {} of them I/O".format(
        len(table), sum(1 for entry in table.values() if entry["type"] in IO_TYPES)))


# shell and core boundary
# A LUT that drives a flip-flop is packed into one cluster with it, and such a pair split
# between a locked shell cell and a free core cell cannot be placed. Every net between shell
# and core must therefore leave a flip-flop. Clock nets are left out.
def side(name):
    if name.startswith(SHELL_PREFIX):
        return "shell"
    if name.startswith(CORE_PREFIX):
        return "core"
    return None


def boundary_nets(path):
    netlist = json.load(open(path))
    modules = [m for m in netlist["modules"].values()
               if m.get("attributes", {}).get("top") and m.get("cells")]
    if len(modules) != 1:
        raise LockError("{}: expected one top module with cells, found {}".format(path, len(modules)))
    drivers, users = {}, {}
    for name, cell in modules[0]["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if port not in directions:
                raise LockError("{}: {} has no direction for port {}".format(path, name, port))
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    users.setdefault(bit, []).append(name)

    crossing, clocks, faults = 0, 0, []
    for bit, (driver, driver_type, port) in sorted(drivers.items()):
        driver_side = side(driver)
        if driver_side is None:
            continue
        far = [user for user in users.get(bit, []) if side(user) not in (None, driver_side)]
        if not far:
            continue
        if driver_type in CLOCK_SOURCES:
            clocks += 1
            continue
        crossing += 1
        if driver_type != "TRELLIS_FF":
            faults.append("{} drives {} from {} {}.{}".format(
                driver_side, far[0], driver_type, driver, port))
    if crossing == 0:
        raise LockError("{}: no net between {} and {}".format(path, SHELL_PREFIX, CORE_PREFIX))
    return crossing, clocks, faults


def check_boundary(path):
    crossing, clocks, faults = boundary_nets(path)
    print("{} nets between shell and core, {} clock nets left out, {} not from a flip-flop".format(
        crossing, clocks, len(faults)))
    for line in faults:
        print("  " + line)
    return 1 if faults else 0


# pre-place
# Some of nextpnr's Python iterators lack __iter__, so they are walked by hand.
def walk(items):
    iterator = items if hasattr(items, "__next__") else items.__iter__()
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def design_cells(context):
    cells, nets = {}, {}
    for name, cell in walk(context.cells):
        ports = {}
        for port_name, port in walk(cell.ports):
            if port.net is not None:
                ports[port_name] = port.net.name
        cells[name] = {"type": cell.type, "bel": cell.bel, "ports": ports}
    for name, net in walk(context.nets):
        members = []
        if net.driver.cell is not None:
            members.append((net.driver.cell.name, net.driver.port))
        for user in walk(net.users):
            members.append((user.cell.name, user.port))
        nets[name] = members
    return cells, nets


def bind_all(context, lock_path):
    import nextpnrpy_ecp5 as nextpnr

    locked = json.load(open(lock_path))["cells"]
    cells, nets = design_cells(context)
    table = lock_table(cells, nets)

    missing = sorted(set(table) - set(locked))
    extra = sorted(set(locked) - set(table))
    problems = []
    if missing:
        problems.append("{} shell or I/O cells not in the lock, first {}".format(
            len(missing), ", ".join(missing[:5])))
    if extra:
        problems.append("{} locked cells not in the design, first {}".format(
            len(extra), ", ".join(extra[:5])))
    repacked = []
    for key in sorted(set(table) & set(locked)):
        if table[key]["type"] != locked[key]["type"]:
            problems.append("{} is {} in the design and {} in the lock".format(
                key, table[key]["type"], locked[key]["type"]))
        elif table[key].get("data") != locked[key].get("data"):
            repacked.append(key)
    if repacked:
        problems.append("{} flip-flops packed otherwise than in the lock (DI or M), first {}".format(
            len(repacked), ", ".join(repacked[:5])))
    if problems:
        raise LockError("; ".join(problems))

    # binding
    objects = {name: cell for name, cell in walk(context.cells)}
    bels = {str(bel) for bel in walk(context.getBels())}
    bound = 0
    for key in sorted(table):
        name, bel = table[key]["name"], locked[key]["bel"]
        cell = objects[name]
        if bel not in bels:
            raise LockError("{}: no BEL {} in this device".format(key, bel))
        if cell.bel is not None:
            if str(cell.bel) != bel:
                raise LockError("{} is already at {}, the lock says {}".format(key, cell.bel, bel))
            continue

        # A BEL attribute from the constraint file is bound by the placer itself, and binding
        # it here as well makes HeAP stop on a double binding.
        if "BEL" in cell.attrs:
            if str(cell.attrs["BEL"]) != bel:
                raise LockError("{} is constrained to {}, the lock says {}".format(
                    key, cell.attrs["BEL"], bel))
            continue
        if not context.isValidBelForCellType(cell.type, bel):
            raise LockError("{} of type {} cannot sit at {}".format(name, cell.type, bel))
        if not context.checkBelAvail(bel):
            raise LockError("{} is taken, cannot bind {}".format(bel, name))
        context.bindBel(bel, cell, nextpnr.STRENGTH_LOCKED)
        bound += 1
    print("shell lock: {} cells bound, {} placed or constrained already".format(
        bound, len(table) - bound))


# nextpnr runs its scripts as __main__ with ctx defined
if "ctx" in globals():
    lock_path = os.environ.get("RTSA_SHELL_LOCK")
    if not lock_path:
        raise LockError("RTSA_SHELL_LOCK is not set")
    bind_all(ctx, lock_path)
elif __name__ == "__main__":
    try:
        if len(sys.argv) == 3 and sys.argv[1] == "--check-boundary":
            sys.exit(check_boundary(sys.argv[2]))
        if len(sys.argv) != 3:
            raise LockError("usage: shell_lock.py ROUTED LOCK or shell_lock.py --check-boundary NETLIST")
        extract(sys.argv[1], sys.argv[2])
    except (LockError, OSError, ValueError, KeyError) as error:
        sys.exit("shell_lock: " + str(error))
