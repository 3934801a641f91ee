#!/usr/bin/env python3
"""Worst setup, hold and clock-to-output of each port interface in two sets of Liberty views of the block."""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from pin_table import TableError, list_table, replace_blocks  # noqa: E402

BLOCK = "port timing"
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"\\]+')

# Arc of a timing group, and whether the largest or the smallest value is the worst
ARCS = {
    "setup": max,
    "hold": max,
    "recovery": max,
    "removal": max,
    "clock to output, late": max,
    "clock to output, early": min,
    "through, late": max,
    "through, early": min,
}
TABLES = {"constraint": ["rise_constraint", "fall_constraint"], "delay": ["cell_rise", "cell_fall"]}


class LibertyError(Exception):
    pass


# Liberty reading
# Every statement is a group, name (arguments) { ... }, a complex attribute, name (arguments) ;,
# or a simple attribute, name : value ;.
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text) + ["}"]
    position = 0

    def take(expected=None):
        nonlocal position
        if position == len(tokens) - 1:
            raise LibertyError(f"{path} ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise LibertyError(f"{path}: '{expected}' expected, '{token}' found at token {position}")
        position += 1
        return token

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take(":")
                group.attributes[name] = unquote(take())
                take(";")
                continue
            take("(")
            arguments = []
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    arguments.append(unquote(token))
            take(")")
            if tokens[position] == "{":
                take("{")
                child = Group(name, arguments)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if tokens[position] == ";":
                    take(";")
                group.attributes[name] = arguments

    top = Group("file", [])
    try:
        body(top)
    except IndexError:
        raise LibertyError(f"{path} ends inside a group")
    if position != len(tokens) - 1:
        raise LibertyError(f"{path} has a '}}' without its group at token {position}")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


# Tables
def numbers(values):
    try:
        return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]
    except ValueError:
        raise LibertyError(f"a table holds something other than numbers: {values}")


def interpolate(indices, values, point):
    """Linear inside the table and along its last segment outside it, as timing tools read a table."""
    if len(indices) == 1:
        return values[0]
    for upper in range(1, len(indices)):
        if point <= indices[upper] or upper == len(indices) - 1:
            lower = upper - 1
            weight = (point - indices[lower]) / (indices[upper] - indices[lower])
            return values[lower] + weight * (values[upper] - values[lower])


def lookup(table, templates, point):
    """The table's value where each of its variables takes the value that point gives for it."""
    template = templates.get(table.arguments[0], {}) if table.arguments else {}
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indices = [numbers(table.attributes.get(f"index_{axis}", template.get(f"index_{axis}", [])))
               for axis in (1, 2)]
    values = numbers(table.attributes.get("values", []))
    variables = [variable for variable, index in zip(variables, indices) if index]
    indices = [index for index in indices if index]
    if not values:
        raise LibertyError(f"table {table.kind} has no values")
    if not indices:
        return values[0]
    for variable in variables:
        if variable not in point:
            raise LibertyError(f"table {table.kind} is indexed by {variable}")
    if len(indices) == 1:
        if len(values) != len(indices[0]):
            raise LibertyError(f"table {table.kind} has {len(values)} values for {len(indices[0])} indices")
        return interpolate(indices[0], values, point[variables[0]])
    rows, columns = indices
    if len(values) != len(rows) * len(columns):
        raise LibertyError(f"table {table.kind} has {len(values)} values for {len(rows)} x {len(columns)} indices")
    row_values = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], point[variables[1]])
                  for row in range(len(rows))]
    return interpolate(rows, row_values, point[variables[0]])


def arc_name(timing):
    kind = timing.attributes.get("timing_type", "combinational")
    early = "sdf_cond" in timing.attributes
    if kind.startswith(("setup_", "hold_", "recovery_", "removal_")):
        return kind.split("_")[0]
    if kind in ("rising_edge", "falling_edge"):
        return "clock to output, early" if early else "clock to output, late"
    if kind.startswith("combinational"):
        return "through, early" if early else "through, late"
    return None


# Port arcs
def port_arcs(path, slew, load):
    """Worst value of every arc of every port: {(port, direction, arc, related pin): value}."""
    library = parse(path)
    templates = {group.arguments[0]: group.attributes for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} holds {len(cells)} cells")
    point = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew,
             "total_output_net_capacitance": load}
    arcs = {}
    directions = {}

    def visit(group, direction):
        for child in group.groups:
            if child.kind == "bus":
                visit(child, child.attributes.get("direction", direction))
            elif child.kind == "pin":
                pin_direction = child.attributes.get("direction", direction)
                read_pin(child, pin_direction)

    def read_pin(pin, direction):
        port = pin.arguments[0]
        directions[port] = direction
        for timing in pin.children("timing"):
            arc = arc_name(timing)
            if arc is None:
                continue
            kind = "constraint" if arc in ("setup", "hold", "recovery", "removal") else "delay"
            tables = [table for table in timing.groups if table.kind in TABLES[kind]]
            if not tables:
                raise LibertyError(f"{path}: the {arc} arc of {port} has no {' or '.join(TABLES[kind])} table")
            value = ARCS[arc](lookup(table, templates, point) for table in tables)
            key = (port, direction, arc, timing.attributes.get("related_pin", ""))
            arcs[key] = ARCS[arc](value, arcs[key]) if key in arcs else value

    visit(cells[0], None)
    return library.arguments[0], directions, arcs


