#!/usr/bin/env python3
import argparse
import json
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from rtsa import stimulus  # noqa: E402
from rtsa.config import load_case, register_config, timeline_from_case  # noqa: E402
from rtsa.sizes import Sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Prepare samples and register writes for the top-level testbench.")
    parser.add_argument("case", help="top-level case (JSON)")
    parser.add_argument("--variant", choices=("wide", "narrow"), required=True)
    parser.add_argument("--frame-len", type=int, default=512)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    case_path = Path(args.case)
    case = json.loads(case_path.read_text())
    config_path = (case_path.parent / case["config"][args.variant]).resolve()
    model_case = load_case(config_path)
    sizes = Sizes.of(args.variant, args.frame_len)
    timeline = timeline_from_case(model_case, sizes)
    config = register_config(timeline, sizes)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "config.json").write_text(json.dumps(config, indent=1) + "\n")

    # register writes, one block per configuration in the order the scenario applies them
    with open(out / "config.txt", "w") as handle:
        for index, entry in enumerate(config["epochs"]):
            handle.write(f"epoch {index}\n")
            for address, data in entry["writes"]:
                handle.write(f"w {address:06x} {data & 0xFFFFFFFF:08x}\n")

    # ADC samples, indexed from the first sample the source drives
    kind = case["stimulus"]
    components = model_case["stimulus"][kind]
    ts = np.arange(int(case["samples"]), dtype=np.int64)
    columns = [stimulus.render(components[name], ts) for name in ("a", "b")]
    with open(out / "samples.txt", "w") as handle:
        for a, b in zip(*[c.tolist() for c in columns]):
            handle.write(f"{a & 0x3FFF:04x} {b & 0x3FFF:04x}\n")

    # plusargs can differ by variant, such as a record length in sample times
    plusargs = case.get("plusargs", [])
    if isinstance(plusargs, dict):
        plusargs = plusargs[args.variant]
    (out / "plusargs.txt").write_text(" ".join([f"+scenario={case['scenario']}"] + plusargs) + "\n")
    shutil.copy(case_path, out / "case.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
