import csv
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_gds_layers.py"
BUILDER = ROOT / "tests" / "gds_layers" / "build_case.py"
BASE = "well *,fin *,Gate *,Active *,BOUNDARY *,M1 *"

# Names as the kit writes them, with 235/0 left unnamed
LAYER_NAMES = [((1, 0), "well drawing"), ((2, 0), "fin drawing"), ((7, 0), "Gate drawing"),
               ((11, 0), "Active drawing"), ((19, 0), "M1 drawing"), ((19, 251), "M1 pin"),
               ((20, 0), "M2 drawing"), ((21, 0), "V1 drawing"), ((88, 0), "SDT drawing"),
               ((100, 0), "BOUNDARY drawing")]

# Interpreter with klayout
# PYTHON_EXE, when set, must import klayout.db, and make test-gds-layers always sets it. Without
# it the tests use this interpreter and are skipped only where it lacks klayout.
NAMED_PYTHON = os.environ.get("PYTHON_EXE")
KLAYOUT_PYTHON = NAMED_PYTHON or sys.executable


@pytest.fixture(scope="module", autouse=True)
def klayout_available():
    found = subprocess.run([KLAYOUT_PYTHON, "-c", "import klayout.db"], capture_output=True).returncode == 0
    if not found and NAMED_PYTHON:
        pytest.fail(f"PYTHON_EXE={NAMED_PYTHON} cannot import klayout.db")
    if not found:
        pytest.skip(f"{KLAYOUT_PYTHON} cannot import klayout.db; make test-gds-layers runs these tests")


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("gds_layers")
    variants = {"base": [], "copy": [], "m2_wire": ["--add-m2-wire"], "moved": ["--move-cell", "2"],
                "nudged": ["--move-cell", "2", "--dx", "0.00025"], "label": ["--rename-label"],
                "array": ["--as-array"], "wider": ["--wider"], "coarse": ["--dbu", "0.001"],
                "empty": ["--empty"], "two_tops": ["--second-top"]}
    for name, options in variants.items():
        result = subprocess.run([KLAYOUT_PYTHON, str(BUILDER), "--out", str(folder / f"{name}.gds"), *options],
                                capture_output=True, text=True)
        assert result.returncode == 0, result.stderr

    entries = "".join(f" <properties><name>{layer:<4} / {datatype:<5} {name}</name>"
                      f"<source>{layer}/{datatype}@1</source></properties>\n"
                      for (layer, datatype), name in LAYER_NAMES)
    (folder / "layers.lyp").write_text(f'<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n'
                                       f'{entries}</layer-properties>\n')
    (folder / "not_a_layout.gds").write_text("not a layout\n")
    return folder


def compare(cases, before, after, unchanged=BASE, names="layers.lyp"):
    masks = cases / f"masks_{before}_{after}.csv"
    masks.unlink(missing_ok=True)
    command = [KLAYOUT_PYTHON, str(SCRIPT), str(cases / f"{before}.gds"), str(cases / f"{after}.gds"),
               "--layer-names", str(cases / names), "--masks", str(masks), "--unchanged", unchanged,
               "--threads", "2", "--tile-um", "0.5"]
    result = subprocess.run(command, capture_output=True, text=True)
    rows = {}
    if masks.exists():
        with open(masks) as handle:
            rows = {row["layer"]: row for row in csv.DictReader(handle)}
    return result, rows


def verdict(result):
    return result.stdout.strip().splitlines()[-1]


def fault_layers(result):
    return sorted(line.split("fault: ")[1].split(" (")[0] for line in result.stdout.splitlines()
                  if line.startswith("fault: ") and "must not change" in line)


# Passing comparisons
def test_identical_files_pass(cases):
    for after in ("copy", "base"):
        result, rows = compare(cases, "base", after)
        assert result.returncode == 0, result.stdout + result.stderr
        assert verdict(result) == ("GDS COMPARE PASS: the layers of 6 unchanged patterns are identical, "
                                   "0 of 10 layers differ (none)")
        assert len(rows) == 10
        assert all(row["differs"] == "no" and row["xor_area_um2"] == "0.000000" for row in rows.values())


def test_added_m2_wire_passes_with_m2_changed(cases):
    result, rows = compare(cases, "base", "m2_wire")
    assert result.returncode == 0, result.stdout + result.stderr
    assert verdict(result).endswith("1 of 10 layers differ (M2 drawing)")
    assert "changed masks: M2 drawing" in result.stdout
    assert rows["M2 drawing"]["differs"] == "yes"
    assert rows["M2 drawing"]["xor_area_um2"] == "0.018000"
    assert (rows["M2 drawing"]["shapes_before"], rows["M2 drawing"]["shapes_after"]) == ("1", "2")
    for name in ("well drawing", "fin drawing", "Gate drawing", "Active drawing", "M1 drawing", "M1 pin",
                 "V1 drawing", "BOUNDARY drawing"):
        assert rows[name]["differs"] == "no", name


def test_row_drawn_as_array_passes_with_the_same_counts(cases):
    result, rows = compare(cases, "base", "array")
    assert result.returncode == 0, result.stdout + result.stderr
    assert (rows["well drawing"]["shapes_before"], rows["well drawing"]["shapes_after"]) == ("6", "6")
    assert (rows["fin drawing"]["shapes_before"], rows["fin drawing"]["shapes_after"]) == ("60", "60")


