#!/usr/bin/env python3
"""Holds the placed block to its floorplan and scan targets."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, spare_uses  # noqa: E402

TARGET_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.5
NOTCH_WIDTH_SHARE = 0.45
NOTCH_HEIGHT_SHARE = 0.40
MACRO_HALO = 1.08
EDGE_CLEARANCE = 14.0
FLUSH_TOLERANCE = 0.27
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
CORE_CHAINS = 15
CHAIN_CLOCKS = ["core_clk"] * CORE_CHAINS + ["fabric_clk"]
ROUTING_LAYERS = ("M2", "M7")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
NANOMETRE = 0.001


class Lef:
    """Sizes, classes and pin directions of the cells."""

    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.pins = defaultdict(dict)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                self.size[macro] = (round(float(words[1]), 3), round(float(words[3]), 3))
            elif macro and words[0] == "CLASS" and pin is None:
                self.kind[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
                self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                self.pins[macro][pin]["direction"] = words[1]
            elif macro and pin and words[0] == "USE":
                self.pins[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

    def is_macro(self, master):
        return self.kind.get(master, "").startswith("BLOCK")

    def direction(self, master, pin):
        return self.pins[master].get(pin, {}).get("direction", "INPUT")


class Def:
    """The parts of a DEF file that the checks read, in microns."""

    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [self.point(x, y) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * step_x) / self.units, y / self.units + ROW_HEIGHT))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, x, y, orientation = match.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, orientation)
            else:
                name, master = entry.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            pin = {
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "INPUT",
                "box": None,
            }
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                box = [int(value) for value in layer.groups()[1:]]
                pin["box"] = ((x + box[0]) / self.units, (y + box[1]) / self.units,
                              (x + box[2]) / self.units, (y + box[3]) / self.units)
            self.pins[name] = pin
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    def point(self, x, y):
        return (int(x) / self.units, int(y) / self.units)

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Outline:
    """The L-shaped die and its core, with the notch as a box."""

    def __init__(self, layout):
        xs = sorted({x for x, _ in layout.die})
        ys = sorted({y for _, y in layout.die})
        self.die_box = (xs[0], ys[0], xs[-1], ys[-1])
        self.vertices = len(layout.die)
        self.notch = None
        for left, right in zip(xs, xs[1:]):
            for bottom, top in zip(ys, ys[1:]):
                if not inside(layout.die, (left + right) / 2, (bottom + top) / 2):
                    self.notch = (left, bottom, right, top)
        row_box = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
                   max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
        self.core_box = row_box
        margin = row_box[0] - self.die_box[0]
        self.core_notch = None
        if self.notch:
            self.core_notch = (self.notch[0] - margin, self.notch[1] - margin, row_box[2], row_box[3])

    def core_area(self):
        width = self.core_box[2] - self.core_box[0]
        height = self.core_box[3] - self.core_box[1]
        return width * height - (area(self.core_notch) if self.core_notch else 0.0)

    def edges(self):
        """Vertical and horizontal core edges as (position, low, high, side)."""
        left, bottom, right, top = self.core_box
        if not self.core_notch:
            return ([(left, bottom, top, "left"), (right, bottom, top, "right")],
                    [(bottom, left, right, "bottom"), (top, left, right, "top")])
        notch_left, notch_bottom = self.core_notch[0], self.core_notch[1]
        vertical = [(left, bottom, top, "left"), (right, bottom, notch_bottom, "right"),
                    (notch_left, notch_bottom, top, "right")]
        horizontal = [(bottom, left, right, "bottom"), (top, left, notch_left, "top"),
                      (notch_bottom, notch_left, right, "top")]
        return vertical, horizontal


def inside(polygon, x, y):
    result = False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            result = not result
    return result


def area(box):
    """Area of a box, with widths under a nanometre taken as none."""
    width = box[2] - box[0]
    height = box[3] - box[1]
    if width < NANOMETRE or height < NANOMETRE:
        return 0.0
    return width * height


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]),
                 min(first[2], second[2]), min(first[3], second[3])))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_box(lef, master, x, y, orientation):
    width, height = lef.size[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-4s %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_outline(report, layout, lef):
    outline = Outline(layout)
    left, bottom, right, top = outline.die_box
    width, height = right - left, top - bottom
    shape_ok = outline.vertices == 6 and outline.notch is not None
    report.result("outline", shape_ok and abs(width - 2 * height) <= SITE_WIDTH,
                  "die %.3f x %.3f um, %d vertices" % (width, height, outline.vertices))
    if not outline.notch:
        report.result("notch", False, "the die has no notch")
        return outline
    notch_width = outline.notch[2] - outline.notch[0]
    notch_height = outline.notch[3] - outline.notch[1]
    top_right = outline.notch[2] == right and outline.notch[3] == top
    report.result("notch", top_right
                  and abs(notch_width - NOTCH_WIDTH_SHARE * width) <= SITE_WIDTH
                  and abs(notch_height - NOTCH_HEIGHT_SHARE * height) <= ROW_HEIGHT,
                  "%.3f x %.3f um at the top right (%.1f%% x %.1f%%)" % (
                      notch_width, notch_height, 100 * notch_width / width, 100 * notch_height / height))
    return outline


def check_utilization(report, layout, lef, outline, label, spares=None):
    cells = macros = 0.0
    for name, (master, x, y, orientation) in layout.components.items():
        width, height = lef.size[master]
        if lef.is_macro(master):
            macros += width * height
        elif spares is None or name not in spares:
            cells += width * height
    if spares is None:
        utilization = 100 * (cells + macros) / outline.core_area()
        report.result(label, abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                      "%.2f%% (cells %.1f, macros %.1f, core %.1f um2)" % (
                          utilization, cells, macros, outline.core_area()))
        return

    # The spare and tie cells come from the final layout and are added to the floorplan's cells
    without = 100 * (cells + macros) / outline.core_area()
    if not spares:
        report.result(label, False, "%.2f%%, but the placed layout has no spare or tie cell" % without)
        return
    spare_area = sum(width * height for width, height in spares.values())
    utilization = 100 * (cells + spare_area + macros) / outline.core_area()
    report.result(label, abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "%.2f%% with the spares, %.2f%% without (cells %.1f, %d spare and tie cells %.1f, "
                  "macros %.1f, core %.1f um2)" % (
                      utilization, without, cells, len(spares), spare_area, macros, outline.core_area()))


def check_keepouts(report, layout, lef, outline):
    macros = []
    in_notch = []
    unplaced = []
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None:
            unplaced.append(name)
            continue
        box = cell_box(lef, master, x, y, orientation)
        if lef.is_macro(master):
            macros.append(box)
        if outline.core_notch and overlap(box, outline.core_notch) > 0:
            in_notch.append(name)
    rows_in_notch = [row for row in layout.rows if outline.core_notch and overlap(row, outline.core_notch) > 0]
    pins_in_notch = [name for name, pin in layout.pins.items()
                     if pin["box"] and outline.notch and overlap(pin["box"], outline.notch) > 0]
    report.result("notch empty", not (in_notch or rows_in_notch or pins_in_notch),
                  "%d cells, %d rows, %d pins inside" % (len(in_notch), len(rows_in_notch), len(pins_in_notch)))
    intruders = []
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None or lef.is_macro(master):
            continue
        box = cell_box(lef, master, x, y, orientation)
        if any(overlap(box, grow(macro, MACRO_HALO)) > 0 for macro in macros):
            intruders.append(name)
    report.result("macro halos", not intruders and not unplaced,
                  "%d cells within %.2f um of a macro, %d unplaced%s" % (
                      len(intruders), MACRO_HALO, len(unplaced),
                      (" (%s)" % ", ".join(intruders[:5])) if intruders else ""))


def check_macros(report, layout, lef, outline):
    vertical, horizontal = outline.edges()
    faults = []
    count = 0
    for name, (master, x, y, orientation) in sorted(layout.components.items()):
        if not lef.is_macro(master):
            continue
        count += 1
        if orientation not in MACRO_ORIENTATIONS:
            faults.append("%s in %s" % (name, orientation))
        left, bottom, right, top = cell_box(lef, master, x, y, orientation)
        gaps = {
            "left": [left - position for position, low, high, side in vertical
                     if side == "left" and position <= left + NANOMETRE and low < top and high > bottom],
            "right": [position - right for position, low, high, side in vertical
                      if side == "right" and position >= right - NANOMETRE and low < top and high > bottom],
            "bottom": [bottom - position for position, low, high, side in horizontal
                       if side == "bottom" and position <= bottom + NANOMETRE and low < right and high > left],
            "top": [position - top for position, low, high, side in horizontal
                    if side == "top" and position >= top - NANOMETRE and low < right and high > left],
        }
        for side, distances in gaps.items():
            if not distances:
                faults.append("%s has no core edge on its %s" % (name, side))
                continue
            gap = min(distances)
            if gap < -NANOMETRE or FLUSH_TOLERANCE < gap < EDGE_CLEARANCE - NANOMETRE:
                faults.append("%s is %.2f um from the %s core edge" % (name, gap, side))
    report.result("macros", count == 10 and not faults,
                  "%d macros, R0 or MY, flush or %.0f um clear%s" % (
                      count, EDGE_CLEARANCE, (": " + "; ".join(faults)) if faults else ""))


def pin_edge(pin, outline):
    left, bottom, right, top = outline.die_box
    x0, y0, x1, y1 = pin["box"]
    if x0 == left:
        return "left"
    if y0 == bottom:
        return "bottom"
    if x1 == right:
        return "right"
    if y1 == top:
        return "top"
    if outline.notch and x1 == outline.notch[0] and y0 >= outline.notch[1]:
        return "notch side"
    if outline.notch and y1 == outline.notch[1] and x0 >= outline.notch[0]:
        return "notch floor"
    return "inside"


def check_pins(report, layout, outline):
    expected = [
        (r"est_", {"notch side", "notch floor"}),
        (r"fac_", {"bottom"}),
        (r"(ahb_|scan_|test_mode|core_clk|core_rst_n|fabric_clk|fabric_rst_n)", {"left"}),
    ]
    layers = {"left": "M4", "right": "M4", "notch side": "M4", "bottom": "M5", "top": "M5", "notch floor": "M5"}
    faults = []
    counts = defaultdict(int)
    for name, pin in sorted(layout.pins.items()):
        if pin["box"] is None:
            faults.append("%s unplaced" % name)
            continue
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != "M7":
                faults.append("%s on %s" % (name, pin["layer"]))
            continue
        edge = pin_edge(pin, outline)
        sides = next((sides for pattern, sides in expected if re.match(pattern, name)), None)
        if sides is None:
            faults.append("%s has no interface" % name)
        elif edge not in sides:
            faults.append("%s on the %s" % (name, edge))
        elif layers[edge] != pin["layer"]:
            faults.append("%s on %s" % (name, pin["layer"]))
        elif name.startswith("fac_") and pin["box"][0] < outline.notch[0]:
            faults.append("%s left of the arm" % name)
        counts[edge] += 1
    report.result("pins", not faults,
                  ", ".join("%d %s" % (count, edge) for edge, count in sorted(counts.items()))
                  + ((": " + "; ".join(faults[:8])) if faults else ""))


class Netlist:
    """Connectivity of the DEF's signal nets."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if layout.pins[pin]["direction"] == "OUTPUT":
                        self.loads[net].append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                    continue
                master = layout.components[instance][0]
                if lef.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.layout.components[instance][0]

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        return [pin for pin, info in self.lef.pins[master].items()
                if info["use"] == "SIGNAL" and info["direction"] == direction]

    def is_repeater(self, instance):
        return len(self.signal_pins(instance, "INPUT")) == 1 and len(self.signal_pins(instance, "OUTPUT")) == 1

    def source(self, net, through=("ICG",)):
        """The port that drives a net through repeaters and clock gates."""
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if master.startswith(through):
                net = self.net_of.get((instance, "CLK"))
            elif self.is_repeater(instance):
                net = self.net_of.get((instance, self.signal_pins(instance, "INPUT")[0]))
            else:
                return None
        return None

    def next_in_chain(self, net):
        """Flops whose SI the net reaches directly or through repeaters, and the port it reaches."""
        flops, ports = [], []
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI":
                    flops.append(instance)
                elif self.is_repeater(instance):
                    output = self.net_of.get((instance, self.signal_pins(instance, "OUTPUT")[0]))
                    if output:
                        pending.append(output)
        return flops, ports


