#!/usr/bin/env python3
"""Spare-cell groups of the final layout against the spare table: masters, places, ties and reach."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Def, Lef, cell_box

TABLE_HEADER = ["instance", "master", "x_um", "y_um", "width_um", "height_um", "tie_net", "group", "region"]
DENSE_REGIONS = ("ahb_registers", "status_crossing", "tone_scheduler", "output_stage")
REGIONS = ("grid",) + DENSE_REGIONS
FILL_PREFIXES = ("FILLER_", "SPAREFILL_")
PHYSICAL_MASTERS = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK")
# Half a DEF unit at 1000 units per micron
PLACE_TOLERANCE = 0.0005
LISTED_FAULTS = 20


class SpareError(Exception):
    pass


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def master_counts(text, option):
    """Reads 'MASTER=COUNT,...' into a Counter."""
    counts = Counter()
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(\S+?)\s*=\s*(\d+)", item)
        if not match:
            raise SpareError(f"cannot read {item!r} in {option}")
        counts[match.group(1)] += int(match.group(2))
    return counts


def region_minimums(text):
    minimums = {}
    for item in text.split(","):
        item = item.strip()
        if not item:
            continue
        match = re.fullmatch(r"(\w+)\s*=\s*(\d+)", item)
        if not match or match.group(1) not in REGIONS:
            raise SpareError(f"cannot read {item!r} in --region-min (regions: {', '.join(REGIONS)})")
        minimums[match.group(1)] = int(match.group(2))
    return minimums


def read_table(path, prefix):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise SpareError(f"cannot read the spare table {path}: {error.strerror}")
    if not rows or [field.strip() for field in rows[0]] != TABLE_HEADER:
        raise SpareError(f"the spare table {path} does not start with the header {','.join(TABLE_HEADER)}")
    table = {}
    for number, fields in enumerate(rows[1:], start=2):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) != len(TABLE_HEADER):
            raise SpareError(f"line {number} of the spare table has {len(fields)} fields")
        row = dict(zip(TABLE_HEADER, (field.strip() for field in fields)))
        try:
            for key in ("x_um", "y_um", "width_um", "height_um"):
                row[key] = float(row[key])
        except ValueError:
            raise SpareError(f"line {number} of the spare table has a field that is not a number")
        if not row["instance"].startswith(prefix):
            raise SpareError(f"line {number} of the spare table names {row['instance']}, without the prefix {prefix}")
        if row["instance"] in table:
            raise SpareError(f"{row['instance']} is twice in the spare table")
        if row["region"] not in REGIONS:
            raise SpareError(f"line {number} of the spare table has the region {row['region']!r}")
        if not row["group"] or not row["tie_net"]:
            raise SpareError(f"line {number} of the spare table has no group or no tie net")
        table[row["instance"]] = row
    if not table:
        raise SpareError(f"the spare table {path} has no rows")
    return table


def connections(layout):
    """Net of each instance pin, from the DEF's NETS section."""
    net_of = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
    return net_of


def signal_pins(lef, master, direction):
    return sorted(pin for pin, info in lef.pins[master].items()
                  if info["direction"] == direction and info["use"] not in ("POWER", "GROUND"))


