#!/usr/bin/env python3
"""Maps the gate list of a metal-only change onto free spares of a routed layout."""
import argparse
import csv
import math
import re
import sys
from collections import defaultdict

from check_floorplan import Def, Lef

INPUT_PINS = {
    "inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"],
    "xor2": ["A", "B"], "aoi22": ["A1", "A2", "B1", "B2"], "oai21": ["A1", "A2", "B"],
    "sdfh": ["D", "CLK", "SE", "SI"], "icg": ["CLK", "ENA", "SE"], "hb4": ["A"],
}
OUTPUT_PIN = {"sdfh": "QN", "icg": "GCLK"}
ROUNDS = 4


class MapError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_csv(path, header):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0].keys())[:len(header)] != header:
        raise MapError(f"{path}: the header must start with {','.join(header)}")
    return rows


def pins_of(text):
    pins = {}
    for item in text.split():
        pin, _, net = item.partition("=")
        if not net:
            raise MapError(f"cannot read connection {item!r}")
        pins[pin] = net
    return pins


class Layout:
    def __init__(self, def_path, lef_paths):
        self.lef = Lef(lef_paths)
        layout = Def(def_path)
        self.units = layout.units
        self.cells = {plain(name): value for name, value in layout.components.items()}
        self.nets = {}
        self.net_of = {}
        for name, pins in layout.nets.items():
            pins = [(plain(instance), pin) for instance, pin in pins]
            self.nets[plain(name)] = pins
            for pin in pins:
                self.net_of[pin] = plain(name)

    def centre(self, instance):
        if instance == "PIN":
            raise MapError("a port is not a cell")
        master, x, y, _ = self.cells[instance]
        width, height = self.lef.size[master]
        return (x + width / 2, y + height / 2)

    def pin_points(self, net):
        return [self.centre(instance) for instance, _ in self.nets.get(net, []) if instance != "PIN"]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--table", required=True, help="spare table of the start")
    parser.add_argument("--gates", required=True, help="gate list")
    parser.add_argument("--rewire", required=True, help="pins of the start that move to new nets")
    parser.add_argument("--plan", required=True, help="plan to write, one row per used spare")
    parser.add_argument("--tcl", required=True, help="connections to write, as Tcl")
    parser.add_argument("--table-out", required=True, help="spare table with the use of each spare")
    parser.add_argument("--nets", required=True, help="nets for the route to write")
    args = parser.parse_args()
    try:
        run(args)
    except MapError as error:
        print(f"MAP FAIL: {error}")
        return 1
    return 0