def check_chains(report, layout, lef, spare_prefix=None, uses=None):
    """Sixteen chains from scan_in to scan_out; free spare flops stay off them, and the spare flops
    that a metal-only change uses (uses: the spare table's use column) are ordinary chain flops."""
    netlist = Netlist(layout, lef)
    scan_flops = {name for name, (master, *_) in layout.components.items() if "SI" in lef.pins[master]}
    spare_flops = set()
    faults = []
    used = set()
    if spare_prefix is not None:
        spare_flops = {name for name in scan_flops if name.startswith(spare_prefix)}
        if uses is not None:
            unlisted = sorted(spare_flops - set(uses))
            if unlisted:
                faults.append("spare flop %s is not in the spare table" % unlisted[0])
            used = {name for name in spare_flops if uses.get(name)}
            absent = sorted(name for name, use in uses.items() if use and name not in layout.components)
            if absent:
                faults.append("used spare %s of the spare table is not in the layout" % absent[0])
            spare_flops -= used
        scan_flops -= spare_flops
    elif uses is not None:
        faults.append("a spare table needs the spare prefix")
    chained = set()
    lengths = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = netlist.net_of.get(("PIN", "scan_in[%d]" % index))
        chain = []
        while net:
            flops, ports = netlist.next_in_chain(net)
            if len(flops) + len(ports) != 1:
                faults.append("chain %d forks or stops after %d flops" % (index, len(chain)))
                break
            if ports:
                if ports[0] != "scan_out[%d]" % index:
                    faults.append("chain %d ends at %s" % (index, ports[0]))
                break
            flop = flops[0]
            if flop in spare_flops:
                faults.append("chain %d holds the spare flop %s" % (index, flop))
                break
            if flop in chained:
                faults.append("chain %d meets %s again" % (index, flop))
                break
            chain.append(flop)
            chained.add(flop)
            net = netlist.net_of.get((flop, "QN"))
        clocks = {netlist.source(netlist.net_of.get((flop, "CLK"))) for flop in chain}
        if clocks != {clock}:
            faults.append("chain %d runs on %s" % (index, ", ".join(sorted(str(item) for item in clocks))))
        if chain and "first_stage" in chain[-1]:
            faults.append("chain %d ends on %s" % (index, chain[-1]))
        lengths.append(len(chain))
    missing = scan_flops - chained
    if missing:
        faults.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    plain = [name for name, (master, *_) in layout.components.items()
             if re.match(r"DFF[HL]Q", master)]
    if plain:
        faults.append("%d plain flops, such as %s" % (len(plain), plain[0]))
    enables = {netlist.source(netlist.net_of.get((flop, "SE")), through=()) for flop in scan_flops}
    if enables != {"scan_en"}:
        faults.append("SE pins reach %s" % ", ".join(sorted(str(item) for item in enables)))
    if spare_prefix is not None and not spare_flops | used:
        faults.append("no scan flop is named %s*" % spare_prefix)
    spare_note = ", %d spare flops off the chains" % len(spare_flops) if spare_prefix is not None else ""
    if uses is not None:
        spare_note += ", %d used spare flops on them" % len(used & chained)
    report.result("scan chains", len(lengths) == 16 and not faults,
                  "%d chains of %d to %d flops, %d flops%s%s" % (
                      len(lengths), min(lengths), max(lengths), len(chained), spare_note,
                      (": " + "; ".join(faults[:6])) if faults else ""))


