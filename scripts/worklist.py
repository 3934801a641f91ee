#!/usr/bin/env python3
"""Failing setup endpoints of a timing run, by unit and register stage."""
import argparse
import re
import sys
from collections import defaultdict


def register(pin):
    """Unit and register of a flop pin, without bit indices and the cell suffix."""
    name = pin.rsplit("/", 1)[0]
    name = name.split("$", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    parts = name.split(".")
    unit = ".".join(parts[:-1]) or "(top)"
    return unit, parts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="output of scripts/setup_endpoints.tcl")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    groups = defaultdict(list)
    summary = None
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "END" and fields[1] == args.mode:
                if len(fields) != 5:
                    sys.exit(f"WORKLIST FAIL: unparsed line: {line.strip()}")
                start_unit, start = register(fields[2])
                end_unit, end = register(fields[3])
                key = (end_unit, end, start if start_unit == end_unit else f"{start_unit}.{start}")
                groups[key].append(float(fields[4]))
            elif fields[0] == "ENDPOINTS" and fields[1] == args.mode:
                summary = fields
    if summary is None:
        sys.exit(f"WORKLIST FAIL: no ENDPOINTS line for mode {args.mode}")

    count = int(summary[2])
    listed = sum(len(slacks) for slacks in groups.values())
    if listed != count:
        sys.exit(f"WORKLIST FAIL: {listed} endpoints read, the run counted {count}")

    print(f"{args.mode}: {count} endpoints below the margin, worst {summary[4]} ps, total {summary[6]} ps")
    print(f"{'unit':44s} {'register':24s} {'from':36s} {'count':>5s} {'worst':>8s}")
    for key, slacks in sorted(groups.items(), key=lambda item: min(item[1])):
        unit, end, start = key
        print(f"{unit:44s} {end:24s} {start:36s} {len(slacks):5d} {min(slacks):8.1f}")


if __name__ == "__main__":
    main()
