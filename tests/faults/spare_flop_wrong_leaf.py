#!/usr/bin/env python3
"""Deliberate test bug: the INT_STATUS[5] spare flop takes its clock from the read gate's leaf."""

import re
import sys

PIN = "( spare_g07_sdfh_0 CLK )"
STATUS_LEAF = "u_ahb_regs._049_"
READ_LEAF = "u_ahb_regs._048_"


def net_statement(text, name):
    nets = text.index("\nNETS ")
    return re.compile(r"\n    - %s \(.*?;" % re.escape(name), re.S).search(text, nets)


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    status = net_statement(text, STATUS_LEAF)
    if not status or PIN not in status.group(0):
        sys.exit(f"spare_flop_wrong_leaf: {PIN} is not on {STATUS_LEAF} in the DEF")
    text = text[:status.start()] + status.group(0).replace(" " + PIN, "", 1) + text[status.end():]
    read = net_statement(text, READ_LEAF)
    if not read:
        sys.exit(f"spare_flop_wrong_leaf: no net {READ_LEAF} in the DEF")
    start = read.start() + len(f"\n    - {READ_LEAF}")
    text = text[:start] + " " + PIN + text[start:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"moved {PIN} from {STATUS_LEAF} to {READ_LEAF}")


if __name__ == "__main__":
    main()
