#!/usr/bin/env python3
"""Spare-cell groups of the final layout against the spare table: masters, places, ties and reach."""
import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Def, Lef, cell_box
from netlist import KIT_CELL, is_flop

TABLE_HEADER = ["instance", "master", "x_um", "y_um", "width_um", "height_um", "tie_net", "group", "region"]
# A metal-only change adds what each spare now does, empty for a free spare
USE_COLUMN = "use"
TIE_CLASSES = ("CORE TIELOW", "CORE TIEHIGH")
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


def read_table(path, prefix, with_use=False):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise SpareError(f"cannot read the spare table {path}: {error.strerror}")
    header = [field.strip() for field in rows[0]] if rows else []
    accepted = [TABLE_HEADER + [USE_COLUMN]] if with_use else [TABLE_HEADER, TABLE_HEADER + [USE_COLUMN]]
    if header not in accepted:
        raise SpareError(f"the spare table {path} does not start with the header {','.join(accepted[0])}")
    table = {}
    for number, fields in enumerate(rows[1:], start=2):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) != len(header):
            raise SpareError(f"line {number} of the spare table has {len(fields)} fields")
        row = dict(zip(header, (field.strip() for field in fields)))
        row.setdefault(USE_COLUMN, "")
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


def compare_tables(plan, changed, path):
    """Faults where the table of a change differs from the plan in anything but the use column."""
    faults = []
    for name in sorted(set(plan) - set(changed), key=natural):
        faults.append(f"{name} of the spare table is not in {path}")
    for name in sorted(set(changed) - set(plan), key=natural):
        faults.append(f"{name} of {path} is not in the spare table")
    for name in sorted(set(plan) & set(changed), key=natural):
        differing = [key for key in TABLE_HEADER if changed[name][key] != plan[name][key]]
        if differing:
            faults.append(f"{name} differs from the spare table in {', '.join(differing)} in {path}")
    return faults


