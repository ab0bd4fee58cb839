import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import summarize_pnr  # noqa: E402

GOOD = (ROOT / "tests" / "cases" / "flow" / "pnr_good.log").read_text()


def make_run(top, variant, seed, log=GOOD, status="0", crossings="0"):
    run = top / variant / f"seed{seed}"
    run.mkdir(parents=True)
    (run / "nextpnr.log").write_text(log)
    (run / "status").write_text(status + "\n")
    (run / "seconds").write_text("100\n")
    if crossings is not None:
        (run / "crossings_status").write_text(crossings + "\n")
    return run


def test_good_run_has_no_problems(tmp_path):
    run = make_run(tmp_path, "wide", 1)
    assert summarize_pnr.summarize(run)["problems"] == []


@pytest.mark.parametrize("bad, problem", [
    (GOOD.replace("Info: Max frequency for clock               'u_shell.clk_mem': 158.01 MHz "
                  "(PASS at 133.33 MHz)\n", ""), "clock clk_mem missing"),
    (GOOD.replace("Info: Slack histogram:", "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                  "Info: Slack histogram:"), "3 hold violations"),
    (GOOD.split("Info: Routing complete.")[0], "no routing-complete line"),
    (GOOD.replace("Info: Slack histogram:", ""), "no post-route timing report"),
    (GOOD.replace("126.28 MHz (PASS", "121.83 MHz (FAIL"), "clk_dp 121.83 MHz below"),
])
def test_bad_run_is_caught(tmp_path, bad, problem):
    run = make_run(tmp_path, "wide", 1, log=bad)
    problems = summarize_pnr.summarize(run)["problems"]
    assert any(p.startswith(problem) for p in problems), problems


@pytest.mark.parametrize("crossings, problem", [
    (None, "no crossing check"),
    ("1", "crossing bounds not met"),
])
def test_crossing_check_must_pass(tmp_path, crossings, problem):
    run = make_run(tmp_path, "wide", 1, crossings=crossings)
    problems = summarize_pnr.summarize(run)["problems"]
    assert any(p.startswith(problem) for p in problems), problems


def test_missing_log_fails(tmp_path):
    run = tmp_path / "wide" / "seed1"
    run.mkdir(parents=True)
    (run / "status").write_text("0\n")
    assert "no nextpnr.log" in summarize_pnr.summarize(run)["problems"]


def test_release_rule(tmp_path):
    bad = GOOD.replace("126.28 MHz (PASS", "121.83 MHz (FAIL")
    for seed, log in [(1, GOOD), (2, bad), (3, GOOD), (4, bad)]:
        make_run(tmp_path, "wide", seed, log=log)
    assert summarize_pnr.main([str(tmp_path), "--variants", "wide"]) == 0
    assert summarize_pnr.main([str(tmp_path), "--variants", "wide", "--committed", "2"]) == 1


def test_release_rule_needs_every_seed(tmp_path):
    for seed in (1, 2, 3):
        make_run(tmp_path, "wide", seed)
    assert summarize_pnr.main([str(tmp_path), "--variants", "wide"]) == 1
