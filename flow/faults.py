import argparse
import concurrent.futures
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
FIELDS = ["id", "file", "operator", "check", "expect", "anchor"]


def swap_first(pattern, replacement):
    def apply(line):
        match = re.search(pattern, line)
        if not match:
            return None
        return line[:match.start()] + match.expand(replacement) + line[match.end():]
    return apply


def bump_constant(line):
    match = re.search(r"(\d+)'([bdh])([0-9a-fA-F]+)\b", line)
    if not match:
        match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
        if not match:
            return None
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    width, base, digits = match.groups()
    value = int(digits, {"b": 2, "d": 10, "h": 16}[base])
    value = (value + 1) % (1 << int(width))
    text = {"b": format(value, "b"), "d": str(value), "h": format(value, "x")}[base]
    return line[:match.start()] + "{}'{}{}".format(width, base, text) + line[match.end():]


def invert_condition(line):
    match = re.search(r"\bif \((.*)\)", line)
    if not match:
        return None
    return line[:match.start()] + "if (!({}))".format(match.group(1)) + line[match.end():]


def change_frequency(line):
    match = re.search(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)( MHz)", line)
    if not match:
        return None
    return line[:match.start(2)] + "{:g}".format(float(match.group(2)) * 0.8) + line[match.end(2):]


