#!/usr/bin/env python3
"""Standard-cell leakage at the typical corner by threshold flavour and by unit."""
import argparse
import csv
import gzip
import math
import os
import re
import sys
from collections import defaultdict

from netlist import KIT_CELL, FLAVOUR_NAMES, Netlist, NetlistError, is_physical

FLAVOURS = ("RVT", "LVT", "SLVT")

# Top-level instances whose children are reported as units of their own
SPLIT_UNITS = ("u_engine",)

POWER_UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}

CELL = re.compile(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
CELL_LEAKAGE = re.compile(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)")
LEAKAGE_UNIT = re.compile(r"\bleakage_power_unit\s*:\s*\"?\s*([0-9.]+)\s*([a-zA-Z]+)\"?")


class ReportError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror or error}")


def cell_leakage(body, scale):
    """Leakage of one cell in watts: the state-independent VDD entry, which is the kit's mean
    over its states, else the mean of the VDD entries that have a condition."""
    plain = []
    conditional = []
    for group in LEAKAGE_GROUP.finditer(body):
        text = group.group(1)
        value = re.search(r"\bvalue\s*:\s*([-+0-9.eE]+)", text)
        pin = re.search(r"\brelated_pg_pin\s*:\s*\"?(\w+)", text)
        if value is None or (pin is not None and pin.group(1).upper().startswith(("VSS", "GND"))):
            continue
        (conditional if "when" in text else plain).append(float(value.group(1)))
    if plain:
        return plain[0] * scale
    if conditional:
        return sum(conditional) / len(conditional) * scale
    single = CELL_LEAKAGE.search(body)
    return float(single.group(1)) * scale if single else None


def read_liberty(paths):
    leakage = {}
    for path in paths:
        text = read_text(path)
        unit = LEAKAGE_UNIT.search(text)
        if unit is None:
            raise ReportError(f"{path} gives no leakage_power_unit")
        prefix = unit.group(2).lower()
        if prefix not in POWER_UNITS:
            raise ReportError(f"{path}: unknown leakage unit {unit.group(2)}")
        scale = float(unit.group(1)) * POWER_UNITS[prefix]
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            first_pin = re.search(r"\n\s*(pin|bus|bundle)\s*\(", body)
            value = cell_leakage(body[:first_pin.start()] if first_pin else body, scale)
            if value is not None:
                leakage[name] = value
    if not leakage:
        raise ReportError("the Liberty files give no cell leakage")
    return leakage


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def from_netlist(path, liberty_paths):
    leakage = read_liberty(liberty_paths)
    try:
        netlist = Netlist.read(path)
    except NetlistError as error:
        raise ReportError(str(error))
    rows = []
    missing = set()
    for instance in netlist.instances.values():
        if instance.flavour is None or is_physical(instance.base):
            continue
        if instance.cell not in leakage:
            missing.add(instance.cell)
            continue
        rows.append((instance.name, instance.cell, leakage[instance.cell]))
    if missing:
        raise ReportError(f"no Liberty leakage for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    return rows, None


def from_instances(path):
    rows = []
    macros = [0, 0.0]
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"instance", "cell", "leakage_w"} <= set(reader.fieldnames):
                raise ReportError(f"{path} has no instance, cell and leakage_w columns")
            for line, row in enumerate(reader, start=2):
                try:
                    value = float(row["leakage_w"])
                except (TypeError, ValueError):
                    raise ReportError(f"{path} line {line}: unread leakage {row['leakage_w']!r}")
                if not math.isfinite(value):
                    raise ReportError(f"{path} line {line}: leakage {row['leakage_w']!r}")
                match = KIT_CELL.match(row["cell"])
                if match is None:
                    macros[0] += 1
                    macros[1] += value
                elif not is_physical(match.group("base")):
                    rows.append((row["instance"], row["cell"], value))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    return rows, macros


def print_tables(rows, macros, source):
    if not rows:
        raise ReportError("no standard cells found")
    by_flavour = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = defaultdict(int)
    for name, cell, value in rows:
        flavour = FLAVOUR_NAMES[KIT_CELL.match(cell).group("flavour")]
        by_flavour[flavour][0] += 1
        by_flavour[flavour][1] += value
        unit = unit_of(name)
        by_unit[unit][flavour] += value
        unit_cells[unit] += 1
    total = sum(value for _, value in by_flavour.values())
    cells = sum(count for count, _ in by_flavour.values())

    print(f"Standard-cell leakage, typical corner, {source}")
    print()
    print(f"{'flavour':8s} {'cells':>7s} {'leakage uW':>11s} {'share':>7s} {'nW/cell':>8s}")
    for flavour in FLAVOURS + tuple(sorted(set(by_flavour) - set(FLAVOURS))):
        count, value = by_flavour.get(flavour, (0, 0.0))
        per_cell = 1e9 * value / count if count else 0.0
        print(f"{flavour:8s} {count:7d} {1e6 * value:11.2f} {100 * value / total:6.1f}% {per_cell:8.2f}")
    print(f"{'total':8s} {cells:7d} {1e6 * total:11.2f}")
    if macros is not None:
        print(f"macros: {macros[0]} instances, {1e6 * macros[1]:.2f} uW (not standard cells, not in the table)")
    print()
    header = f"{'unit':28s} {'cells':>6s}" + "".join(f" {flavour + ' uW':>9s}" for flavour in FLAVOURS)
    print(header + f" {'total uW':>9s} {'share':>6s}")
    for unit in sorted(by_unit, key=lambda key: (-sum(by_unit[key].values()), key)):
        values = by_unit[unit]
        unit_total = sum(values.values())
        print(f"{unit:28s} {unit_cells[unit]:6d}" + "".join(f" {1e6 * values[flavour]:9.2f}" for flavour in FLAVOURS)
              + f" {1e6 * unit_total:9.2f} {100 * unit_total / total:5.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat netlist of a stage; leakage from the Liberty files")
    source.add_argument("--instances", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--liberty", nargs="+", default=os.environ.get("TYPICAL_LIB_FILES", "").split(),
                        help="typical Liberty files (default: $TYPICAL_LIB_FILES)")
    args = parser.parse_args()
    try:
        if args.netlist:
            if not args.liberty:
                raise ReportError("no Liberty files: give --liberty or set TYPICAL_LIB_FILES")
            rows, macros = from_netlist(args.netlist, args.liberty)
            source_text = f"Liberty state means, {args.netlist}"
        else:
            rows, macros = from_instances(args.instances)
            source_text = f"sign-off power run, {args.instances}"
        print_tables(rows, macros, source_text)
    except ReportError as error:
        print(f"LEAKAGE REPORT FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
