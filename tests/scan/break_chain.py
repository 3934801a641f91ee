#!/usr/bin/env python3
"""Write a copy of a stitched netlist with one scan connection cut, or two flops' scan inputs swapped."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from netlist import Netlist  # noqa: E402
from scan_flush import trace_chain  # noqa: E402


def flop_at(netlist, place):
    chain, position = (int(part) for part in place.split(":"))
    flops, _ = trace_chain(netlist, chain)
    if not 0 <= position < len(flops):
        sys.exit(f"chain {chain} has {len(flops)} flops, no position {position}")
    return flops[position]


def pin_span(text, name, pin_name="SI"):
    """Start and end of the text inside the pin's parentheses, in the named instance."""
    written = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
    match = re.search(r"\s" + written + r"\s*\(", text)
    if match is None:
        sys.exit(f"instance {name} not found in the text")
    pin = re.compile(r"\." + pin_name + r"\s*\(").search(text, match.end())
    if pin is None:
        sys.exit(f"instance {name} has no {pin_name} connection")
    end = text.index(")", pin.end())
    return pin.end(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cut", metavar="CHAIN:POSITION", help="tie this flop's scan input low")
    group.add_argument("--hold-enable", metavar="CHAIN:POSITION", help="tie this flop's scan enable low")
    group.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION", help="swap these flops' scan inputs")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    netlist = Netlist(text)
    if args.cut:
        flop = flop_at(netlist, args.cut)
        start, end = pin_span(text, flop.name)
        print(f"cut the scan input of {flop.name} (was {text[start:end].strip()})")
        text = text[:start] + "1'b0" + text[end:]
    elif args.hold_enable:
        flop = flop_at(netlist, args.hold_enable)
        start, end = pin_span(text, flop.name, "SE")
        print(f"tied the scan enable of {flop.name} low (was {text[start:end].strip()})")
        text = text[:start] + "1'b0" + text[end:]
    else:
        first, second = (flop_at(netlist, place) for place in args.swap)
        spans = sorted([pin_span(text, first.name), pin_span(text, second.name)])
        (start_a, end_a), (start_b, end_b) = spans
        net_a, net_b = text[start_a:end_a], text[start_b:end_b]
        text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
        print(f"swapped the scan inputs of {first.name} and {second.name}")
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