OPERATORS = {
    # rtl
    "add_to_sub": swap_first(r" \+ ", " - "),
    "sub_to_add": swap_first(r" - ", " + "),
    "eq_to_ne": swap_first(r"==", "!="),
    "ne_to_eq": swap_first(r"!=", "=="),
    "lt_to_ge": swap_first(r" < ", " >= "),
    "ge_to_lt": swap_first(r" >= ", " < "),
    "and_to_or": swap_first(r" && ", " || "),
    "or_to_and": swap_first(r" \|\| ", " && "),
    "bump_constant": bump_constant,
    "invert_condition": invert_condition,
    # constraints and flow settings
    "lvds_to_lvcmos": swap_first(r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "lvcmos33_to_25": swap_first(r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    "slow_frequency": change_frequency,
}

RTL_OPERATORS = [name for name in OPERATORS if name not in
                 ("lvds_to_lvcmos", "lvcmos33_to_25", "slow_frequency")]
CONSTRAINT_OPERATORS = ["lvds_to_lvcmos", "lvcmos33_to_25", "slow_frequency"]


def read_table():
    if not TABLE.exists():
        return []
    rows = []
    for line in TABLE.read_text().splitlines()[1:]:
        if line.strip():
            rows.append(dict(zip(FIELDS, line.split("\t", len(FIELDS) - 1))))
    return rows


def write_table(rows):
    lines = ["\t".join(FIELDS)] + ["\t".join(row[f] for f in FIELDS) for row in rows]
    TABLE.write_text("\n".join(lines) + "\n")


def candidates(path, operators):
    lines = (ROOT / path).read_text().splitlines()
    counts = {}
    for line in lines:
        counts[line] = counts.get(line, 0) + 1
    found = []
    for line in lines:
        stripped = line.strip()
        if counts[line] != 1 or not stripped or stripped.startswith("//"):
            continue
        if re.search(r"\$(fatal|error|display|warning)|\bassert\b", line):
            continue
        for operator in operators:
            if OPERATORS[operator](line) not in (None, line):
                found.append((line, operator))
    return found


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    next_id = max([int(row["id"][1:]) for row in rows] or [0]) + 1
    pools = [([f.split("=")[0] for f in args.rtl], RTL_OPERATORS, args.rtl_count),
             (args.constraints, CONSTRAINT_OPERATORS, args.constraint_count)]
    checks = {f.split("=")[0]: "sim:" + f.split("=")[1] for f in args.rtl}
    for files, operators, count in pools:
        drawn = 0
        tries = 0
        while drawn < count and tries < 1000:
            tries += 1
            path = rng.choice(files)
            check = checks.get(path, "pins")
            pool = [c for c in candidates(path, operators) if (path, c[0]) not in taken]
            if not pool:
                continue
            anchor, operator = rng.choice(pool)
            rows.append({"id": "F{:03d}".format(next_id), "file": path, "operator": operator,
                         "check": check, "expect": "caught", "anchor": anchor})
            taken.add((path, anchor))
            next_id += 1
            drawn += 1
    write_table(rows)


# the anchor is found by its text, so a row follows its line when the line moves; a
# missing or repeated anchor stops the run until the row is updated by hand
def plant(row, tree):
    target = tree / row["file"]
    lines = target.read_text().split("\n")
    hits = [i for i, line in enumerate(lines) if line == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError("{}: anchor found {} times in {}".format(row["id"], len(hits), row["file"]))
    mutated = OPERATORS[row["operator"]](lines[hits[0]])
    if mutated in (None, lines[hits[0]]):
        raise RuntimeError("{}: operator {} does not apply".format(row["id"], row["operator"]))
    lines[hits[0]] = mutated
    target.write_text("\n".join(lines))


# checks by their time in CI (cba1d5e), longest first: the top-level bench, the host bench, then the
# checks with two builds; the deskew and external-trigger rows, timed alone later, go first
CHECK_ORDER = ["sim:top_wide_deskew", "sim:top_wide_external", "sim:top_wide_traffic_tone", "sim:host",
               "sim:rec_dma", "sim:record", "sim:band", "sim:spectrum", "sim:sdram", "sim:mac", "sim:trigger",
               "sim:framer", "pins"]


def check_command(check):
    # the unit benches whose names start with the check's name, not every test that contains it
    if check.startswith("sim:"):
        return ["flow/sim.sh", "^" + check[4:]]
    if check == "pins":
        return ["python3", "flow/check_pins.py", "constraints/rtsa.lpf", "rtl/rtsa_top.sv"]
    raise RuntimeError("unknown check {}".format(check))


def run_row(row, files):
    tree = ROOT / "build" / "faults" / row["id"]
    shutil.rmtree(tree, ignore_errors=True)
    for name in files:
        (tree / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, tree / name)
    (tree / "build").mkdir()
    try:
        plant(row, tree)
    except RuntimeError as error:
        return "broken", str(error), 0.0
    start = time.time()
    # five rows at a time, three cores each; a row is caught at its first failing test
    env = dict(os.environ, JOBS="3", STOP_AT_FAILURE="1")
    result = subprocess.run(check_command(row["check"]), cwd=tree, capture_output=True, text=True, env=env)
    (tree / "check.log").write_text(result.stdout + result.stderr)
    verdict = "caught" if result.returncode != 0 else "missed"
    return verdict, "", time.time() - start


def run(args):
    rows = [row for row in read_table() if not args.only or row["id"] in args.only]
    if not rows:
        sys.exit("faults: no rows to run")
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                           check=True).stdout.split()
    active = [row for row in rows if row["expect"] == "caught"]
    for row in rows:
        if row["expect"] != "caught":
            print("{} listed as {}".format(row["id"], row["expect"]))
    # the longest checks start first
    ordered = sorted(active, key=lambda row: CHECK_ORDER.index(row["check"]) if row["check"] in CHECK_ORDER
                     else len(CHECK_ORDER))
    with concurrent.futures.ThreadPoolExecutor(max_workers=5) as pool:
        futures = {row["id"]: pool.submit(run_row, row, files) for row in ordered}
        results = [futures[row["id"]].result() for row in active]
    caught = 0
    for row, (verdict, note, seconds) in zip(active, results):
        print("{} {} {} {}: {} ({:.0f} s) {}".format(row["id"], verdict, row["operator"], row["file"],
                                                     row["anchor"].strip()[:60], seconds, note))
        caught += verdict == "caught"
    print("faults: {} passed, {} failed".format(caught, len(active) - caught))
    sys.exit(0 if caught == len(active) else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", nargs="+", required=True)
    drawing.add_argument("--constraints", nargs="+", required=True)
    drawing.add_argument("--rtl-count", type=int, default=2)
    drawing.add_argument("--constraint-count", type=int, default=1)
    running = commands.add_parser("run")
    running.add_argument("--only", nargs="*")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    main()
