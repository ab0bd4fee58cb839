# usage: python3 flow/pair_shell.py SHELL.json
import copy
import json
import sys

# nextpnr packs a flip-flop with the LUT that drives its data input, and where one LUT or carry
# output drives several flip-flops the first one it meets wins. Its order differs between the two
# variants, so the same shell flip-flop could be packed with its LUT in one and take the M input
# in the other, which the shell lock cannot hold. Every such flip-flop gets a LUT of its own
# here: a copy of the driving LUT, or a buffer behind a carry output.
BUFFER = "1010101010101010"

path = sys.argv[1]
netlist = json.load(open(path))
module = netlist["modules"]["rtsa_shell"]
cells = module["cells"]

drivers, loads = {}, {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if cell["port_directions"].get(port) == "output":
                drivers[bit] = (name, port)
            elif cell["type"] == "TRELLIS_FF" and port == "DI":
                loads.setdefault(bit, []).append(name)

next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int))
added = 0
for bit, flops in sorted(loads.items()):
    if bit not in drivers or len(flops) < 2:
        continue
    driver, port = drivers[bit]
    kind = cells[driver]["type"]
    if kind == "LUT4":
        own = sorted(flops)[1:]
    elif kind == "CCU2C":
        own = sorted(flops)
    else:
        continue
    for flop in own:
        if kind == "LUT4":
            lut = copy.deepcopy(cells[driver])
        else:
            lut = {"hide_name": 0, "type": "LUT4", "parameters": {"INIT": BUFFER}, "attributes": {},
                   "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                   "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"]}}
        lut["connections"]["Z"] = [next_bit]
        cells[flop + "_PAIR_LUT4"] = lut
        cells[flop]["connections"]["DI"] = [next_bit]
        module["netnames"][flop + "_PAIR_D"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1
        added += 1

# A flip-flop with a constant data input pairs with nextpnr's one constant driver, again the
# first one met, so each gets a constant LUT of its own.
for flop in sorted(name for name, cell in cells.items()
                   if cell["type"] == "TRELLIS_FF" and cell["connections"]["DI"][0] in ("0", "1")):
    level = cells[flop]["connections"]["DI"][0]
    cells[flop + "_PAIR_LUT4"] = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": 16 * level}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [next_bit]}}
    cells[flop]["connections"]["DI"] = [next_bit]
    module["netnames"][flop + "_PAIR_D"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
    next_bit += 1
    added += 1

with open(path, "w") as out:
    json.dump(netlist, out)
print("pair_shell: {} LUT4 added".format(added))