def master_list(text, lef):
    masters = [item.strip() for item in text.split(",") if item.strip()]
    if not masters:
        raise SpareError("--reach-masters names no master")
    unknown = [master for master in masters if master not in lef.size]
    if unknown:
        raise SpareError(f"{', '.join(unknown)} of --reach-masters is in no LEF")
    return masters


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
    parser.add_argument("--used", help="spare table of a metal-only change, with the use column")
    parser.add_argument("--reach-from", help="name pattern of the flops whose distance to a free spare is printed")
    parser.add_argument("--reach-masters", help="spare masters of --reach-from, as MASTER,...")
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
        uses = {}
        if args.used is not None:
            changed = read_table(args.used, args.prefix, with_use=True)
            faults += compare_tables(table, changed, args.used)
            uses = {name: row[USE_COLUMN] for name, row in changed.items() if row[USE_COLUMN]}
        reach_masters = []
        if (args.reach_from is None) != (args.reach_masters is None):
            raise SpareError("--reach-from and --reach-masters go together")
        if args.reach_from is not None:
            reach_masters = master_list(args.reach_masters, lef)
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
    unmarked = ", but the spare is not marked used" if args.used is not None else ""
    for master in sorted({layout.components[name][0] for name in spares}):
        is_tie = lef.kind.get(master) in TIE_CLASSES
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
                elif actual != net and name not in uses:
                    faults.append(f"{name} {pin} is on net {actual}, not on its group's tie net {net}{unmarked}")
        for instance, pin in sorted(set(layout.nets[net]) - tie_pins):
            faults.append(f"tie net {net} of group {group} also reaches {instance} {pin}")

    for name in sorted(spares, key=natural):
        master = layout.components[name][0]
        if lef.kind.get(master) == "CORE TIELOW" or name in uses:
            continue
        for pin in signal_pins(lef, master, "OUTPUT"):
            net = net_of.get((name, pin))
            if net is not None and len(layout.nets[net]) > 1:
                others = [f"{instance} {other}" for instance, other in layout.nets[net] if instance != name]
                faults.append(f"output {pin} of {name} is connected to net {net} ({', '.join(others[:2])}){unmarked}")

    # Used spares
    # A used spare may keep some inputs on its tie net (an AOI22 used as a two-input gate), so
    # only one input off every tie net and a loaded output are required.
    tie_nets = set()
    if uses:
        for name, (master, *_) in layout.components.items():
            if lef.kind.get(master) in TIE_CLASSES:
                tie_nets.update(net_of[(name, pin)] for pin in signal_pins(lef, master, "OUTPUT")
                                if (name, pin) in net_of)
    for name in sorted(set(uses) & spares, key=natural):
        master = layout.components[name][0]
        if lef.kind.get(master) == "CORE TIELOW":
            faults.append(f"{name} is marked used ({uses[name]}), but it drives its group's tie net")
            continue
        inputs = signal_pins(lef, master, "INPUT")
        if inputs and all(net_of.get((name, pin)) in tie_nets | {None} for pin in inputs):
            faults.append(f"used spare {name} ({uses[name]}) has every input on a tie net")
        loads = [entry for pin in signal_pins(lef, master, "OUTPUT") if (name, pin) in net_of
                 for entry in layout.nets[net_of[(name, pin)]] if entry != (name, pin)]
        if not loads:
            faults.append(f"used spare {name} ({uses[name]}) drives no load")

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

    # Reach of free spares from chosen flops
    reach_lines = []
    if args.reach_from is not None:
        flops = []
        for name, (master, x, y, orientation) in layout.components.items():
            kit = KIT_CELL.match(master)
            plain = name.replace("\\", "")
            if x is None or name.startswith(args.prefix) or not kit or not is_flop(kit.group("base")):
                continue
            if fnmatch.fnmatchcase(plain, args.reach_from):
                box = cell_box(lef, master, x, y, orientation)
                flops.append((plain, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if not flops:
            faults.append(f"no placed flop matches {args.reach_from}, so its reach is not measured")
        for master in reach_masters:
            free = [(name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in sorted(boxes.items())
                    if table[name]["master"] == master and name not in uses]
            if not free:
                faults.append(f"no free {short(master)} is placed, so the reach from {args.reach_from} is not measured")
                continue
            worst = (-1.0, None, None)
            for flop, fx, fy in flops:
                distance, spare = min((abs(fx - sx) + abs(fy - sy), spare) for spare, sx, sy in free)
                if distance > worst[0]:
                    worst = (distance, flop, spare)
            if worst[1] is not None:
                reach_lines.append(f"reach from {args.reach_from}: {len(flops)} flops, farthest {worst[1]} is "
                                   f"{worst[0]:.2f} um from the nearest of {len(free)} free {short(master)}, "
                                   f"{worst[2]}")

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

    if reach_lines:
        print("reach is Manhattan, from cell centre to cell centre")
        for line in reach_lines:
            print(line)
    if args.used is not None:
        used_groups = sorted({table[name]["group"] for name in uses if name in table}, key=natural)
        print(f"used spares: {len(uses)} in {len(used_groups)} groups")
        listed = sorted((natural(table[name]["group"]), natural(name), name) for name in uses if name in table)
        for _, _, name in listed:
            row = table[name]
            print(f"used: {row['group']:4s} {name:24s} {short(row['master']):10s} {uses[name]}")

    for fault in faults[:LISTED_FAULTS]:
        print(f"fault: {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"fault: and {len(faults) - LISTED_FAULTS} more")
    if faults:
        more = f" (and {len(faults) - 1} more faults)" if len(faults) > 1 else ""
        print(f"SPARES FAIL: {faults[0]}{more}")
        return 1
    if args.used is not None:
        print(f"SPARES PASS: {len(groups)} groups of {len(table)} cells, exactly their masters, {len(uses)} used "
              f"spares with a live input and a load, the free ones with inputs on their own tie nets and outputs open, "
              f"every placed cell within {farthest[0]:.2f} um of a group")
        return 0
    print(f"SPARES PASS: {len(groups)} groups of {len(table)} cells, exactly their masters, inputs on their own "
          f"tie nets, outputs open, every placed cell within {farthest[0]:.2f} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
