#!/usr/bin/env python3
"""Hold the share of SLVT standard cells in a netlist to the chip's leakage cap."""
import argparse
import sys
from collections import Counter

from netlist import Netlist, NetlistError, is_physical

MAX_SLVT_PCT = 35.0


def count_flavours(netlist):
    flavours = Counter()
    physical = 0
    other = Counter()
    for instance in netlist.instances.values():
        if instance.flavour is None:
            other[instance.cell] += 1
        elif is_physical(instance.base):
            physical += 1
        else:
            flavours[instance.flavour] += 1
    return flavours, physical, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level netlist")
    args = parser.parse_args()

    try:
        flavours, physical, other = count_flavours(Netlist.read(args.netlist))
    except NetlistError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print(f"SLVT SHARE FAIL: no standard cells of the kit in {args.netlist}")
        return 1

    # Taps, fill and decap carry no logic, so they are left out of the share. The taps are all
    # RVT, and counting them would lower the SLVT share.
    print(f"{'flavour':8s} {'cells':>7s} {'share':>7s}")
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        if flavour in flavours or flavour != "SRAM":
            print(f"{flavour:8s} {flavours[flavour]:7d} {100.0 * flavours[flavour] / total:6.2f}%")
    print(f"{'total':8s} {total:7d}")
    print(f"taps, fill and decap left out: {physical}")
    print(f"macros left out: {sum(other.values())} ({', '.join(sorted(other)) or 'none'})")

    share = 100.0 * flavours["SLVT"] / total
    verdict = "PASS" if share <= MAX_SLVT_PCT else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.2f}% of {total} cells, limit {MAX_SLVT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