def check_layers(report, metrics):
    layers = (metrics.get("min_routing_layer"), metrics.get("max_routing_layer"))
    report.result("routing layers", layers == ROUTING_LAYERS, "%s to %s" % layers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement")
    parser.add_argument("--metrics", required=True, help="figures that the placement stage wrote")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--spare-prefix", help="name prefix of the spare and tie cells in the placed DEF")
    parser.add_argument("--used", help="spare table of a metal-only change, with the use column; "
                        "a used spare flop is an ordinary chain flop")
    arguments = parser.parse_args()
    uses = None
    if arguments.used is not None:
        try:
            uses = spare_uses(arguments.used)
        except NetlistError as error:
            print("FAIL spare table          %s" % error)
            print("1 checks failed")
            return 1

    lef = Lef(arguments.lef)
    report = Report()
    floorplan = Def(arguments.floorplan)
    outline = check_outline(report, floorplan, lef)
    placed = spares = None
    if arguments.spare_prefix is not None:
        placed = Def(arguments.placed)
        spares = {name: lef.size[master] for name, (master, *_) in placed.components.items()
                  if name.startswith(arguments.spare_prefix)}
    check_utilization(report, floorplan, lef, outline, "start utilization", spares)

    if placed is None:
        placed = Def(arguments.placed)
    outline = Outline(placed)
    check_keepouts(report, placed, lef, outline)
    check_macros(report, placed, lef, outline)
    check_pins(report, placed, outline)
    check_chains(report, placed, lef, arguments.spare_prefix, uses)
    check_layers(report, json.load(open(arguments.metrics)))

    print("%d checks failed" % report.failures if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
