import json
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "io_levels.py"


def flop(data, q, io=None):
    cell = {"type": "TRELLIS_FF", "attributes": {},
            "port_directions": {"DI": "input", "CE": "input", "Q": "output"},
            "connections": {"DI": [data], "CE": ["1"], "Q": [q]}}
    if io:
        cell["attributes"] = {"syn_useioff": "1", "ioff_dir": io}
    return cell


def lut(inputs, output):
    ports = {name: "input" for name in "ABCD"}
    ports["Z"] = "output"
    connections = {name: [bit] for name, bit in zip("ABCD", inputs + ["0"] * 4)}
    connections["Z"] = [output]
    return {"type": "LUT4", "attributes": {}, "port_directions": ports, "connections": connections}


def run(tmp_path, cells, *options):
    netlist = {"modules": {"top": {"attributes": {"top": "1"}, "ports": {}, "cells": cells}}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps(netlist))
    return subprocess.run([sys.executable, str(SCRIPT), str(path), "--match", "u_pads", *options],
                          capture_output=True, text=True)


def test_logic_before_an_output_register_fails(tmp_path):
    cells = {"source": flop(2, 3), "first": lut([3, 4], 5), "second": lut([5], 6),
             "u_pads.u_out": flop(6, 7, "output")}
    result = run(tmp_path, cells)
    assert result.returncode == 1
    assert "      2  u_pads.u_out" in result.stdout
    assert run(tmp_path, cells, "--max", "2").returncode == 0


def test_register_to_register_hops_pass(tmp_path):
    cells = {"source": flop(2, 3), "u_pads.u_out": flop(3, 4, "output"),
             "u_pads.u_in": flop(5, 6, "input"), "capture": flop(6, 7)}
    result = run(tmp_path, cells)
    assert result.returncode == 0
    assert result.stdout.count("      0  u_pads") == 2


def test_no_matching_register_fails(tmp_path):
    assert run(tmp_path, {"source": flop(2, 3)}).returncode == 1
