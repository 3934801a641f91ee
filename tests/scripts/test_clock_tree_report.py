import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SDC = ROOT / "tests" / "cases" / "clock_tree" / "register_bank.sdc"


def make(*arguments):
    command = ["make", "-s", "--no-print-directory", *arguments]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    work = tmp_path_factory.mktemp("clock_tree")
    result = make("clock-tree-cases", f"CHECKS_DIR={work}")
    assert result.returncode == 0, result.stdout + result.stderr
    return work


def report(cases, database):
    return make("check-clock-tree", f"CHECKS_DIR={cases}", f"CLOCK_TREE_DBS={database}",
                f"CLOCK_TREE_SDC={SDC}")


def test_built_tree_passes(cases):
    result = report(cases, cases / "clock_tree_cases" / "tree.odb")
    assert result.returncode == 0, result.stdout
    assert "CLOCK TREE PASS" in result.stdout
    for corner in ("slow", "typical", "fast"):
        assert f"Corner {corner}" in result.stdout


def test_routed_tree_passes_on_extracted_parasitics(cases):
    result = report(cases, cases / "clock_tree_cases" / "routed.odb")
    assert result.returncode == 0, result.stdout
    assert "Parasitics: extracted from the routing" in result.stdout


def test_placement_without_tree_fails(cases):
    result = report(cases, cases / "clock_tree_cases" / "placed.odb")
    assert result.returncode != 0
    assert "CLOCK TREE FAIL: no built tree" in result.stdout


def test_missing_database_fails(cases):
    result = report(cases, cases / "absent.odb")
    assert result.returncode != 0
    assert "CLOCK TREE FAIL" in result.stdout
