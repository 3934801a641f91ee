#!/usr/bin/env python3
"""Writes a copy of an abstract with one pin's shapes moved, as a broken input for the view checks."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    moved = 0
    inside = False
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", args.pin]:
                inside = True
            elif words[:2] == ["END", args.pin]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                indent = re.match(r"\s*", line).group(0)
                line = (f"{indent}RECT {x0 + args.dx:.3f} {y0 + args.dy:.3f} "
                        f"{x1 + args.dx:.3f} {y1 + args.dy:.3f} ;\n")
                moved += 1
            lines.append(line)
    if moved == 0:
        print(f"no shape of pin {args.pin} in {args.lef}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.out}: {moved} shapes of {args.pin} moved by ({args.dx}, {args.dy}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