def is_logic_cell(name, master, lef):
    if name.startswith(FILL_PREFIXES) or master.startswith(PHYSICAL_MASTERS):
        return False
    return not lef.kind.get(master, "").startswith(PHYSICAL_CLASSES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--table", required=True, help="spare table CSV")
    parser.add_argument("--prefix", default="spare_", help="name prefix of spare and tie cells")
    parser.add_argument("--reach-um", type=float, required=True,
                        help="largest Manhattan distance from a placed cell to its nearest group")
    parser.add_argument("--group", required=True, help="masters of every group, as MASTER=COUNT,...")
    parser.add_argument("--dense-group-extra", default="", help="masters added in the groups of dense regions")
    parser.add_argument("--groups", type=int, required=True, help="number of groups")
    parser.add_argument("--region-min", default="", help="least groups in a region, as REGION=COUNT,...")
    args = parser.parse_args()

    faults = []
    try:
        base = master_counts(args.group, "--group")
        extra = master_counts(args.dense_group_extra, "--dense-group-extra")
        minimums = region_minimums(args.region_min)
        if not base:
            raise SpareError("--group names no master")
        if args.groups <= 0:
            raise SpareError(f"the planned number of groups is not set (--groups {args.groups})")
        if args.reach_um <= 0:
            raise SpareError(f"the reach is not set (--reach-um {args.reach_um:g})")

        try:
            lef = Lef(args.lef)
        except OSError as error:
            raise SpareError(f"cannot read the LEF {error.filename}: {error.strerror}")
        unknown = sorted(master for master in base + extra if master not in lef.size)
        if unknown:
            raise SpareError(f"{', '.join(unknown)} of the expected groups is in no LEF")
        try:
            layout = Def(args.layout)
        except (OSError, AttributeError) as error:
            raise SpareError(f"cannot read the DEF {args.layout}: {error}")
        missing_masters = sorted({master for master, *_ in layout.components.values() if master not in lef.size})
        if missing_masters:
            raise SpareError(f"the DEF uses {', '.join(missing_masters[:3])}, which no LEF holds")
        table = read_table(args.table, args.prefix)
    except SpareError as error:
        print(f"SPARES FAIL: {error}")
        return 1

    # Table rows against the DEF
    spares = {name for name in layout.components if name.startswith(args.prefix)}
    for name in sorted(set(table) - spares, key=natural):
        faults.append(f"{name} of the spare table is not in the DEF")
    for name in sorted(spares - set(table), key=natural):
        faults.append(f"{name} is in the DEF but not in the spare table")
    boxes = {}
    for name in sorted(set(table) & spares, key=natural):
        row = table[name]
        master, x, y, orientation = layout.components[name]
        if master != row["master"]:
            faults.append(f"{name} is {master} in the DEF and {row['master']} in the table")
            continue
        if x is None:
            faults.append(f"{name} is not placed in the DEF")
            continue
        box = cell_box(lef, master, x, y, orientation)
        boxes[name] = box
        if abs(x - row["x_um"]) > PLACE_TOLERANCE or abs(y - row["y_um"]) > PLACE_TOLERANCE:
            faults.append(f"{name} is at ({x:.3f}, {y:.3f}) in the DEF and at "
                          f"({row['x_um']:.3f}, {row['y_um']:.3f}) in the table")
        width, height = box[2] - box[0], box[3] - box[1]
        if abs(width - row["width_um"]) > PLACE_TOLERANCE or abs(height - row["height_um"]) > PLACE_TOLERANCE:
            faults.append(f"{name} is {width:.3f} x {height:.3f} um, the table says "
                          f"{row['width_um']:.3f} x {row['height_um']:.3f}")

    # Groups and their masters
    members = defaultdict(list)
    for name, row in table.items():
        members[row["group"]].append(name)
    groups = sorted(members, key=natural)
    regions = {}
    compositions = defaultdict(list)
    for group in groups:
        rows = [table[name] for name in members[group]]
        group_regions = sorted({row["region"] for row in rows})
        tie_nets = sorted({row["tie_net"] for row in rows})
        if len(group_regions) != 1:
            faults.append(f"group {group} lies in the regions {', '.join(group_regions)}")
        if len(tie_nets) != 1:
            faults.append(f"group {group} names the tie nets {', '.join(tie_nets)}")
        regions[group] = group_regions[0]
        planned = base + extra if regions[group] in DENSE_REGIONS else Counter(base)
        found = Counter(row["master"] for row in rows)
        compositions[tuple(sorted(found.items()))].append(group)
        for master in sorted(set(planned) | set(found)):
            if found[master] != planned[master]:
                faults.append(f"group {group} ({regions[group]}) has {found[master]} {short(master)}, "
                              f"expected {planned[master]}")

    per_region = Counter(regions.values())
    if len(groups) != args.groups:
        faults.append(f"{len(groups)} groups, {args.groups} planned")
    for region, least in sorted(minimums.items()):
        if per_region[region] < least:
            faults.append(f"groups in {region}: {per_region[region]}, at least {least} planned")

    # Ties and open outputs
    net_of = connections(layout)
    for master in sorted({layout.components[name][0] for name in spares}):
        is_tie = lef.kind.get(master) in ("CORE TIELOW", "CORE TIEHIGH")
        if not is_tie and not signal_pins(lef, master, "INPUT"):
            faults.append(f"the LEF gives {short(master)} no input pin, so its ties are not checked")
    for group in groups:
        cells = sorted((name for name in members[group] if name in spares), key=natural)
        lows = [name for name in cells if lef.kind.get(layout.components[name][0]) == "CORE TIELOW"]
        tie_net = table[cells[0]]["tie_net"] if cells else None
        if len(lows) != 1:
            faults.append(f"group {group} has {len(lows)} TIELO cells in the DEF, so its tie net is not checked")
            continue
        low = lows[0]
        low_output = signal_pins(lef, layout.components[low][0], "OUTPUT")
        net = net_of.get((low, low_output[0])) if len(low_output) == 1 else None
        if net is None:
            faults.append(f"the output of {low} is not connected")
            continue
        if net != tie_net:
            faults.append(f"{low} drives net {net}, the table names {tie_net}")
        tie_pins = {(low, low_output[0])}
        for name in cells:
            for pin in signal_pins(lef, layout.components[name][0], "INPUT"):
                tie_pins.add((name, pin))
                actual = net_of.get((name, pin))
                if actual is None:
                    faults.append(f"{name} {pin} is not connected, not tied to {net}")
                elif actual != net:
                    faults.append(f"{name} {pin} is on net {actual}, not on its group's tie net {net}")
        for instance, pin in sorted(set(layout.nets[net]) - tie_pins):
            faults.append(f"tie net {net} of group {group} also reaches {instance} {pin}")

    for name in sorted(spares, key=natural):
        master = layout.components[name][0]
        if lef.kind.get(master) == "CORE TIELOW":
            continue
        for pin in signal_pins(lef, master, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{instance} {other}" for instance, other in layout.nets[net] if instance != name]
                faults.append(f"output {pin} of {name} is connected to net {net} ({', '.join(others[:2])})")

    # Reach
    centres = {}
    for group in groups:
        group_boxes = [boxes[name] for name in members[group] if name in boxes]
        if group_boxes:
            centres[group] = ((min(box[0] for box in group_boxes) + max(box[2] for box in group_boxes)) / 2,
                              (min(box[1] for box in group_boxes) + max(box[3] for box in group_boxes)) / 2)
    logic_cells = 0
    unplaced = []
    farthest = (-1.0, None, None, None)
    centre_list = sorted(centres.items())
    for name, (master, x, y, orientation) in layout.components.items():
        if name.startswith(args.prefix) or not is_logic_cell(name, master, lef):
            continue
        if x is None:
            unplaced.append(name)
            continue
        logic_cells += 1
        if not centre_list:
            continue
        box = cell_box(lef, master, x, y, orientation)
        cell_x, cell_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance, group = min((abs(cell_x - gx) + abs(cell_y - gy), group) for group, (gx, gy) in centre_list)
        if distance > farthest[0]:
            farthest = (distance, name, (cell_x, cell_y), group)
    if unplaced:
        faults.append(f"{len(unplaced)} standard cells are not placed, such as {unplaced[0]}")
    if not logic_cells:
        faults.append("the DEF has no placed standard cell, so the reach is not measured")
    elif not centre_list:
        faults.append("no group is placed, so the reach is not measured")
    elif farthest[0] > args.reach_um:
        faults.append(f"{farthest[1]} is {farthest[0]:.2f} um from the nearest group ({farthest[3]}), "
                      f"beyond the reach of {args.reach_um:g} um")

    # Summary
    masters = Counter(row["master"] for row in table.values())
    print(f"spare table: {len(table)} spare and tie cells in {len(groups)} groups; "
          f"the DEF holds {len(spares)} cells named {args.prefix}*")
    print("groups per region: " + ", ".join(f"{region} {per_region[region]}" for region in REGIONS))
    print("cells per master: " + ", ".join(f"{short(master)} {count}"
                                           for master, count in sorted(masters.items())))
    for composition, named in sorted(compositions.items(), key=lambda item: -len(item[1])):
        listed = ", ".join(f"{short(master)} {count}" for master, count in composition)
        where = f" ({', '.join(named[:4])}{', ...' if len(named) > 4 else ''})" if len(compositions) > 1 else ""
        cells = sum(count for _, count in composition)
        print(f"per group: {len(named)} {'group' if len(named) == 1 else 'groups'} of {cells} cells, {listed}{where}")
    if farthest[1] is not None:
        print(f"reach: {logic_cells} placed standard cells, farthest {farthest[1]} at "
              f"({farthest[2][0]:.2f}, {farthest[2][1]:.2f}) is {farthest[0]:.2f} um from group {farthest[3]}, "
              f"limit {args.reach_um:g} um")

    for fault in faults[:LISTED_FAULTS]:
        print(f"fault: {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"fault: and {len(faults) - LISTED_FAULTS} more")
    if faults:
        more = f" (and {len(faults) - 1} more faults)" if len(faults) > 1 else ""
        print(f"SPARES FAIL: {faults[0]}{more}")
        return 1
    print(f"SPARES PASS: {len(groups)} groups of {len(table)} cells, exactly their masters, inputs on their own "
          f"tie nets, outputs open, every placed cell within {farthest[0]:.2f} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
