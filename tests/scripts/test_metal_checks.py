"""Tests of the hold checks of a metal-only change, on small hand-written logs."""
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HOLD = ROOT / "tests" / "cases" / "hold_compare"
TIMING = ROOT / "tests" / "cases" / "metal_timing"


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout


TOLERANCE = re.search(r"^METAL_HOLD_TOLERANCE_PS = (\S+)$", (ROOT / "eco3.mk").read_text(), re.M).group(1)


def compare(after):
    return run("scripts/hold_compare.py", "--before", str(HOLD / "before.log"), "--after", str(HOLD / after),
               "--tolerance-ps", TOLERANCE)


def test_compare_passes_within_tolerance_and_lists_reached_endpoints():
    code, output = compare("after.log")
    assert code == 0, output
    assert "REACHED" in output and "u_b.q_reg/D" in output and "spare_g01_sdfh_0/D" in output
    assert output.strip().endswith("HOLD COMPARE PASS")


def test_compare_fails_on_an_endpoint_that_moves_outside_the_change():
    code, output = compare("after_moved.log")
    assert code == 1
    assert "u_a.q_reg/D: 20.000 to 19.500 ps, not reached by the change" in output


def test_compare_fails_on_a_shift_just_above_the_tolerance():
    assert float(TOLERANCE) < 0.019
    code, output = compare("after_above.log")
    assert code == 1
    assert "u_a.q_reg/D: 20.000 to 19.981 ps, not reached by the change" in output


def test_compare_fails_on_negative_slack_where_the_change_reaches():
    code, output = compare("after_negative.log")
    assert code == 1
    assert "u_b.q_reg/D: -0.500 ps" in output


def test_compare_fails_on_a_log_that_stopped():
    code, output = compare("after_cut.log")
    assert code == 1
    assert "did not finish" in output


def test_timing_table_passes_and_gives_the_shift(tmp_path):
    code, output = run("scripts/metal_timing_table.py", "--logs", str(TIMING), "--out", str(tmp_path / "t.csv"))
    assert code == 0, output
    assert "u_ahb_regs._049_           leaf  fast   func      2.600    16.86   -5.00     11.86" in output
    assert "METAL TIMING PASS" in output


def test_timing_table_fails_on_a_negative_prediction(tmp_path):
    code, output = run("scripts/metal_timing_table.py", "--logs", str(TIMING / "bad"), "--out", str(tmp_path / "t.csv"))
    assert code == 1
    assert "METAL TIMING FAIL: u_ahb_regs._049_ func fast predicted -3.14 ps" in output
