#!/usr/bin/env python3
"""Writes the outline, pin, supply strap and scan chain tables of the integration notes from the final layout."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist import Netlist, NetlistError, spare_flops, spare_uses, split_spare_flops  # noqa: E402
from scan_flush import FlushError, trace_chains  # noqa: E402

BLOCKS = ("outline", "pins", "supply", "scan")
BEGIN = ".. generated {name} begin"
END = ".. generated {name} end"


class TableError(Exception):
    pass


# DEF reading
def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise TableError(f"{path} has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)
    if not rows:
        raise TableError(f"{path} has no ROW lines")
    margin = min(min(int(x), int(y)) for x, y in rows) / scale
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not start or not end:
        raise TableError(f"{path} has no PINS section")
    pins = read_pins(text[start.end():end.start()], scale)
    if len(pins) != int(start.group(1)):
        raise TableError(f"{path} declares {start.group(1)} pins, but {len(pins)} were read")
    return points, margin, pins


def read_pins(section, scale):
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not rects or not location:
                raise TableError(f"pin {name}: a port without a layer rectangle or a location")
            if location.group(3) != "N":
                raise TableError(f"pin {name}: orientation {location.group(3)} is not read here")
            x, y = int(location.group(1)), int(location.group(2))
            for layer, x1, y1, x2, y2 in rects:
                shapes.append((layer, (int(x1) + x) / scale, (int(y1) + y) / scale,
                               (int(x2) + x) / scale, (int(y2) + y) / scale))
        pins.append({"name": name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return pins


# Outline
def signed_area(points):
    """Twice the area, positive for a counter-clockwise polygon."""
    count = len(points)
    return sum(points[i][0] * points[(i + 1) % count][1] - points[(i + 1) % count][0] * points[i][1]
               for i in range(count))


def polygon_edges(points):
    """Axis-parallel edges of the die, each with its name. The edges at the one concave corner are
    the notch's inner edges."""
    count = len(points)
    area = signed_area(points)
    concave = []
    for i in range(count):
        before, here, after = points[i - 1], points[i], points[(i + 1) % count]
        turn = (here[0] - before[0]) * (after[1] - here[1]) - (here[1] - before[1]) * (after[0] - here[0])
        if turn * area < 0:
            concave.append(i)
    if len(concave) != 1:
        raise TableError(f"the die has {len(concave)} concave corners, and the notch needs exactly one")
    corner = points[concave[0]]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for i in range(count):
        (x1, y1), (x2, y2) = points[i], points[(i + 1) % count]
        if x1 == x2:
            if corner in ((x1, y1), (x2, y2)):
                name, phrase = "notch, vertical", "the notch's vertical inner edge"
            elif x1 == min(xs):
                name, phrase = "left", "the left edge"
            else:
                name, phrase = "right", "the right edge"
            edges.append({"name": f"{name} (x = {x1:.3f})", "phrase": phrase, "vertical": True, "at": x1,
                          "low": min(y1, y2), "high": max(y1, y2)})
        elif y1 == y2:
            if corner in ((x1, y1), (x2, y2)):
                name, phrase = "notch, horizontal", "the notch's horizontal inner edge"
            elif y1 == min(ys):
                name, phrase = "bottom", "the bottom edge"
            else:
                name, phrase = "top", f"the top edge at y = {y1:.3f}"
            edges.append({"name": f"{name} (y = {y1:.3f})", "phrase": phrase, "vertical": False, "at": y1,
                          "low": min(x1, x2), "high": max(x1, x2)})
        else:
            raise TableError("the die has an edge that is not axis-parallel")
    return edges, corner


def inset(points, margin):
    """The die polygon moved inward by the core margin on every edge (axis-parallel, one concave corner)."""
    count = len(points)
    area = signed_area(points)
    sign = 1 if area > 0 else -1
    lines = []
    for i in range(count):
        (x1, y1), (x2, y2) = points[i], points[(i + 1) % count]
        # Inward normal of a counter-clockwise polygon is the edge direction turned left.
        dx, dy = (x2 > x1) - (x2 < x1), (y2 > y1) - (y2 < y1)
        nx, ny = -dy * sign, dx * sign
        lines.append((x1 + nx * margin, y1 + ny * margin, dx != 0))
    corners = []
    for i in range(count):
        previous, current = lines[i - 1], lines[i]
        if previous[2] == current[2]:
            raise TableError("two neighbouring die edges are parallel")
        x = previous[0] if not previous[2] else current[0]
        y = previous[1] if previous[2] else current[1]
        corners.append((x, y))
    return corners


def polygon_area(points):
    return abs(signed_area(points)) / 2


def from_origin(points):
    """Vertices counter-clockwise, starting at the lower left corner."""
    count = len(points)
    area = signed_area(points)
    ordered = list(points) if area > 0 else list(reversed(points))
    start = min(range(count), key=lambda i: (ordered[i][0] + ordered[i][1], ordered[i][1]))
    return ordered[start:] + ordered[:start]


