#!/usr/bin/env python3
"""Deliberate test bug: the spare flop that release 1.3 uses for INT_STATUS[5] moves by one site."""

import re
import sys

SPARE = "spare_g07_sdfh_0"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    components = text.index("\nCOMPONENTS ")
    cell = re.compile(r"\n    - (%s) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)" % SPARE).search(text, components)
    if not cell:
        sys.exit(f"spare_moved: {SPARE} is not placed in the DEF")
    x = int(cell.group(3)) + 54
    text = text[:cell.start(3)] + str(x) + text[cell.end(3):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"moved {SPARE} one site right, to x = {x}")


if __name__ == "__main__":
    main()
