#!/usr/bin/env python3
"""Wire length of each net of a metal-only change by layer, in the start and the new DEF."""
import argparse
import csv
import re
import sys
from collections import defaultdict


def lengths(path, names):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    result = {}
    for statement in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        by_layer = defaultdict(float)
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            layer = part.split()[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
            x = y = None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    by_layer[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
        result[match.group(1).replace("\\", "")] = by_layer
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True, help="nets of the change, from the mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.nets) as handle:
        kinds = {row["net"]: row["kind"] for row in csv.DictReader(handle)}
    before = lengths(args.before, set(kinds))
    after = lengths(args.after, set(kinds))
    missing = [name for name in kinds if name not in after]
    if missing:
        print(f"WIRE FAIL: {len(missing)} nets of the change are not in {args.after}: {missing[:5]}")
        return 1
    rows = []
    totals = defaultdict(float)
    for name, kind in sorted(kinds.items(), key=lambda item: (item[1], item[0])):
        old = sum(before.get(name, {}).values())
        new = sum(after[name].values())
        layers = " ".join(f"{layer} {value:.2f}" for layer, value in sorted(after[name].items()))
        rows.append({"kind": kind, "net": name, "before_um": f"{old:.2f}", "after_um": f"{new:.2f}",
                     "added_um": f"{new - old:.2f}", "layers_after": layers})
        totals[kind] += new - old
        print(f"{kind:8s} {name:28s} {old:8.2f} {new:8.2f} {new - old:+8.2f}  {layers}")
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print("added wire: " + ", ".join(f"{kind} {value:.1f} um" for kind, value in sorted(totals.items()))
          + f", in all {sum(totals.values()):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
