#!/usr/bin/env python3
"""Functional patch of an ECO, from two synthesized netlists."""
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from netlist import KIT_CELL, Netlist, NetlistError, clean_name as clean, is_clock_gate, is_flop, is_physical

# Words of random stimulus per startpoint: 1,024 patterns
WIDTH = 1024
MASK = (1 << WIDTH) - 1
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class PatchError(Exception):
    pass


# Cell functions from Liberty
def liberty_functions(paths):
    """Output pin functions of the combinational cells, by base name (flavour removed)."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            match = KIT_CELL.match(cell.group(1))
            if not match:
                continue
            base = match.group("base")
            if base in functions:
                continue
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end(): pin.end() + 4000]
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", block, re.S)
                direction = re.match(r"[^{}]*?direction\s*:\s*(\w+)", block, re.S)
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            functions[base] = pins
    return functions


def compile_function(text):
    """Liberty function (!, ', *, &, +, |, ^, juxtaposition) as a Python expression on pin names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & MASK)"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
            value = f"({inner})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        else:
            value = f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value} ^ {conjunction()})"
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = disjunction()
    if position != len(tokens):
        raise PatchError(f"unread function {text!r}")
    return eval(f"lambda pins: {expression}", {"MASK": MASK})


# Netlist roles
def flop_key(name):
    return FLOP_SUFFIX.sub("", name)


