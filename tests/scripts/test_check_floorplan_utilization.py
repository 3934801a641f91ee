"""Starting utilization of check_floorplan_planned.py with the spare plan's cells added, for a layout whose
spares come in a later stage."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402
import check_floorplan_planned  # noqa: E402


class Cells:
    size = {"LOGIC": (1.0, 1.0), "RAM": (10.0, 10.0), "INV": (0.5, 0.2), "ICG": (1.0, 0.2)}

    def is_macro(self, master):
        return master == "RAM"


class Layout:
    def __init__(self, logic):
        self.components = {"ram": ("RAM", 0, 0, "N")}
        self.components.update({"cell_%d" % index: ("LOGIC", 0, 0, "N") for index in range(logic)})


class Core:
    def core_area(self):
        return 300.0


def judge(logic, planned):
    report = check_floorplan.Report()
    check_floorplan_planned.check_planned_utilization(report, Layout(logic), Cells(), Core(), planned)
    return report.failures == 0


def test_plan_counts_every_group_and_the_dense_extras():
    planned = check_floorplan_planned.planned_spares("INV=2, ICG=0", 10, "ICG=1", 3)
    assert planned == {"INV": 20, "ICG": 3}


def test_plan_with_a_bad_item_stops():
    with pytest.raises(ValueError):
        check_floorplan_planned.planned_spares("INV:2", 10, "", 0)


def test_spares_inside_the_tolerance_pass(capsys):
    # 60 + 100 um2 is 53.33% of the core, and 20 inverters and 3 clock gates add 2.6 um2 (54.2%)
    assert judge(60, check_floorplan_planned.planned_spares("INV=2", 10, "ICG=1", 3))
    assert "54.20% with the planned spares, 53.33% without" in capsys.readouterr().out


def test_spares_that_push_past_the_bound_fail(capsys):
    # 65 + 100 um2 is 55.00%, inside the tolerance, and 10 clock gates add 2 um2 (55.67%)
    assert not judge(65, check_floorplan_planned.planned_spares("ICG=10", 1, "", 0))
    assert "FAIL start utilization      55.67% with the planned spares, 55.00% without" in capsys.readouterr().out


def test_an_empty_plan_fails():
    assert not judge(60, {})
