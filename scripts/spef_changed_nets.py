#!/usr/bin/env python3
"""Nets whose extracted capacitance or resistance differs between two SPEF files."""
import argparse
import re
import sys


def read(path):
    names = {}
    totals = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                resistance = 0.0
                net = names.get(net, net.replace("\\", ""))
                totals[net] = [float(total), 0.0]
                current = net
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    totals[current][1] += float(parts[3])
    if not totals:
        raise ValueError(f"{path} holds no net")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--relative", type=float, default=1e-5,
                        help="smallest relative change counted; two files printed to six digits differ by less")
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    changed = []
    for net, (capacitance, resistance) in sorted(after.items()):
        old = before.get(net)
        if old is None:
            changed.append(net)
            continue
        for new_value, old_value in ((capacitance, old[0]), (resistance, old[1])):
            if abs(new_value - old_value) > args.relative * max(abs(old_value), 1e-12):
                changed.append(net)
                break
    with open(args.out, "w") as handle:
        handle.write("\n".join(changed) + "\n")
    print(f"SPEF: {len(changed)} of {len(after)} nets differ, {len(set(after) - set(before))} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
