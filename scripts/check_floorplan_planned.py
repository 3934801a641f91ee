#!/usr/bin/env python3
"""Holds a placed block whose spares come in a later stage to its floorplan and scan targets, with
the spare plan's cells counted in the starting utilization."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (TARGET_UTILIZATION, UTILIZATION_TOLERANCE, Def, Lef, Outline,  # noqa: E402
                             Report, check_chains, check_keepouts, check_layers, check_macros,
                             check_outline, check_pins)


def planned_spares(group, groups, dense_extra, dense_groups):
    """Spare and tie cells of a plan by master: every group's cells, and the extra cells of the
    groups in the dense regions."""
    counts = defaultdict(int)
    for text, times, option in ((group, groups, "--planned-group"),
                                (dense_extra, dense_groups, "--planned-dense-extra")):
        for item in text.split(","):
            item = item.strip()
            if not item:
                continue
            match = re.fullmatch(r"(\S+?)\s*=\s*(\d+)", item)
            if not match:
                raise ValueError("cannot read %r in %s" % (item, option))
            counts[match.group(1)] += int(match.group(2)) * times
    return dict(counts)


def check_planned_utilization(report, layout, lef, outline, planned):
    cells = macros = 0.0
    for master, *_ in layout.components.values():
        width, height = lef.size[master]
        if lef.is_macro(master):
            macros += width * height
        else:
            cells += width * height
    without = 100 * (cells + macros) / outline.core_area()
    count = sum(planned.values())
    spare_area = sum(lef.size[master][0] * lef.size[master][1] * number for master, number in planned.items())
    utilization = 100 * (cells + spare_area + macros) / outline.core_area()
    report.result("start utilization", count > 0 and abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.2f%% with the planned spares, %.2f%% without (cells %.1f, %d planned spare and tie "
                  "cells %.1f, macros %.1f, core %.1f um2)" % (
                      utilization, without, cells, count, spare_area, macros, outline.core_area()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--metrics", required=True, help="figures that the placement stage wrote")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--planned-group", required=True,
                        help="cells of every planned spare group, ties included, as MASTER=COUNT,...")
    parser.add_argument("--planned-groups", type=int, required=True, help="number of planned spare groups")
    parser.add_argument("--planned-dense-extra", default="",
                        help="cells added in the planned groups of the dense regions, as MASTER=COUNT,...")
    parser.add_argument("--planned-dense-groups", type=int, default=0, help="number of planned dense groups")
    arguments = parser.parse_args()

    lef = Lef(arguments.lef)
    try:
        planned = planned_spares(arguments.planned_group, arguments.planned_groups,
                                 arguments.planned_dense_extra, arguments.planned_dense_groups)
        unknown = sorted(master for master in planned if master not in lef.size)
        if unknown:
            raise ValueError("%s is in no LEF" % unknown[0])
    except ValueError as error:
        print("FAIL spare plan           %s" % error)
        print("1 checks failed")
        return 1

    report = Report()
    floorplan = Def(arguments.floorplan)
    outline = check_outline(report, floorplan, lef)
    check_planned_utilization(report, floorplan, lef, outline, planned)

    placed = Def(arguments.placed)
    outline = Outline(placed)
    check_keepouts(report, placed, lef, outline)
    check_macros(report, placed, lef, outline)
    check_pins(report, placed, outline)
    check_chains(report, placed, lef)
    check_layers(report, json.load(open(arguments.metrics)))

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
