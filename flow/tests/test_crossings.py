import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "crossings.py"
CASE = ROOT / "tests" / "cases" / "flow"


def run(tmp_path, table=None, delays=None):
    table_path = tmp_path / "crossings.tsv"
    table_path.write_text(table if table is not None else (CASE / "crossing_bridge.tsv").read_text())
    delays_path = tmp_path / "delays.json"
    if delays is None:
        shutil.copy(CASE / "crossing_bridge_delays.json", delays_path)
    else:
        delays_path.write_text(json.dumps(delays))
    return subprocess.run([sys.executable, str(SCRIPT), str(CASE / "crossing_bridge_routed.json"),
                           str(CASE / "crossing_bridge_report.json"), "--delays", str(delays_path),
                           "--table", str(table_path)], capture_output=True, text=True)


def test_listed_bridge_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 crossing endpoints, 0 failures" in result.stdout


def test_held_data_without_its_source_row_is_unlisted(tmp_path):
    table = "".join(line for line in (CASE / "crossing_bridge.tsv").read_text().splitlines(True)
                    if "u_src.wdata_hold" not in line)
    result = run(tmp_path, table=table)
    assert result.returncode == 1
    assert "unlisted crossing clk_a -> clk_b at u_dst.request_LUT4_Z_TRELLIS_FF_DI.DI from u_src.wdata_hold" \
        in result.stdout


def test_row_that_matches_nothing_fails(tmp_path):
    table = (CASE / "crossing_bridge.tsv").read_text() + "clk_b\tclk_a\tsync\tu_src.u_ack.*\t*\tacknowledge\n"
    result = run(tmp_path, table=table)
    assert result.returncode == 1
    assert "table line 4 (clk_b -> clk_a, u_src.u_ack.*) matches no crossing" in result.stdout


def test_held_data_over_its_bound_fails(tmp_path):
    delays = json.loads((CASE / "crossing_bridge_delays.json").read_text())
    for net in delays["nets"]:
        if net["net"] == "request":
            net["endpoints"][0]["delay"] = 28.9
    result = run(tmp_path, delays=delays)
    assert result.returncode == 1
    assert "table line 3: 32.10 ns" in result.stdout


def test_row_without_source_column_is_refused(tmp_path):
    result = run(tmp_path, table="clk_a\tclk_b\tsync\tu_dst.u_req.*\n")
    assert result.returncode != 0
    assert "expected from, to, kind, cells, source and a note" in result.stderr


def test_report_arrival_times_are_not_taken_as_net_delays(tmp_path):
    report = json.loads((CASE / "crossing_bridge_report.json").read_text())
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            endpoint["delay"] = [30.0, 30.0]
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASE / "crossing_bridge_routed.json"),
                             str(report_path), "--delays", str(CASE / "crossing_bridge_delays.json"),
                             "--table", str(CASE / "crossing_bridge.tsv")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 crossing endpoints, 0 failures" in result.stdout


def test_missing_delay_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASE / "crossing_bridge_routed.json"),
                             str(CASE / "crossing_bridge_report.json"),
                             "--table", str(CASE / "crossing_bridge.tsv")], capture_output=True, text=True)
    assert result.returncode != 0
