import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow"
sys.path.insert(0, str(ROOT / "flow"))

import shell_lock  # noqa: E402


def test_registered_boundary_passes():
    crossing, clocks, faults = shell_lock.boundary_nets(str(CASES / "boundary_good.json"))
    assert (crossing, clocks, faults) == (3, 1, [])
    assert shell_lock.check_boundary(str(CASES / "boundary_good.json")) == 0


def test_lut_into_the_core_is_reported():
    crossing, clocks, faults = shell_lock.boundary_nets(str(CASES / "boundary_bad.json"))
    assert crossing == 4
    assert faults == ["shell drives u_core.ack_TRELLIS_FF_Q from LUT4 u_shell.ack_LUT4_Z.Z"]
    assert shell_lock.check_boundary(str(CASES / "boundary_bad.json")) == 1


def test_netlist_without_a_boundary_fails(tmp_path):
    lonely = tmp_path / "lonely.json"
    lonely.write_text((CASES / "boundary_good.json").read_text().replace("u_core.", "u_other."))
    with pytest.raises(shell_lock.LockError, match="no net between"):
        shell_lock.boundary_nets(str(lonely))
