import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_power.py"
CASES = ROOT / "tests" / "cases" / "power"


def run(*arguments, env=None):
    return subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, cwd=ROOT,
                          env=env)


def reports(name):
    return run("--reports-only", "--out", str(CASES / name))


def test_shares_within_limits_pass():
    result = reports("within")
    assert result.returncode == 0
    assert ("POWER FIGURES PASS: idle 10.0% (standard cells), two-stream 40.0% (standard cells) and 42.6% "
            "(whole block) of full load") in result.stdout


def test_idle_over_fifteen_percent_fails():
    result = reports("idle_over")
    assert result.returncode == 1
    assert "idle 17.3% of standard cells over 15%" in result.stdout


def test_two_stream_over_forty_five_percent_fails():
    result = reports("two_stream_over")
    assert result.returncode == 1
    assert "two_stream 47.0% of standard cells over 45%" in result.stdout


def test_two_stream_whole_block_over_forty_five_percent_fails():
    result = reports("block_over")
    assert result.returncode == 1
    assert "two_stream 46.8% of the whole block over 45%" in result.stdout
    assert "of standard cells over" not in result.stdout


def test_missing_instance_table_fails():
    result = reports("table_missing")
    assert result.returncode == 1
    assert "instances.tsv" in result.stdout


def test_instance_table_that_disagrees_with_the_report_fails():
    result = reports("table_mismatch")
    assert result.returncode == 1
    assert "gives 10.800 mW of standard cells, the report 12.000 mW" in result.stdout


def test_failed_power_check_fails():
    assert reports("check_failed").returncode == 1


def test_missing_figure_fails():
    result = reports("figure_missing")
    assert result.returncode == 1
    assert "macro_power_mw" in result.stdout


def test_missing_run_fails():
    assert reports("run_missing").returncode == 1


def test_missing_signoff_command_fails(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    result = run("--out", str(tmp_path / "power"), env=env)
    assert result.returncode == 1
    assert "POWER FIGURES FAIL: the signoff command is not installed" in result.stdout


def test_report_of_another_run_fails():
    result = reports("wrong_run")
    assert result.returncode == 1
    assert "does not name the run test=idle" in result.stdout


def test_runs_on_different_layouts_fail():
    result = reports("mixed_inputs")
    assert result.returncode == 1
    assert "the runs read different inputs: build/flow/6_final.def" in result.stdout


def test_period_is_printed():
    result = reports("within")
    assert "Bench runs at a core_clk period of 1.042 ns." in result.stdout


def test_run_without_a_period_fails():
    result = reports("period_missing")
    assert result.returncode == 1
    assert "gives no core_clk period for the run test=two_stream" in result.stdout


def test_runs_at_different_periods_fail():
    result = reports("period_differs")
    assert result.returncode == 1
    assert "different periods" in result.stdout
