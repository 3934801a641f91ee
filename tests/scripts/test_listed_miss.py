import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "listed_miss.py"
CASES = ROOT / "tests" / "cases" / "listed_miss"
EXPECT = r"^ERROR STATUS 0x[0-9a-f]{7}[0-7] in read \d+ after the last beat of a packet"


def run(log, pending="pending"):
    return subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / log), "--key", "status-busy-handover",
         "--pending", str(CASES / pending), "--expect", EXPECT],
        capture_output=True, text=True)


def test_miss_as_listed_passes():
    result = run("as_listed.log")
    assert result.returncode == 0
    assert "LISTED MISS status-busy-handover: ERROR STATUS 0x00000001 in read 4" in result.stdout


def test_run_that_passes_fails():
    result = run("passes.log")
    assert result.returncode == 1
    assert "the run passes" in result.stdout


def test_other_error_fails():
    result = run("other_error.log")
    assert result.returncode == 1
    assert "factor beat 17" in result.stdout


def test_cut_log_fails():
    assert run("cut_short.log").returncode == 1


def test_missing_row_fails():
    result = run("as_listed.log", "pending_without_row")
    assert result.returncode == 1
    assert "has no row" in result.stdout


def test_missing_log_fails():
    assert run("absent.log").returncode == 1
