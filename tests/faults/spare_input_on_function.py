#!/usr/bin/env python3
"""Deliberate test bug: one spare input moves from its group's tie net to a net of the function."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    pin = "( spare_g01_nand2_0 A )"
    tie_net = re.search(r"\n    - spare_g01_tie_lo\b.*?;", text, re.S)
    nets = text.index("\nNETS ")
    function_net = re.compile(r"\n    - (u_ahb_regs\.\S+) \(").search(text, nets)
    if not tie_net or pin not in tie_net.group(0) or not function_net:
        sys.exit("spare_input_on_function: the tie net, its pin or a register net is not in the DEF")
    moved = tie_net.group(0).replace(" " + pin, "", 1)
    text = text[:tie_net.start()] + moved + text[tie_net.end():]
    function_net = re.compile(r"\n    - (u_ahb_regs\.\S+) \(").search(text, nets)
    start = function_net.end(1)
    text = text[:start] + " " + pin + text[start:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"moved {pin} from spare_g01_tie_lo to {function_net.group(1)}")


if __name__ == "__main__":
    main()
