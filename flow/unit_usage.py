# usage: python3 flow/unit_usage.py NETLIST.json [--variant wide|narrow]
# Counts the cells of a synthesized design by unit of the requirements' unit table, from the
# instance path at the front of each cell name. A CCU2C counts as two LUT4 and a
# TRELLIS_DPR16X4 (16x4 LUT RAM) is listed apart.
import argparse
import collections
import json
import re
import sys

# unit table: name, instance path patterns, estimate per unit (wide, narrow) as LUT4, EBR, MULT, count
UNITS = [
    ("ADC input, deskew, overlap framer", [r"u_shell\.u_capture_[ab]", r"u_shell\.u_capture_dp",
                                           r"u_core\.g_input\[\d\]\.u_framer"],
     (1400, 1400), (4, 4), (0, 0), (2, 2)),
    ("8,192-point real forward FFT", [r"u_core\.g_input\[\d\]\.u_spectrum"], (12000, 12000), (30, 30), (36, 36), (2, 2)),
    ("Bin select, window multiply", [r"u_core\.g_input\[\d\]\.u_band_select"], (1500, 1500), (6, 6), (4, 4), (2, 2)),
    ("Inverse FFT with magnitude", [r"u_core\.g_input\[\d\]\.u_band_ifft"], (4000, 3000), (10, 6), (14, 11), (2, 2)),
    ("Trigger engine with band contexts", [r"u_core\.g_input\[\d\]\.u_trigger_engine", r"u_core\.u_trigger_arbiter"],
     (700, 1500), (0, 0), (0, 0), (2, 2)),
    ("Pretrigger buffer, record packer", [r"u_core\.u_pretrigger", r"u_core\.u_packer"], (400, 250), (8, 2), (0, 0), (4, 16)),
    ("SDRAM controller, capture and readout DMA", [r"u_shell\.u_sdram", r"u_shell\.u_dma", r"u_shell\.u_rdo_request",
                                                   r"u_shell\.u_closed_event", r"u_shell\.u_closed_dropped"],
     (3900, 3900), (8, 8), (0, 0), (1, 1)),
    ("Gigabit MAC, UDP host port, register bus", [r"u_shell\.u_mac", r"u_shell\.u_host", r"u_shell\.u_rb_arbiter",
                                                  r"u_shell\.u_jtag", r"u_shell\.u_regs", r"u_core\.u_core_config"],
     (4500, 4500), (10, 10), (0, 0), (1, 1)),
    ("Timestamp, trigger I/O, clock monitor, resets", [r"u_shell", r"u_core"], (1200, 1200), (0, 0), (0, 0), (1, 1)),
]


def unit_of(name):
    for index, (_, patterns, *_rest) in enumerate(UNITS):
        for pattern in patterns:
            if re.match(pattern + r"(\.|$)", name):
                return index
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--variant", choices=["wide", "narrow"], default="wide")
    args = parser.parse_args()
    column = 0 if args.variant == "wide" else 1

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"unit_usage: expected one top module, found {tops}")
    cells = design["modules"][tops[0]]["cells"]

    counts = [collections.Counter() for _ in UNITS]
    unplaced = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in ("$scopeinfo",):
            continue
        path = name.rsplit(".", 1)[0] if "." in name else ""
        index = unit_of(path)
        if index is None:
            unplaced[kind] += 1
            continue
        counts[index][kind] += 1

    print("| Unit | Count | LUT4 | LUT RAM (DPR16X4) | FF | EBR | MULT | Table LUT4 | Table EBR | Table MULT |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    total = collections.Counter()
    for (title, _, luts, rams, mults, number), count in zip(UNITS, counts):
        lut4 = count["LUT4"] + 2 * count["CCU2C"]
        n = number[column]
        print(f"| {title} | {n} | {lut4:,} | {count['TRELLIS_DPR16X4']:,} | {count['TRELLIS_FF']:,} | "
              f"{count['DP16KD']} | {count['MULT18X18D']} | {n * luts[column]:,} | {n * rams[column]} | "
              f"{n * mults[column]} |")
        total.update(count)
        total["table_lut"] += n * luts[column]
        total["table_ram"] += n * rams[column]
        total["table_mult"] += n * mults[column]
    lut4 = total["LUT4"] + 2 * total["CCU2C"]
    print(f"| Total | | {lut4:,} | {total['TRELLIS_DPR16X4']:,} | {total['TRELLIS_FF']:,} | {total['DP16KD']} | "
          f"{total['MULT18X18D']} | {total['table_lut']:,} | {total['table_ram']} | {total['table_mult']} |")
    if unplaced:
        print(f"unit_usage: cells outside every unit: {dict(unplaced)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