def interface(port, direction, timed):
    """Ports by their name up to the first underscore and their direction, a lone port by its own name."""
    base = port.split("[")[0]
    prefix = base.split("_")[0] + "_"
    members = {other.split("[")[0] for other, other_direction in timed if other_direction == direction
               and other.startswith(prefix)}
    if members == {base} and port == base:
        return f"{base} {direction}"
    return f"{prefix} {direction}s"


def worst_by_interface(arcs):
    """Worst value and its port for each interface, arc and related pin. Only ports with an arc count."""
    timed = {(port, direction) for port, direction, _, _ in arcs}
    names = {(port, direction): interface(port, direction, timed) for port, direction in timed}
    rows = {}
    for (port, direction, arc, related), value in arcs.items():
        key = (names[(port, direction)], arc, related)
        if key not in rows or ARCS[arc](value, rows[key][0]) != rows[key][0]:
            rows[key] = (value, port)
    return rows


def manifest_name(path, fallback):
    """Release and commit from the hand-off folder's manifest, when the view lies in one."""
    manifest = Path(path).parent / "MANIFEST.txt"
    if not manifest.is_file():
        return fallback, fallback
    text = manifest.read_text()
    release = re.search(r"^Release: (\S+)", text, re.M)
    commit = re.search(r"^Commit: ([0-9a-f]{7})[0-9a-f]* \((.*)\)", text, re.M)
    name = release.group(1) if release else fallback
    source = f"release {name}" + (f" (commit {commit.group(1)}, {commit.group(2)})" if commit else "")
    return name, source


def corner(library_name):
    return library_name.rsplit("_", 1)[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="Liberty views, one a corner")
    parser.add_argument("--after", nargs="+", required=True, help="Liberty views of the same corners")
    parser.add_argument("--names", nargs=2, default=["before", "after"],
                        help="names of the two sets where no hand-off manifest lies beside them")
    parser.add_argument("--slew", type=float, default=0.0, help="clock and data transition at the pins, ps")
    parser.add_argument("--load", type=float, default=10.0, help="load on every output, fF")
    parser.add_argument("--doc", help="rewrite the generated block of this document instead of printing")
    args = parser.parse_args()

    try:
        if len(args.before) != len(args.after):
            raise LibertyError("--before and --after need one view each for the same corners")
        names = [manifest_name(args.before[0], args.names[0]), manifest_name(args.after[0], args.names[1])]
        corners = []
        columns = defaultdict(dict)
        port_notes = []
        for before, after in zip(args.before, args.after):
            sides = []
            for path in (before, after):
                library_name, directions, arcs = port_arcs(path, args.slew, args.load)
                if not arcs:
                    raise LibertyError(f"{path} has no timing arc at any port")
                sides.append((corner(library_name), directions, worst_by_interface(arcs)))
            if sides[0][0] != sides[1][0]:
                raise LibertyError(f"{before} is corner {sides[0][0]}, {after} is {sides[1][0]}")
            corners.append(sides[0][0])
            if sides[0][1] != sides[1][1]:
                changed = sorted(set(sides[0][1].items()) ^ set(sides[1][1].items()))
                port_notes.append(f"{sides[0][0]}: the ports differ, such as {', '.join(map(str, changed[:5]))}")
            for side, (_, _, rows) in enumerate(sides):
                for key, (value, port) in rows.items():
                    columns[key][(sides[0][0], side)] = (value, port)
    except (LibertyError, TableError) as error:
        print(f"PORT TIMING FAIL: {error}")
        return 1

    order = sorted(columns, key=lambda key: (key[0].split()[-1].rstrip("s"), key[0], list(ARCS).index(key[1]), key[2]))
    conditions = f"{args.slew:g} ps transitions at the pins and {args.load:g} fF on every output"
    if args.doc:
        header = ["Ports", "Arc", "Related pin"] + [f"{corner} {names[side][0]}" for corner in corners
                                                    for side in (0, 1)]
        rows = []
        for key in order:
            cells = [columns[key].get((corner, side)) for corner in corners for side in (0, 1)]
            # A trailing underscore would make the interface name a link
            rows.append([key[0].replace("_ ", "\\_ "), key[1], key[2]]
                        + ["" if cell is None else f"{cell[0]:.1f}" for cell in cells])
        title = (f"Worst arcs at the ports in the Liberty views of {names[0][1]} and {names[1][1]}, in ps, "
                 f"with {conditions}")
        try:
            replace_blocks(args.doc, {BLOCK: list_table(title, header, rows)})
        except TableError as error:
            print(f"PORT TIMING FAIL: {error}")
            return 1
        print(f"{args.doc}: {len(rows)} rows written")
    else:
        print(f"Worst arcs at the ports, in ps, with {conditions}")
        print(f"{names[0][0]}: {names[0][1]}; {names[1][0]}: {names[1][1]}")
        print(f"{'corner':6s} {'ports':20s} {'arc':23s} {'related pin':13s} {names[0][0]:>8s} {names[1][0]:>8s} "
              f"{'change':>7s}  {'worst port ' + names[0][0]:17s} worst port {names[1][0]}")
        for corner_name in corners:
            for key in order:
                before, after = (columns[key].get((corner_name, side)) for side in (0, 1))
                change = f"{after[0] - before[0]:+7.1f}" if before and after else f"{'':7s}"
                print(f"{corner_name:6s} {key[0]:20s} {key[1]:23s} {key[2]:13s} "
                      f"{before[0] if before else math.nan:8.1f} {after[0] if after else math.nan:8.1f} "
                      f"{change}  {before[1] if before else '':17s} {after[1] if after else ''}")
    for note in port_notes:
        print(f"Note: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
