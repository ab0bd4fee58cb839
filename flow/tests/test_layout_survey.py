import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

import layout_survey  # noqa: E402

ROUTED = str(CASES / "survey_routed.json")
DELAYS = str(CASES / "survey_delays.json")


def test_paths_add_routes_and_cells_of_one_clock_only(capsys):
    assert layout_survey.main(["paths", ROUTED, DELAYS, "$glbnet$clk_dp"]) == 0
    lines = capsys.readouterr().out.splitlines()
    # 0.40 clock-to-out + 2.0 route + 0.18 LUT + 1.5 route; the 5.0 ns input comes from another clock
    assert lines[0] == "  4.08 DI   u_a.dst <- u_a.src"
    assert lines[1].startswith("  0.90 DI   u_a.near <- u_a.src")
    assert lines[-1] == "0 endpoints above 8.00 ns of 2"


def test_paths_fail_on_an_unknown_clock(capsys):
    assert layout_survey.main(["paths", ROUTED, DELAYS, "$glbnet$clk_none"]) == 1
    assert "no net" in capsys.readouterr().err


def test_paths_fail_without_the_net_delays(tmp_path, capsys):
    assert layout_survey.main(["paths", ROUTED, str(tmp_path / "absent.json"), "$glbnet$clk_dp"]) == 1
    assert capsys.readouterr().err.startswith("layout_survey:")


def test_rams_measure_from_the_butterfly_outputs(capsys):
    assert layout_survey.main(["rams", ROUTED]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert lines[0] == "  34 u_core.g_input[0].u_spectrum.u_lane_odd.g_stage[2].u_butterfly X40/Y46 from X12/Y40"
    assert lines[-1] == "1 butterfly block RAMs, farthest 34 tiles"