def run(args):
    layout = Layout(args.layout, args.lef)
    spares = read_csv(args.table, ["instance", "master", "x_um", "y_um", "width_um", "height_um",
                                   "tie_net", "group", "region"])
    gates = read_csv(args.gates, ["gate", "role", "output", "inputs", "meaning"])
    rewires = read_csv(args.rewire, ["instance", "pin", "net", "meaning"])

    # Gate list against the layout
    made = {}
    for gate in gates:
        if gate["role"] not in INPUT_PINS:
            raise MapError(f"gate {gate['gate']}: no spare role {gate['role']}")
        gate["pins"] = pins_of(gate["inputs"])
        unknown = set(gate["pins"]) - set(INPUT_PINS[gate["role"]])
        if unknown:
            raise MapError(f"gate {gate['gate']}: {gate['role']} has no pin {', '.join(sorted(unknown))}")
        if gate["output"] in made or gate["output"] in layout.nets:
            raise MapError(f"gate {gate['gate']}: net {gate['output']} is driven twice or exists")
        made[gate["output"]] = gate
    for gate in gates:
        for pin, net in gate["pins"].items():
            if net not in made and net not in layout.nets:
                raise MapError(f"gate {gate['gate']}: input {pin} on {net}, which is neither new nor in the layout")
    for row in rewires:
        key = (row["instance"], row["pin"])
        if row["instance"] not in layout.cells or key not in layout.net_of:
            raise MapError(f"rewire: {row['instance']}/{row['pin']} is not a connected pin of the layout")
        if row["net"] not in made:
            raise MapError(f"rewire: {row['net']} is not a net of the gate list")
        row["old_net"] = layout.net_of[key]

    # Fixed pins of each net: the existing pins, and the pins that move onto a new net
    fixed = defaultdict(list)
    for gate in gates:
        for net in list(gate["pins"].values()) + [gate["output"]]:
            if net in layout.nets and net not in fixed:
                fixed[net] = layout.pin_points(net)
    for row in rewires:
        fixed[row["net"]].append(layout.centre(row["instance"]))

    free = defaultdict(list)
    for spare in spares:
        role = spare["instance"].split("_")[2]
        point = (float(spare["x_um"]) + float(spare["width_um"]) / 2,
                 float(spare["y_um"]) + float(spare["height_um"]) / 2)
        free[role].append((spare["instance"], point, spare))

    # Assignment
    # A gate goes to the free spare of its role nearest the centroid of the pins on its nets,
    # counting the other gates at their current places. Roles with few spares near the registers
    # choose first, and the rounds repeat until the places settle.
    place = {}
    order = sorted(gates, key=lambda gate: (len(free[gate["role"]]), gate["gate"]))
    for _ in range(ROUNDS):
        taken = set()
        changed = False
        for gate in order:
            points = []
            for net in list(gate["pins"].values()) + [gate["output"]]:
                points.extend(fixed.get(net, []))
                for other in gates:
                    if other is gate or other["gate"] not in place:
                        continue
                    if net == other["output"] or net in other["pins"].values():
                        points.append(place[other["gate"]][1])
            if not points:
                raise MapError(f"gate {gate['gate']} has no pin to be placed near")
            target = centroid(points)
            candidates = [item for item in free[gate["role"]] if item[0] not in taken]
            if not candidates:
                raise MapError(f"no free {gate['role']} spare left for {gate['gate']}")
            best = min(candidates, key=lambda item: (distance(item[1], target), item[0]))
            taken.add(best[0])
            if place.get(gate["gate"], (None,))[0] != best[0]:
                changed = True
            place[gate["gate"]] = (best[0], best[1], best[2])
        if not changed:
            break

    # Local search
    # Moves a gate to another spare of its role, or swaps two gates of one role, while that
    # shortens the sum over the nets of their half-perimeter; a net of the layout that only
    # gains pins counts from its nearest existing pin.
    def net_cost(net, where):
        points = [where[gate["gate"]][1] for gate in gates
                  if net == gate["output"] or net in gate["pins"].values()]
        if net in made:
            points = points + fixed.get(net, [])
        elif points:
            existing = layout.pin_points(net)
            points = points + [min(existing, key=lambda item: min(distance(item, point) for point in points))]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def nets_of(gate):
        return set(gate["pins"].values()) | {gate["output"]}

    def total(where, nets):
        return sum(net_cost(net, where) for net in nets)

    improved = True
    while improved:
        improved = False
        for gate in order:
            used = {place[other["gate"]][0]: other for other in gates}
            for item in free[gate["role"]]:
                if item[0] == place[gate["gate"]][0]:
                    continue
                other = used.get(item[0])
                trial = dict(place)
                trial[gate["gate"]] = item
                touched = nets_of(gate)
                if other is not None:
                    trial[other["gate"]] = place[gate["gate"]]
                    touched |= nets_of(other)
                if total(trial, touched) < total(place, touched) - 0.01:
                    place = trial
                    improved = True
                    used = {place[each["gate"]][0]: each for each in gates}

    # Scan splice
    # A spare flop joins its chain between two flops on its own clock leaf, so that neither the
    # shift path into it nor the one out of it crosses to another leaf; the link nearest to it
    # is cut, and SE comes from the scan enable of the flop after it.
    splices = {}
    for gate in gates:
        if gate["role"] != "sdfh":
            continue
        leaf = gate["pins"]["CLK"]
        spare_point = place[gate["gate"]][1]
        links = []
        for instance, pin in layout.nets.get(leaf, []):
            if pin != "CLK" or not layout.cells[instance][0].startswith("SDFH"):
                continue
            scan_net = layout.net_of.get((instance, "SI"))
            drivers = [item for item in layout.nets.get(scan_net, []) if item[1] == "QN"]
            if len(drivers) != 1:
                continue
            previous = drivers[0][0]
            if layout.net_of.get((previous, "CLK")) != leaf:
                continue
            cost = distance(spare_point, layout.centre(previous)) + distance(spare_point, layout.centre(instance))
            links.append((cost, previous, instance, scan_net))
        if not links:
            raise MapError(f"{gate['gate']}: no scan link between two flops on {leaf}")
        cost, previous, following, scan_net = min(links)
        enable = layout.net_of.get((following, "SE"))
        splices[gate["gate"]] = {"previous": previous, "following": following, "link_net": scan_net,
                                 "enable": enable, "cost": cost}
        gate["pins"]["SI"] = scan_net
        gate["pins"]["SE"] = enable

    # Net classes
    new_nets = sorted(made)
    rerouted = set()
    gained = defaultdict(list)
    for row in rewires:
        rerouted.add(row["old_net"])
    for gate in gates:
        spare = place[gate["gate"]][2]
        rerouted.add(spare["tie_net"])
    for splice in splices.values():
        rerouted.add(splice["link_net"])
    for gate in gates:
        spare_name = place[gate["gate"]][0]
        for pin, net in gate["pins"].items():
            if net in layout.nets and net not in rerouted:
                gained[net].append((spare_name, pin))

    # Plan
    plan_rows = []
    for gate in gates:
        spare_name, point, spare = place[gate["gate"]]
        far = 0.0
        for net in list(gate["pins"].values()) + [gate["output"]]:
            others = list(fixed.get(net, []))
            for other in gates:
                if other is not gate and (net == other["output"] or net in other["pins"].values()):
                    others.append(place[other["gate"]][1])
            if net in gained:
                others = [min(layout.pin_points(net), key=lambda item: distance(item, point))]
            for other in others:
                far = max(far, distance(point, other))
        plan_rows.append({"gate": gate["gate"], "spare": spare_name, "master": spare["master"],
                          "group": spare["group"], "region": spare["region"],
                          "x_um": f"{point[0]:.3f}", "y_um": f"{point[1]:.3f}",
                          "output": gate["output"],
                          "inputs": " ".join(f"{pin}={net}" for pin, net in sorted(gate["pins"].items())),
                          "farthest_pin_um": f"{far:.2f}", "meaning": gate["meaning"]})
    with open(args.plan, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(plan_rows[0]))
        writer.writeheader()
        writer.writerows(plan_rows)

    # Spare table with the use of each spare
    use = {place[gate["gate"]][0]: gate["meaning"] if gate["role"] == "sdfh" else gate["output"]
           for gate in gates}
    with open(args.table_out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(spares[0]) + ["use"])
        writer.writeheader()
        for spare in spares:
            writer.writerow(dict(spare, use=use.get(spare["instance"], "")))

    # Nets for the route: kind, net, and for a branch its existing pins nearest first, from which
    # the route takes the first it can reach, and the new pins
    with open(args.nets, "w") as handle:
        handle.write("kind,net,anchor,pins\n")
        for net in new_nets:
            handle.write(f"new,{net},,\n")
        for net in sorted(rerouted):
            handle.write(f"reroute,{net},,\n")
        for net, pins in sorted(gained.items()):
            points = [layout.centre(spare) for spare, _ in pins]
            anchors = sorted(((instance, pin) for instance, pin in layout.nets[net] if instance != "PIN"),
                             key=lambda item: (min(distance(layout.centre(item[0]), point) for point in points), item))
            handle.write(f"branch,{net},{' '.join(f'{i}/{p}' for i, p in anchors)},"
                         f"{' '.join(f'{s}/{p}' for s, p in pins)}\n")

    # Connections
    with open(args.tcl, "w") as handle:
        handle.write("# Written by scripts/metal_map.py from the gate list; connections of the metal-only change\n")
        for gate in gates:
            spare_name = place[gate["gate"]][0]
            for pin, net in sorted(gate["pins"].items()):
                handle.write(f"metal_connect {{{spare_name}}} {pin} {{{net}}}\n")
            handle.write(f"metal_connect {{{spare_name}}} {OUTPUT_PIN.get(gate['role'], 'Y')} {{{gate['output']}}}\n")
        for row in rewires:
            handle.write(f"metal_connect {{{row['instance']}}} {row['pin']} {{{row['net']}}}\n")
        for gate_name, splice in sorted(splices.items()):
            flop = next(gate for gate in gates if gate["gate"] == gate_name)
            handle.write(f"metal_connect {{{splice['following']}}} SI {{{flop['output']}}}\n")

    # Report
    for row in plan_rows:
        print(f"MAP {row['gate']:22s} {row['spare']:22s} {row['group']} {row['region']:15s} "
              f"farthest pin {row['farthest_pin_um']:>6s} um")
    for gate_name, splice in sorted(splices.items()):
        print(f"SPLICE {gate_name}: {splice['previous']} -> spare -> {splice['following']} "
              f"(cut {splice['link_net']}, SE on {splice['enable']}, {splice['cost']:.2f} um)")
    groups = sorted({row["group"] for row in plan_rows})
    print(f"MAP PASS: {len(plan_rows)} spares in {len(groups)} groups ({', '.join(groups)}), "
          f"{len(new_nets)} new nets, {len(rerouted)} rerouted, {len(gained)} gaining a pin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