def stimulus(name):
    """Random words for a startpoint: a quarter of the patterns with ones at a probability of 1/2,
    a quarter at 1/16, a quarter at 15/16 and a quarter at 1/2 again, so that rare terms such as
    an all-zero count or an all-ones compare are met too."""
    digest = hashlib.shake_256(name.encode()).digest(4 * WIDTH // 8)
    words = [int.from_bytes(digest[i * WIDTH // 8:(i + 1) * WIDTH // 8], "little") for i in range(4)]
    quarter = (1 << (WIDTH // 4)) - 1
    sparse = words[0] & words[1] & words[2] & words[3]
    dense = words[0] | words[1] | words[2] | words[3]
    return ((words[0] & quarter) | ((sparse & quarter) << (WIDTH // 4))
            | ((dense & quarter) << (WIDTH // 2)) | ((words[1] & quarter) << (3 * WIDTH // 4)))


class Design:
    def __init__(self, path, functions):
        self.path = path
        self.netlist = Netlist.read(path)
        self.functions = functions
        self.values = {}
        self.flops = {}
        for instance in self.netlist.instances.values():
            if is_flop(instance.base):
                self.flops[flop_key(instance.name)] = instance

    def is_combinational(self, instance):
        return (instance is not None and instance.base in self.functions and not is_flop(instance.base)
                and not is_clock_gate(instance.base) and not is_physical(instance.base))

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            raise PatchError(f"{self.path}: net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else (None, None)

    def startpoint(self, net):
        """Name under which a net that no combinational cell drives gets its stimulus."""
        if net in ("1'b0", "1'b1"):
            return net
        instance, pin = self.driver(net)
        if instance is None:
            return f"port {pin}" if pin else f"undriven {net}"
        if is_flop(instance.base):
            return f"flop {flop_key(instance.name)} {pin}"
        return f"pin {instance.name} {pin}"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            instance, pin = self.driver(current)
            if not self.is_combinational(instance):
                start = self.startpoint(current)
                if start == "1'b0":
                    self.values[current] = 0
                elif start == "1'b1":
                    self.values[current] = MASK
                elif start.startswith("flop ") and start.endswith(" QN"):
                    self.values[current] = ~stimulus(start[:-3]) & MASK
                elif start.startswith("flop ") and start.endswith(" Q"):
                    self.values[current] = stimulus(start[:-2])
                else:
                    self.values[current] = stimulus(start)
                stack.pop()
                continue
            inputs = {p: self.netlist.net_of(instance, p) for p in instance.pins if p not in ("CON", "SN", "Y", "H", "L")}
            pending = [n for n in inputs.values() if n is not None and n not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise PatchError(f"{self.path}: combinational loop near {current}")
                stack.extend(pending)
                continue
            function = self.functions[instance.base].get(pin)
            if function is None:
                raise PatchError(f"{self.path}: no function for {instance.cell} pin {pin}")
            self.values[current] = function({p: self.values[n] for p, n in inputs.items() if n is not None})
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Every input pin of a flop, clock gate or macro, and every output port, with its net."""
        found = {}
        for instance in self.netlist.instances.values():
            if is_flop(instance.base):
                for pin in ("D",):
                    found[f"{flop_key(instance.name)}/{pin}"] = self.netlist.net_of(instance, pin)
            elif is_clock_gate(instance.base):
                for pin in ("ENA", "SE"):
                    found[f"{instance.name}/{pin}"] = self.netlist.net_of(instance, pin)
            elif instance.base is None:
                for pin, bits in instance.pins.items():
                    for index, bit in enumerate(bits):
                        net = self.netlist.resolve(bit)
                        if self.netlist.drivers.get(net, [(None, None)])[0][0] is not instance:
                            found[f"{instance.name}/{pin}[{len(bits) - 1 - index}]"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                found[f"port {port}"] = self.netlist.resolve(port)
        return found

    def cone(self, net, cells, starts=None, reuse=None):
        """Combinational cells behind a net, up to flops, gates, macros, ports and constants, and up
        to nets that reuse (a function of a net) finds already built."""
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            instance, _ = self.driver(current)
            if not self.is_combinational(instance):
                if starts is not None:
                    starts.add(self.startpoint(current))
                continue
            if reuse is not None and reuse(current):
                continue
            cells.add(instance.name)
            for pin in instance.pins:
                if pin not in ("CON", "SN", "Y", "H", "L"):
                    stack.append(self.netlist.net_of(instance, pin))

    def support(self, net, memo):
        """Startpoints that a net depends on."""
        if net in memo:
            return memo[net]
        order = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in memo:
                continue
            instance, _ = self.driver(current)
            if not self.is_combinational(instance):
                memo[current] = frozenset([self.startpoint(current)])
                continue
            inputs = [self.netlist.net_of(instance, pin) for pin in instance.pins
                      if pin not in ("CON", "SN", "Y", "H", "L")]
            pending = [n for n in inputs if n is not None and n not in memo]
            if pending:
                stack.append(current)
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*(memo[n] for n in inputs if n is not None))
        return memo[net]


def tcl(value):
    """A value as a Tcl word: dictionaries and lists as braced lists, the rest braced as text."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(str(key))} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/$\[\] -]+", text):
        return "{" + text + "}"
    raise PatchError(f"cannot quote {text!r} for Tcl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--database", required=True,
                        help="netlist of the start database, whose net names the patch may reuse")
    parser.add_argument("--out", required=True, help="patch file for the layout flow (a Tcl dictionary)")
    args = parser.parse_args()

    try:
        functions = {base: {pin: compile_function(text) for pin, text in pins.items()}
                     for base, pins in liberty_functions(args.liberty).items()}
        before = Design(args.before, functions)
        after = Design(args.after, functions)
    except (NetlistError, PatchError, OSError) as error:
        sys.exit(f"ECO PATCH ERROR: {error}")

    # Endpoints that are new or whose function changed
    before_points = before.endpoints()
    after_points = after.endpoints()
    missing = sorted(set(before_points) - set(after_points))
    if missing:
        sys.exit(f"ECO PATCH ERROR: endpoints that the patch removes are not handled: {missing[:10]}")
    # An endpoint that reads a new flop counts as changed without a comparison, since random
    # patterns can miss a term that only the new flop decides (a batch that carries only the new
    # flag, for instance). The sign-off's equivalence check proves the result.
    new_starts = {f"flop {flop_key(key.split('/')[0])} {pin}" for key in set(after_points) - set(before_points)
                  for pin in ("Q", "QN")}
    changed = []
    for key, net in sorted(after_points.items()):
        if net is None:
            continue
        if key not in before_points:
            changed.append((key, "new"))
            continue
        starts = set()
        after.cone(net, set(), starts)
        if starts & new_starts:
            changed.append((key, "changed"))
        elif before_points[key] is None or before.value(before_points[key]) != after.value(net):
            changed.append((key, "changed"))

    # Reuse
    # A net of the patched netlist that computes what a net of the released netlist computes, and
    # that the start database still has under its name, is taken from the database instead of
    # being built again. Nets that read a new flop and constant nets are never reused. The
    # sign-off's equivalence check proves every reuse.
    try:
        database_nets = set(clean(name) for name in
                            re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", Path(args.database).read_text(), re.M))
    except OSError as error:
        sys.exit(f"ECO PATCH ERROR: cannot read {args.database}: {error.strerror}")
    released = {}
    for net in sorted(before.netlist.drivers):
        instance, _ = before.driver(net)
        if before.is_combinational(instance) and net in database_nets:
            released.setdefault(before.value(net), net)
    support_memo = {}
    reused = {}

    def reuse(net):
        if net in reused:
            return True
        if after.support(net, support_memo) & new_starts:
            return False
        value = after.value(net)
        if value in (0, MASK) or value not in released:
            return False
        reused[net] = released[value]
        return True

    # Cones in the patched netlist
    netlist = after.netlist
    cone = set()
    for key, _ in changed:
        after.cone(after_points[key], cone, reuse=reuse)
    new_flops = sorted({key.split("/")[0] for key, kind in changed
                        if kind == "new" and key.split("/")[0] in after.flops})
    for key, kind in changed:
        name = key.split("/")[0]
        if kind == "new" and name not in after.flops:
            sys.exit(f"ECO PATCH ERROR: new endpoint {key} is not a flop's input; only flops may be added")

    # Nets: internal ones get new names, the others point at what drives them in the database
    internal = {}
    def reference(net):
        instance, pin = after.driver(net)
        if net in ("1'b0", "1'b1"):
            return {"constant": int(net[-1])}
        if net in reused:
            return {"database": reused[net]}
        if instance is not None and instance.name in cone:
            if net not in internal:
                internal[net] = f"eco1_net_{len(internal)}"
            return {"net": internal[net]}
        if instance is None:
            if not pin:
                raise PatchError(f"net {net} of the cone has no driver")
            return {"port": pin}
        if is_flop(instance.base):
            return {"flop": flop_key(instance.name), "pin": pin}
        return {"instance": instance.name, "pin": pin}

    try:
        cells = []
        for name in sorted(cone):
            instance = netlist.instances[name]
            pins = {pin: reference(netlist.net_of(instance, pin)) for pin in sorted(instance.pins)}
            cells.append({"name": name, "master": instance.cell, "pins": pins})
        flops = []
        for key in new_flops:
            instance = after.flops[key]
            clock_net = netlist.net_of(instance, "CLK")
            pins = {pin: reference(netlist.net_of(instance, pin)) for pin in sorted(instance.pins) if pin != "CLK"}
            flops.append({"name": instance.name, "key": key, "master": instance.cell, "pins": pins,
                          "clock": after.startpoint(clock_net)})
        endpoints = []
        for key, kind in changed:
            name, pin = key.rsplit("/", 1) if "/" in key else (key, None)
            if key.startswith("port "):
                raise PatchError(f"output port {key[5:]} changes; the ECO keeps every port's logic")
            if kind == "changed":
                endpoints.append({"instance": name, "pin": pin, "kind": kind,
                                  "source": reference(after_points[key])})
    except PatchError as error:
        sys.exit(f"ECO PATCH ERROR: {error}")

    units = Counter(name.split(".")[0] if "." in name else "top" for name in cone)
    units.update(name.split(".")[0] for name in new_flops)
    report = {
        "endpoints_new": [key for key, kind in changed if kind == "new"],
        "endpoints_changed": [key for key, kind in changed if kind == "changed"],
        "cone_cells": len(cone),
        "nets_reused": len(reused),
        "new_flops": len(new_flops),
        "cone_by_unit": dict(sorted(units.items())),
        "cone_by_cell": dict(sorted(Counter(KIT_CELL.match(netlist.instances[n].cell).group("base")
                                            for n in cone).items())),
    }
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out.with_suffix(".json"), "w") as handle:
        json.dump({"report": report, "flops": flops, "cells": cells, "endpoints": endpoints}, handle, indent=1)
    try:
        text = tcl({"flops": flops, "cells": cells, "endpoints": endpoints})
    except PatchError as error:
        sys.exit(f"ECO PATCH ERROR: {error}")
    with open(out, "w") as handle:
        handle.write("# Written by scripts/eco_patch.py\n")
        handle.write(f"set patch {text}\n")
    print(json.dumps(report, indent=1))
    print(f"ECO PATCH: {len(changed)} endpoints, {len(cone)} cone cells and {len(new_flops)} new flops")


if __name__ == "__main__":
    main()
