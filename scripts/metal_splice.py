#!/usr/bin/env python3
"""Splices the wiring of a metal-only change from a scratch DEF into the connected one."""
import argparse
import csv
import re
import sys

from splice_def import connections, net_blocks


class SpliceError(Exception):
    pass


def routing(block, name):
    text = "\n".join(block)
    start = text.find("+ ROUTED")
    if start < 0:
        raise SpliceError(f"{name} has no wiring in the scratch DEF")
    body = text[start + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        raise SpliceError(f"{name}: unread end of its net statement")
    body = body[:-1].rstrip()
    if re.search(r"(^|\s)\+\s", body):
        raise SpliceError(f"{name}: a property follows its wiring, which this script does not read")
    return body


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--connected", required=True, help="DEF with the new connections")
    parser.add_argument("--routed", required=True, help="scratch DEF with the routed change")
    parser.add_argument("--nets", required=True, help="nets of the change, from the mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        count = splice(args)
    except SpliceError as error:
        print(f"SPLICE FAIL: {error}")
        return 1
    print(f"Spliced {count['full']} nets in full and {count['branch']} branches into {args.out}")
    return 0


def splice(args):
    with open(args.nets) as handle:
        kinds = {row["net"]: row for row in csv.DictReader(handle)}
    with open(args.connected) as handle:
        connected = handle.read().split("\n")
    with open(args.routed) as handle:
        scratch = handle.read().split("\n")

    routed = {}
    for name, first, last in net_blocks(scratch):
        if plain(name) in kinds:
            routed[plain(name)] = scratch[first:last + 1]

    replacements = {}
    count = {"full": 0, "branch": 0}
    for name, first, last in net_blocks(connected):
        row = kinds.get(plain(name))
        if row is None:
            continue
        block = connected[first:last + 1]
        wired = routed.pop(plain(name), None)
        if wired is None:
            raise SpliceError(f"{name} is not in {args.routed}")
        if row["kind"] in ("new", "reroute"):
            if "ROUTED" in " ".join(block):
                raise SpliceError(f"{name} has wiring in {args.connected} already")
            if connections(wired) != connections(block):
                raise SpliceError(f"{name} has other pins in {args.routed}")
            routing(wired, name)
            replacements[first] = (last, wired)
            count["full"] += 1
        elif row["kind"] == "branch":
            if "ROUTED" not in " ".join(block):
                raise SpliceError(f"{name} gains a pin but has no wiring in {args.connected}")
            kept = {(plain(instance), pin) for instance, pin in connections(block)}
            for instance, pin in connections(wired):
                if (plain(instance), pin) not in kept:
                    raise SpliceError(f"{name}: {instance}/{pin} of the branch is not on the net")
            text = "\n".join(block).rstrip()
            if not text.endswith(";"):
                raise SpliceError(f"{name}: unread end of its net statement")
            merged = text[:-1].rstrip() + "\n      NEW " + routing(wired, name) + " ;"
            replacements[first] = (last, merged.split("\n"))
            count["branch"] += 1
        else:
            raise SpliceError(f"{name}: unknown kind {row['kind']}")
    missing = sorted(set(kinds) - {plain(name) for name, _, _ in net_blocks(connected)})
    if missing:
        raise SpliceError(f"{len(missing)} nets of the change are not in {args.connected}: {missing[:5]}")

    spliced = []
    index = 0
    while index < len(connected):
        if index in replacements:
            last, lines = replacements[index]
            spliced.extend(lines)
            index = last + 1
        else:
            spliced.append(connected[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))
    return count


if __name__ == "__main__":
    sys.exit(main())