def test_unnamed_layer_prints_as_numbers(cases):
    result, rows = compare(cases, "base", "copy")
    assert rows["235/0"]["layer_datatype"] == "235/0"
    assert any(line.split()[:2] == ["235/0", "235/0"] for line in result.stdout.splitlines())


# Base layers that change
def test_cell_moved_one_site_fails_on_its_base_layers(cases):
    result, rows = compare(cases, "base", "moved")
    assert result.returncode == 1
    assert verdict(result).startswith("GDS COMPARE FAIL: well drawing (1/0) must not change and differs")
    assert fault_layers(result) == ["Active drawing", "BOUNDARY drawing", "Gate drawing", "M1 drawing", "M1 pin",
                                    "fin drawing", "well drawing"]
    # The gap that the move leaves in the well, and the one gate that no longer lines up
    assert rows["well drawing"]["xor_area_um2"] == "0.007290"
    assert rows["Gate drawing"]["xor_area_um2"] == "0.004320"
    assert rows["M1 pin"]["texts_differing"] == "2"
    assert rows["M2 drawing"]["differs"] == "no" and rows["V1 drawing"]["differs"] == "no"


def test_cell_moved_one_database_unit_fails(cases):
    result, rows = compare(cases, "base", "nudged")
    assert result.returncode == 1
    assert rows["well drawing"]["xor_area_um2"] == "0.000034"
    assert "fault: Gate drawing (7/0) must not change and differs (XOR 0.00054 um2, 0 texts)" in result.stdout


def test_moved_cell_passes_when_no_layer_must_stay(cases):
    result, rows = compare(cases, "base", "moved", unchanged="")
    assert result.returncode == 0, result.stdout
    assert verdict(result).startswith("GDS COMPARE PASS: no layer must stay, 7 of 10 layers differ")


def test_changed_label_fails_without_area(cases):
    result, rows = compare(cases, "base", "label")
    assert result.returncode == 1
    assert verdict(result) == "GDS COMPARE FAIL: M1 pin (19/251) must not change and differs (XOR 0 um2, 2 texts)"
    assert rows["M1 pin"]["xor_area_um2"] == "0.000000"


def test_glob_and_number_patterns_catch_m2(cases):
    for pattern in ("*drawing", "20/*"):
        result, _ = compare(cases, "base", "m2_wire", unchanged=pattern)
        assert result.returncode == 1, pattern
        assert verdict(result) == ("GDS COMPARE FAIL: M2 drawing (20/0) must not change and differs "
                                   "(XOR 0.018 um2, 0 texts)")


def test_other_outline_fails(cases):
    result, _ = compare(cases, "base", "wider", unchanged="")
    assert result.returncode == 1
    assert verdict(result) == ("GDS COMPARE FAIL: the top cells' bounding boxes differ: "
                               "(0,0;1.296,0.54) and (0,0;1.35,0.54)")


def test_other_database_unit_fails(cases):
    result, _ = compare(cases, "base", "coarse", unchanged="")
    assert result.returncode == 1
    assert verdict(result) == "GDS COMPARE FAIL: database units 0.00025 and 0.001 differ"


# Named layers that are not there
def test_unchanged_layer_missing_from_both_files_fails(cases):
    result, _ = compare(cases, "base", "copy", unchanged=BASE + ",SDT *")
    assert result.returncode == 1
    assert verdict(result) == "GDS COMPARE FAIL: no layer in either file is named SDT *"


def test_unchanged_layer_unknown_to_the_names_fails(cases):
    result, _ = compare(cases, "base", "copy", unchanged="Nwell drawing")
    assert result.returncode == 1
    assert verdict(result) == "GDS COMPARE FAIL: no layer in either file is named Nwell drawing"


# Inputs that cannot be used
def test_missing_file_fails(cases):
    result, rows = compare(cases, "base", "absent")
    assert result.returncode == 1
    assert verdict(result).startswith(f"GDS COMPARE FAIL: cannot read {cases / 'absent.gds'}")
    assert not rows


def test_file_that_is_no_layout_fails(cases):
    result, _ = compare(cases, "not_a_layout", "base")
    assert result.returncode == 1
    assert verdict(result).startswith(f"GDS COMPARE FAIL: cannot read {cases / 'not_a_layout.gds'}")


def test_missing_layer_names_fail(cases):
    result, _ = compare(cases, "base", "copy", names="absent.lyp")
    assert result.returncode == 1
    assert verdict(result).startswith("GDS COMPARE FAIL: cannot read the layer names from")


def test_empty_top_cell_fails(cases):
    result, _ = compare(cases, "base", "empty", unchanged="")
    assert result.returncode == 1
    assert verdict(result) == f"GDS COMPARE FAIL: the top cell block of {cases / 'empty.gds'} is empty"


def test_two_top_cells_fail(cases):
    result, _ = compare(cases, "two_tops", "base", unchanged="")
    assert result.returncode == 1
    assert verdict(result).startswith(f"GDS COMPARE FAIL: {cases / 'two_tops.gds'} has 2 top cells")
