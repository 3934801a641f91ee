#!/usr/bin/env python3
"""Deliberate test bug: the fac_valid pin moves 0.288 um along the bottom edge in the final DEF."""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    pins = text.index("\nPINS ")
    pin = re.compile(r"\n    - fac_valid \+ NET fac_valid .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.S).search(text, pins)
    if not pin:
        sys.exit("pin_moved: no placed fac_valid pin in the DEF")
    x = int(pin.group(1)) + 2 * 144
    text = text[:pin.start(1)] + str(x) + text[pin.end(1):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"moved fac_valid 0.288 um right, to x = {x}")


if __name__ == "__main__":
    main()
