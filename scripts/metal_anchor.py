#!/usr/bin/env python3
"""Branch anchors of a metal-only route to be left out of the next try."""
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--avoid", required=True, help="list of anchor pins to avoid, extended in place")
    parser.add_argument("--markers", help="check report of the spliced design, whose markers on a branch net "
                        "rule out the anchor that the log names for it")
    args = parser.parse_args()
    with open(args.nets) as handle:
        anchors = set()
        for row in csv.DictReader(handle):
            if row["kind"] == "branch":
                anchors.update(row["anchor"].split())
    with open(args.avoid) as handle:
        listed = handle.read().split()
    with open(args.log) as handle:
        pins = [pin.replace("\\", "") for pin in re.findall(r"No access point for (\S+) \(", handle.read())]
    if args.markers:
        with open(args.log) as handle:
            used = dict(re.findall(r"^Branch (\S+) from (\S+)$", handle.read(), re.M))
        with open(args.markers) as handle:
            nets = re.findall(r"net:(\S+)", handle.read())
        pins += [used[net.replace("\\", "")] for net in nets if net.replace("\\", "") in used]
    added = [pin for pin in dict.fromkeys(pins) if pin in anchors and pin not in listed]
    # Exit 1 when nothing new is listed, so that the route's own failure stands
    if not added:
        print(f"ANCHOR: no branch anchor without access in {args.log}")
        return 1
    with open(args.avoid, "a") as handle:
        for pin in added:
            handle.write(pin + "\n")
    print(f"ANCHOR: not branched from again, no access point: {' '.join(added)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
