import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_clock_gating.py"
CASES = ROOT / "tests" / "cases" / "clock_gating"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_ninety_percent_through_buffers_and_nested_gates_passes():
    result = run("ninety.v")
    assert result.returncode == 0
    assert "CLOCK GATING PASS: 90.00% of 10 flops" in result.stdout


def test_eighty_percent_fails_and_lists_modules():
    result = run("eighty.v")
    assert result.returncode == 1
    assert "CLOCK GATING FAIL: 80.00%" in result.stdout
    assert "u_odd" in result.stdout and "logic AND2x2_ASAP7_75t_R" in result.stdout
    assert "u_sync" in result.stdout and "port clock" in result.stdout


def test_undriven_clock_fails():
    assert run("undriven_clock.v").returncode == 1


def test_netlist_without_flops_fails():
    assert run("no_flops.v").returncode == 1


def test_missing_netlist_fails():
    assert run("absent.v").returncode == 1
