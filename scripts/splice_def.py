#!/usr/bin/env python3
"""Copy the wiring of chosen nets from a routed DEF into a placed one."""

import argparse
import fnmatch
import re
import sys


def net_blocks(lines):
    """Yield (name, first, last) of every net statement in the NETS section."""
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        elif line.startswith("END NETS"):
            return
        elif inside and line.lstrip().startswith("- "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield name, first, index
        index += 1
    raise ValueError("no END NETS")


def connections(block):
    text = " ".join(block)
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="glob of the net names to copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.placed) as handle:
        placed = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")

    routed_nets = {}
    for name, first, last in net_blocks(routed):
        if fnmatch.fnmatchcase(name, args.nets):
            routed_nets[name] = routed[first:last + 1]

    # Each chosen net of the placed DEF must be there unrouted, with the same pins as in the
    # routed one, which must carry wiring.
    replacements = {}
    for name, first, last in net_blocks(placed):
        if not fnmatch.fnmatchcase(name, args.nets):
            continue
        block = placed[first:last + 1]
        if "ROUTED" in " ".join(block):
            sys.exit(f"SPLICE FAIL: {name} has wiring in {args.placed} already")
        if name not in routed_nets:
            sys.exit(f"SPLICE FAIL: {name} is not in {args.routed}")
        wired = routed_nets.pop(name)
        if connections(wired) != connections(block):
            sys.exit(f"SPLICE FAIL: {name} has other pins in {args.routed}")
        if "ROUTED" not in " ".join(wired):
            sys.exit(f"SPLICE FAIL: {name} has no wiring in {args.routed}")
        replacements[first] = (last, wired)
    if routed_nets:
        sys.exit(f"SPLICE FAIL: {len(routed_nets)} nets of {args.routed} are not in {args.placed}")
    if not replacements:
        sys.exit(f"SPLICE FAIL: no net of {args.placed} matches {args.nets}")

    spliced = []
    index = 0
    while index < len(placed):
        if index in replacements:
            last, wired = replacements[index]
            spliced.extend(wired)
            index = last + 1
        else:
            spliced.append(placed[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))
    print(f"Spliced the wiring of {len(replacements)} nets into {args.out}")


if __name__ == "__main__":
    main()
