import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_vt_share.py"
CASES = ROOT / "tests" / "cases" / "vt_share"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_share_within_cap_passes():
    result = run("within.v")
    assert result.returncode == 0
    assert "SLVT SHARE PASS: 30.00% of 10 cells" in result.stdout


def test_share_over_cap_fails_with_taps_left_out():
    result = run("over.v")
    assert result.returncode == 1
    assert "SLVT SHARE FAIL: 37.50% of 8 cells" in result.stdout


def test_netlist_without_cells_fails():
    assert run("no_cells.v").returncode == 1


def test_cut_netlist_fails():
    result = run("cut_short.v")
    assert result.returncode == 1
    assert "SLVT SHARE FAIL" in result.stdout


def test_missing_netlist_fails():
    assert run("absent.v").returncode == 1