def vertex_list(points):
    return ", ".join(f"({x:.3f}, {y:.3f})" for x, y in from_origin(points))


def outline_table(points, margin, layout):
    edges, corner = polygon_edges(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    notch_width = max(xs) - corner[0]
    notch_height = max(ys) - corner[1]
    core = inset(points, margin)
    rows = [
        ("die bounding box", f"{width:.3f} x {height:.3f} um"),
        ("die polygon, counter-clockwise from the lower left corner (um)", vertex_list(points)),
        ("notch (top right)", f"{notch_width:.3f} x {notch_height:.3f} um "
                              f"({100 * notch_width / width:.1f}% x {100 * notch_height / height:.1f}%), "
                              f"inner corner at ({corner[0]:.3f}, {corner[1]:.3f})"),
        ("die area", f"{polygon_area(points):,.1f} um²"),
        ("core inset from every die edge", f"{margin:.3f} um"),
        ("core polygon (um)", vertex_list(core)),
        ("core area", f"{polygon_area(core):,.1f} um²"),
    ]
    return list_table(f"Outline ({layout})", ["Figure", "Value"], rows)


# Signal pins
def pin_edge(pin, edges):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    for edge in edges:
        if edge["vertical"] and edge["at"] in (x1, x2) and edge["low"] <= (y1 + y2) / 2 <= edge["high"]:
            return edge, layer, (y1 + y2) / 2, (x2 - x1, y2 - y1)
        if not edge["vertical"] and edge["at"] in (y1, y2) and edge["low"] <= (x1 + x2) / 2 <= edge["high"]:
            return edge, layer, (x1 + x2) / 2, (y2 - y1, x2 - x1)
    raise TableError(f"pin {pin['name']} touches no die edge")


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(bits):
    """[95, ..., 48] as '95:48'; gaps give several ranges."""
    bits = sorted(bits, reverse=True)
    ranges = []
    high = low = bits[0]
    for bit in bits[1:]:
        if bit == low - 1:
            low = bit
            continue
        ranges.append((high, low))
        high = low = bit
    ranges.append((high, low))
    return ", ".join(str(high) if high == low else f"{high}:{low}" for high, low in ranges)


def signal_pins(pins, edges):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position, size = pin_edge(pin, edges)
        placed.append((pin, edge, layer, position, size))
    return placed


def position_text(positions):
    low, high = min(positions), max(positions)
    return f"{low:.3f}" if low == high else f"{low:.3f} to {high:.3f}"


def pin_table(placed, edges, layout):
    groups = defaultdict(list)
    for pin, edge, layer, position, _ in placed:
        base, bit = split_name(pin["name"])
        groups[(edge["name"], base, layer, pin["direction"])].append((bit, position))
    edge_order = {edge["name"]: index for index, edge in enumerate(edges)}
    rows = []
    for (edge_name, base, layer, direction), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        name = f"{base}[{bit_ranges(bits)}]" if bits else base
        positions = [position for _, position in members]
        rows.append((edge_order[edge_name], min(positions),
                     (name, direction.lower(), edge_name, layer, position_text(positions))))
    rows.sort(key=lambda row: (row[0], row[1]))
    title = f"Signal pins ({layout}), position along the edge (y on a vertical edge, x on a horizontal one) in um"
    table = list_table(title, ["Pins", "Direction", "Edge", "Layer", "Position"], [row[2] for row in rows])

    # Pin shapes and edge use
    sizes = sorted({(round(depth, 3), round(width, 3)) for *_, (depth, width) in placed})
    shape_text = " or ".join(f"{depth:.3f} um deep and {width:.3f} um wide" for depth, width in sizes)
    counts = defaultdict(int)
    for _, edge, *_ in placed:
        counts[edge["name"]] += 1
    use = [f"{counts[edge['name']]} on {edge['phrase']}" for edge in edges if counts[edge["name"]]]
    use[0] = use[0].replace(" on ", " are on ", 1)
    use = ", ".join(use[:-1]) + " and " + use[-1] if len(use) > 1 else use[0]
    note = (f"Every signal pin is a rectangle {shape_text}, with its outer side on the die edge. "
            f"Of the {len(placed)} signal pins, {use}.")
    return table + [""] + wrap(note)


# Supply straps
def supply_table(pins, layout):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            by_layer[layer].append((x1, y1, x2, y2))
        for layer, rects in sorted(by_layer.items()):
            vertical = all(y2 - y1 > x2 - x1 for x1, y1, x2, y2 in rects)
            if not vertical:
                raise TableError(f"{pin['name']} has {layer} shapes that are not vertical straps")
            centres = sorted((x1 + x2) / 2 for x1, _, x2, _ in rects)
            widths = sorted({round(x2 - x1, 3) for x1, _, x2, _ in rects})
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            spans = defaultdict(list)
            for x1, y1, x2, y2 in rects:
                spans[(y1, y2)].append((x1 + x2) / 2)
            span_text = ", and ".join(
                f"y = {y1:.3f} to {y2:.3f} for x = {min(xs):.3f} to {max(xs):.3f} ({len(xs)} straps)"
                for (y1, y2), xs in sorted(spans.items(), key=lambda item: min(item[1])))
            rows.append((pin["name"], layer, str(len(rects)), " or ".join(f"{w:.3f}" for w in widths),
                         " or ".join(f"{s:.3f}" for s in steps), f"{centres[0]:.3f} to {centres[-1]:.3f}",
                         span_text))
    if not rows:
        raise TableError("the layout has no supply pins")
    return list_table(f"Supply pins ({layout}), in um",
                      ["Net", "Layer", "Straps", "Width", "Pitch", "Centres (x)", "Extent"], rows)


# Scan chains
def read_chains(netlist_path, spare_prefix=None, spare_table=None):
    """The chains of a netlist; free spare flops, named by prefix and marked free in the spare
    table, are left off them, and used ones must be on them."""
    try:
        netlist = Netlist.read(Path(netlist_path))
        free, used = frozenset(), {}
        if spare_prefix is not None:
            if spare_table is None:
                free = frozenset(flop.name for flop in spare_flops(netlist, spare_prefix))
            else:
                free, used = split_spare_flops(netlist, spare_prefix, spare_uses(spare_table))
        return trace_chains(netlist, frozenset(free), used)
    except (NetlistError, FlushError, OSError) as error:
        raise TableError(f"scan chains of {netlist_path}: {error}")


def chain_order(chains, path):
    """One line per scan flop: chain, place from scan_in, flop."""
    with open(path, "w") as handle:
        handle.write("chain,position,flop\n")
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{chain['index']},{position},{flop.name}\n")


def scan_table(placed, chains, netlist_path, layout):
    positions = {pin["name"]: (edge["name"], position) for pin, edge, _, position, _ in placed}
    rows = []
    for chain in chains:
        index = chain["index"]
        ends = []
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in positions:
                raise TableError(f"{port} is not a pin of the layout")
            edge_name, position = positions[port]
            ends.append(f"{position:.3f}" if edge_name.startswith("left") else f"{position:.3f} ({edge_name})")
        rows.append((str(index), chain["clocks"][0], f"{len(chain['flops']):,}",
                     "yes" if chain["polarity"] else "no", ends[0], ends[1]))
    total = sum(len(chain["flops"]) for chain in chains)
    rows.append(("all", "", f"{total:,}", "", "", ""))
    return list_table(f"Scan chains ({layout}), port positions as y on the left edge in um",
                      ["Chain", "Clock", "Scan flops", "Inverts", "scan_in", "scan_out"], rows)


# reStructuredText
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + list(rows):
        for column, cell in enumerate(row):
            lines.append(f"   {'* -' if column == 0 else '  -'} {cell}".rstrip())
    return lines


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def replace_blocks(doc_path, blocks):
    text = Path(doc_path).read_text()
    for name, lines in blocks.items():
        begin, end = BEGIN.format(name=name), END.format(name=name)
        pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            raise TableError(f"{doc_path} must hold exactly one block from '{begin}' to '{end}'")
        body = "\n".join([begin, ""] + lines + ["", end])
        text = pattern.sub(lambda _: body, text)
    Path(doc_path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", help="final netlist, for the scan chain table")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which stay off the chains while free")
    parser.add_argument("--used", help="spare table with the use of each spare, whose used flops are chain flops")
    parser.add_argument("--chain-order", help="also write the flops of each chain in order, from scan_in, as CSV")
    parser.add_argument("--layout", required=True, help="name of the layout in the captions, such as 'commit 471b8c8'")
    parser.add_argument("--doc", help="rewrite the generated blocks of this document instead of printing them")
    args = parser.parse_args()

    try:
        points, margin, pins = read_def(args.def_file)
        edges, _ = polygon_edges(points)
        placed = signal_pins(pins, edges)
        blocks = {
            "outline": outline_table(points, margin, args.layout),
            "pins": pin_table(placed, edges, args.layout),
            "supply": supply_table(pins, args.layout),
        }
        if args.netlist:
            chains = read_chains(args.netlist, args.spare_prefix, args.used)
            blocks["scan"] = scan_table(placed, chains, args.netlist, args.layout)
            if args.chain_order:
                chain_order(chains, args.chain_order)
        elif args.doc:
            raise TableError("--doc rewrites every block, and the scan block needs --netlist")
        if args.doc:
            replace_blocks(args.doc, blocks)
        else:
            for name in BLOCKS:
                if name in blocks:
                    print("\n".join(blocks[name]) + "\n")
    except TableError as error:
        print(f"PIN TABLE FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
