#!/usr/bin/env python3
"""Deliberate test bug: one cell of release 1.1 moves by one site in the final DEF."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    components = text.index("\nCOMPONENTS ")
    cell = re.compile(r"\n    - (u_ahb_regs\.\S+) (\S+) \+ PLACED \( (\d+) (\d+) \)").search(text, components)
    if not cell:
        sys.exit("start_cell_moved: no placed cell of the AHB registers in the DEF")
    x = int(cell.group(3)) + 54
    text = text[:cell.start(3)] + str(x) + text[cell.end(3):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"moved {cell.group(1)} one site right, to x = {x}")


if __name__ == "__main__":
    main()
