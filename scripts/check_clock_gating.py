#!/usr/bin/env python3
"""Share of flops whose clock passes through a clock gate, traced through a flat netlist."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import (Netlist, NetlistError, clean_name, clock_source, is_flop, spare_flops, spare_uses,
                     split_spare_flops, tied_low)

MIN_GATED_PCT = 90.0


def register_name(flop):
    """Register of an RTL flop, with its bit index folded: u_regs.count[3]$_DFF_P_ gives count[*]."""
    leaf = flop.name.rsplit(".", 1)[-1]
    leaf = re.sub(r"\$_[A-Z0-9_]+_$", "", leaf)
    return re.sub(r"\[\d+\]", "[*]", leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, whose clock is tied low")
    parser.add_argument("--used", help="spare table with the use column; a used spare flop counts as any other flop")
    args = parser.parse_args()

    try:
        netlist = Netlist.read(args.netlist)
        flops = [instance for instance in netlist.instances.values() if is_flop(instance.base)]
        if not flops:
            raise NetlistError("no flops in the netlist")
        spares = set()
        used = {}
        table_note = ""
        if args.used is not None:
            if args.spare_prefix is None:
                raise NetlistError("--used needs --spare-prefix")
            spares, used = split_spare_flops(netlist, args.spare_prefix, spare_uses(args.used))
            table_note = ", and the spare table does not mark it used"
        elif args.spare_prefix is not None:
            spares = {flop.name for flop in spare_flops(netlist, args.spare_prefix)}
        if spares and len(spares) == len(flops):
            raise NetlistError("every flop is a spare flop")
        memo = {}
        sources = {}
        for flop in flops:
            net = netlist.net_of(flop, "CLK")
            if flop.name in spares:
                if net is None or not tied_low(netlist, net):
                    where = "is not connected" if net is None else f"is on {clean_name(net)}"
                    raise NetlistError(f"the clock of spare flop {flop.name} {where}, not tied low{table_note}")
                sources[flop.name] = ("tie", "low")
                continue
            if net is None:
                raise NetlistError(f"flop {flop.name} has no clock")
            if flop.name in used and tied_low(netlist, net):
                raise NetlistError(f"used spare flop {flop.name} ({used[flop.name]}) has its clock tied low")
            sources[flop.name] = clock_source(netlist, net, memo)
    except NetlistError as error:
        print(f"CLOCK GATING FAIL: {error}")
        return 1

    gated = [flop for flop in flops if sources[flop.name][0] == "gate"]
    ungated = [flop for flop in flops if sources[flop.name][0] != "gate"]
    gates = {sources[flop.name][1] for flop in gated}
    share = 100.0 * len(gated) / len(flops)
    print(f"flops {len(flops)}, gated {len(gated)} (behind {len(gates)} clock gates), ungated {len(ungated)}")
    if args.used is not None:
        print(f"free spare flops {len(spares)}, named {args.spare_prefix}* with the clock tied low, counted as ungated")
        behind = sorted(name for name in used if sources[name][0] == "gate")
        print(f"used spare flops {len(used)}, counted as any other flop: {len(behind)} behind a clock gate"
              + (f" ({', '.join(behind)})" if behind else ""))
    elif args.spare_prefix is not None:
        print(f"spare flops {len(spares)}, named {args.spare_prefix}* with the clock tied low, counted as ungated")

    # Ungated flops by module
    by_module = defaultdict(Counter)
    roots = {}
    for flop in ungated:
        if flop.name in spares:
            continue
        by_module[flop.module][register_name(flop)] += 1
        kind, name = sources[flop.name]
        roots[flop.module] = roots.get(flop.module, set()) | {f"{kind} {name}"}
    if by_module:
        print(f"{'module':48s} {'flops':>6s}  registers")
    for module in sorted(by_module, key=lambda name: (-sum(by_module[name].values()), name)):
        registers = by_module[module]
        listed = ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(registers.items()))
        print(f"{module:48s} {sum(registers.values()):6d}  {listed}  (clock from {', '.join(sorted(roots[module]))})")

    # The judged share counts spare flops as ungated; the share without them is printed beside it
    counted = ""
    if args.spare_prefix is not None:
        functional = len(flops) - len(spares)
        without = 100.0 * len(gated) / functional
        free = "free " if args.used is not None else ""
        print(f"without the {free}spare flops: {without:.2f}% of {functional} flops behind a clock gate")
        counted = f", {free}spare flops counted as ungated"

    verdict = "PASS" if share >= MIN_GATED_PCT else "FAIL"
    print(f"CLOCK GATING {verdict}: {share:.2f}% of {len(flops)} flops behind a clock gate{counted}, "
          f"at least {MIN_GATED_PCT:.0f}% required")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
