"""worklist.py groups endpoints by unit and register, and fails on a short or unparsed log."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "worklist.py"

LOG = """\
END func u_acc.straight[3][3]$_DFF_P_/QN u_acc.g_multiply[10].registered[22]$_DFF_P_/D -85.297
END func u_acc.straight[3][2]$_DFF_P_/QN u_acc.g_multiply[11].registered[21]$_DFF_P_/D -82.985
END func u_engine.u_recip.scale_seed[1]$_DFF_P_/QN u_engine.u_recip.refined[35]$_DFF_P_/D -60.000
ENDPOINTS func 3 worst -85.297 total -228.282
ENDPOINTS shift 0 worst 3431.891 total 0.000
"""


def run(tmp_path, text):
    log = tmp_path / "endpoints.log"
    log.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(log)], capture_output=True, text=True)


def test_groups(tmp_path):
    result = run(tmp_path, LOG)
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[0].startswith("func: 3 endpoints")
    assert "u_acc.g_multiply" in lines[2] and " 2 " in lines[2] and "-85.3" in lines[2]
    assert "u_engine.u_recip" in lines[3] and "scale_seed" in lines[3]


def test_count_mismatch_fails(tmp_path):
    result = run(tmp_path, LOG.replace("ENDPOINTS func 3", "ENDPOINTS func 4"))
    assert result.returncode != 0
    assert "WORKLIST FAIL" in result.stdout + result.stderr


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, LOG.replace("-60.000", "-60.000 extra"))
    assert result.returncode != 0


def test_missing_summary_fails(tmp_path):
    result = run(tmp_path, "\n".join(LOG.splitlines()[:3]) + "\n")
    assert result.returncode != 0
