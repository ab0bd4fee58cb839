import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

import sync_resets  # noqa: E402


def test_check_passes_when_every_synchronous_reset_fills_a_tile(capsys):
    assert sync_resets.main(["check", str(CASES / "sync_resets_good.json")]) == 0
    out = capsys.readouterr().out
    assert "20 flip-flops under u_core., 16 on 2 synchronous set/reset nets, 0 nets" in out


def test_check_fails_on_a_lone_clamp_and_on_a_second_inversion(capsys):
    assert sync_resets.main(["check", str(CASES / "sync_resets_bad.json")]) == 1
    out = capsys.readouterr().out
    assert "2 nets of fewer than 8" in out
    assert "u_core.u_sel.round_im_TRELLIS_FF_Q_1" in out
    assert "u_core.u_a.mixed_TRELLIS_FF_Q" in out


def test_check_fails_without_flip_flops_under_the_prefix(capsys):
    assert sync_resets.main(["check", str(CASES / "sync_resets_good.json"), "--prefix", "u_none."]) == 1
    assert "no TRELLIS_FF under prefix" in capsys.readouterr().err


def test_check_fails_on_a_missing_netlist(tmp_path, capsys):
    assert sync_resets.main(["check", str(tmp_path / "absent.json")]) == 1
    assert capsys.readouterr().err.startswith("sync_resets:")


def test_select_takes_small_groups_by_net_and_polarity(tmp_path):
    selection = tmp_path / "sel.txt"
    assert sync_resets.main(["select", str(CASES / "sync_resets_gates.json"), str(selection)]) == 0
    chosen = selection.read_text().split()
    assert chosen == sorted(chosen)
    assert "rtsa_core/$auto$ff.cc:337:slice$200" in chosen
    assert "rtsa_core/$auto$ff.cc:337:slice$300" in chosen
    assert "rtsa_core/$auto$ff.cc:337:slice$400" in chosen
    assert not any("slice$10" in name for name in chosen)
    assert len(chosen) == 5


def test_select_refuses_a_cell_that_is_not_a_synchronous_reset_flip_flop(tmp_path):
    bad = tmp_path / "gates.json"
    bad.write_text('{"modules": {"m": {"cells": {"x": {"type": "$_DFF_P_", "connections": {}}}}}}')
    assert sync_resets.main(["select", str(bad), str(tmp_path / "sel.txt")]) == 1


def test_steps_select_unmap_and_clear_in_that_order(capsys):
    assert sync_resets.main(["steps", "/tmp/stem"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0] == "select t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*"
    assert lines[1] == "write_json -selected /tmp/stem.json"
    assert lines[3].startswith("!python3 ") and lines[3].endswith(" select /tmp/stem.json /tmp/stem.sel")
    assert lines[4:] == ["select -read /tmp/stem.sel", "dffunmap -srst-only", "select -clear"]
