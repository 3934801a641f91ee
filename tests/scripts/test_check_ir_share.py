import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_ir_share.py"
CASES = ROOT / "tests" / "cases" / "ir_share"


def run(name):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / name)], capture_output=True, text=True)


def test_within_share_passes():
    assert run("within.json").returncode == 0


def test_rail_over_share_fails():
    result = run("over.json")
    assert result.returncode == 1
    assert "VDD" in result.stdout and "over" in result.stdout


def test_missing_ir_check_fails():
    assert run("not_run.json").returncode == 1


def test_missing_report_fails():
    assert run("absent.json").returncode == 1
