#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a stitched netlist and compare scan_out."""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import (KIT_CELL, Netlist, NetlistError, clean_name, clock_port, is_buffer, is_inverter,
                     is_scan_flop, spare_flops, spare_uses, split_spare_flops, tied_low)

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
CHAINS = 16
EXTRA_CYCLES = 128
SPARE_PINS = ("CLK", "SE", "SI", "D")
KIT_MODEL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class FlushError(Exception):
    pass


# Chains from the netlist
def scan_endpoints(netlist, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, each with the
    number of inversions on the way."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in netlist.output_ports_on(net):
            found.append(("port", port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            if pin == "SI" and is_scan_flop(instance.base):
                found.append(("flop", instance, inversions))
            elif pin == "A" and (is_buffer(instance.base) or is_inverter(instance.base)):
                output = netlist.net_of(instance, "Y")
                if output is not None:
                    pending.append((output, inversions + is_inverter(instance.base)))
    return found


def trace_chain(netlist, index):
    port = f"scan_in[{index}]"
    if netlist.ports.get(port) != "input":
        raise FlushError(f"the netlist has no input port {port}")
    net = netlist.resolve(port)
    flops = []
    members = set()
    inversions = 0
    while True:
        found = scan_endpoints(netlist, net)
        scan_flops = [entry for entry in found if entry[0] == "flop"]
        scan_outputs = [entry for entry in found if entry[0] == "port" and entry[1].startswith("scan_out[")]
        where = f"after {flops[-1].name}" if flops else f"at {port}"
        if len(scan_flops) + len(scan_outputs) != 1:
            names = [entry[1].name if entry[0] == "flop" else entry[1] for entry in scan_flops + scan_outputs]
            if not names:
                raise FlushError(f"chain {index} stops {where}: no scan input or scan_out follows "
                                 f"(net {clean_name(net)})")
            raise FlushError(f"chain {index} forks {where} into {', '.join(names[:4])}")
        kind, target, path_inversions = (scan_flops + scan_outputs)[0]
        inversions += path_inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise FlushError(f"chain {index} from {port} comes out at {target}")
            return flops, inversions % 2
        if target.name in members:
            raise FlushError(f"chain {index} loops back to {target.name}")
        flops.append(target)
        members.add(target.name)
        if "QN" in target.pins:
            inversions += 1
            net = netlist.net_of(target, "QN")
        else:
            net = netlist.net_of(target, "Q")
        if net is None:
            raise FlushError(f"chain {index} stops at {target.name}: its output is not connected")


def check_spare_ties(netlist, spares, table_note=""):
    for flop in (netlist.instances[name] for name in sorted(spares)):
        for pin in SPARE_PINS:
            if pin in ("CLK", "D") or is_scan_flop(flop.base):
                net = netlist.net_of(flop, pin)
                if net is None or not tied_low(netlist, net):
                    where = "is not connected" if net is None else f"is on {clean_name(net)}"
                    raise FlushError(f"spare flop {flop.name}: {pin} {where}, not tied low{table_note}")


def trace_chains(netlist, spares=frozenset(), used=None, table_note=""):
    chains = []
    on_chain = set()
    memo = {}
    for index in range(CHAINS):
        flops, polarity = trace_chain(netlist, index)
        if not flops:
            raise FlushError(f"chain {index} holds no flop")
        clocks = set()
        for flop in flops:
            if flop.name in spares:
                raise FlushError(f"spare flop {flop.name} is on chain {index}{table_note}")
            if flop.name in on_chain:
                raise FlushError(f"{flop.name} sits on two chains")
            on_chain.add(flop.name)
            clock_net = netlist.net_of(flop, "CLK")
            if clock_net is None:
                raise FlushError(f"{flop.name} has no clock")
            clocks.add(clock_port(netlist, clock_net, memo)[1])
        chains.append({"index": index, "flops": flops, "polarity": polarity, "clocks": sorted(clocks)})

    for name, use in sorted((used or {}).items()):
        if name not in on_chain:
            raise FlushError(f"used spare flop {name} ({use}) is on no chain")

    missing = [instance.name for instance in netlist.instances.values()
               if is_scan_flop(instance.base) and instance.name not in on_chain and instance.name not in spares]
    if missing:
        raise FlushError(f"{len(missing)} scan flops are on no chain, such as {', '.join(missing[:3])}")
    mixed = [chain["index"] for chain in chains if len(chain["clocks"]) != 1]
    if mixed:
        raise FlushError(f"chains {mixed} mix clocks")
    return chains


# Cell models
def kit_models(model_dir):
    files = []
    for group in KIT_MODEL_GROUPS:
        matches = sorted(model_dir.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(matches) != 1:
            raise FlushError(f"expected one RVT model file of {group} in {model_dir}, found {len(matches)}")
        files.append(matches[0])
    physical = model_dir / "empty.v"
    if not physical.is_file():
        raise FlushError(f"{physical} is missing")
    return files + [physical]


def module_headers(files):
    """Port lists and directions of the RVT cell models."""
    headers = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.group(1), match.group(2) or "", match.group(3)
            order = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            if set(order) - set(directions):
                raise FlushError(f"cannot read the ports of {name} in {path}")
            headers[name] = (order, directions)
    return headers


def flavour_wrappers(netlist, headers):
    """The kit's models are RVT only, so each LVT and SLVT cell is written as a shell around its
    RVT twin. The flavours differ in timing alone."""
    lines = ["// LVT and SLVT cells as shells around the RVT models", ""]
    used = sorted({instance.cell for instance in netlist.instances.values() if KIT_CELL.match(instance.cell)})
    for cell in used:
        base, flavour = KIT_CELL.match(cell).group("base", "flavour")
        twin = f"{base}_ASAP7_75t_R"
        if twin not in headers:
            raise FlushError(f"no model for {cell}")
        if flavour == "R":
            continue
        order, directions = headers[twin]
        lines.append(f"module {cell} ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        if order:
            connections = ", ".join(f".{port}({port})" for port in order)
            lines.append(f"  {twin} rvt ({connections});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# Simulation
def simulate(command, files, work, cycles, pattern_path, timeout):
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    arguments = shlex.split(command) + ["-f", str(file_list), f"+cycles={cycles}", f"+pattern={pattern_path}"]
    log_path = work / "simulation.log"
    try:
        result = subprocess.run(arguments, cwd=work, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise FlushError(f"the simulator {arguments[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise FlushError(f"the simulation ran past {timeout} s")
    log_path.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise FlushError(f"the simulator exited with {result.returncode}, see {log_path}")
    return result.stdout


def read_samples(output, cycles):
    samples = {}
    done = False
    for line in output.splitlines():
        match = re.match(r"\s*SCAN (\d+) ([01xzXZ]{%d})\s*$" % CHAINS, line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif re.match(r"\s*SCAN DONE %d\s*$" % cycles, line):
            done = True
    if not done or sorted(samples) != list(range(cycles)):
        raise FlushError(f"the simulation printed {len(samples)} of {cycles} samples"
                         f"{'' if done else ' and did not finish'}")
    return [samples[cycle] for cycle in range(cycles)]


def compare(chain, pattern, samples):
    """Counts the samples from the chain's traced length on that differ from the pattern."""
    index = chain["index"]
    length = len(chain["flops"])
    column = CHAINS - 1 - index
    observed = [samples[cycle][column] for cycle in range(len(samples))]
    first_known = next((cycle for cycle, bit in enumerate(observed) if bit in "01"), None)
    wrong = 0
    unknown = 0
    for cycle in range(length, len(samples)):
        expected = pattern[cycle - length][index] ^ chain["polarity"]
        if observed[cycle] not in "01":
            unknown += 1
        elif int(observed[cycle]) != expected:
            wrong += 1
    return first_known, wrong, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist with stitched scan chains")
    parser.add_argument("--simulator", default="",
                        help="simulator command, given a file list with -f and the bench's plusargs")
    parser.add_argument("--cell-models", type=Path, help="the kit's cell models, by default under $FLOW_HOME")
    parser.add_argument("--model", action="append", default=[], type=Path, help="macro model")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_flush")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which stay off the chains")
    parser.add_argument("--used", help="spare table with the use column; a used spare flop is an ordinary chain flop")
    args = parser.parse_args()

    try:
        if not args.simulator.strip():
            raise FlushError("no simulator command given")
        if args.cell_models is None:
            if "FLOW_HOME" not in os.environ:
                raise FlushError("FLOW_HOME is not set and no --cell-models given")
            args.cell_models = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
        netlist_path = Path(args.netlist).resolve()
        netlist = Netlist.read(netlist_path)
        spares = frozenset()
        used = {}
        table_note = ""
        if args.used is not None:
            if args.spare_prefix is None:
                raise FlushError("--used needs --spare-prefix")
            free, used = split_spare_flops(netlist, args.spare_prefix, spare_uses(args.used))
            spares = frozenset(free)
            table_note = ", and the spare table does not mark it used"
        elif args.spare_prefix is not None:
            spares = frozenset(flop.name for flop in spare_flops(netlist, args.spare_prefix))
        chains = trace_chains(netlist, spares, used, table_note)
        check_spare_ties(netlist, spares, table_note)

        models = kit_models(args.cell_models)
        for model in args.model:
            if not model.is_file():
                raise FlushError(f"macro model {model} is missing")
        wrappers = flavour_wrappers(netlist, module_headers(models))

        args.work = args.work.resolve()
        args.work.mkdir(parents=True, exist_ok=True)
        wrapper_path = args.work / "flavour_cells.v"
        wrapper_path.write_text(wrappers)

        cycles = max(len(chain["flops"]) for chain in chains) + EXTRA_CYCLES
        generator = random.Random(args.seed)
        pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
        pattern_path = args.work / "pattern.mem"
        pattern_path.write_text("".join("".join(str(bits[index]) for index in reversed(range(CHAINS))) + "\n"
                                        for bits in pattern))

        files = [BENCH, netlist_path] + [model.resolve() for model in args.model] + models + [wrapper_path]
        samples = read_samples(simulate(args.simulator, files, args.work, cycles, pattern_path, args.timeout),
                               cycles)
    except (NetlistError, FlushError, OSError) as error:
        print(f"SCAN FLUSH FAIL: {error}")
        return 1

    print(f"{'chain':>5s} {'clock':12s} {'flops':>6s} {'inverts':>8s} {'out after':>10s} {'compared':>9s} "
          f"{'wrong':>6s} {'unknown':>8s}")
    failed = []
    for chain in chains:
        first_known, wrong, unknown = compare(chain, pattern, samples)
        length = len(chain["flops"])
        print(f"{chain['index']:5d} {chain['clocks'][0]:12s} {length:6d} {'yes' if chain['polarity'] else 'no':>8s} "
              f"{'never' if first_known is None else first_known:>10} {cycles - length:9d} {wrong:6d} {unknown:8d}")
        if wrong or unknown or first_known != length:
            failed.append(chain["index"])

    total = sum(len(chain["flops"]) for chain in chains)
    spare_note = ""
    if args.used is not None:
        print(f"free spare flops: {len(spares)} named {args.spare_prefix}*, off the chains, CLK, SE, SI and D tied low")
        by_chain = [(chain["index"], [flop.name for flop in chain["flops"] if flop.name in used]) for chain in chains]
        listed = "; ".join(f"chain {index}: {len(names)} ({', '.join(names)})" for index, names in by_chain if names)
        print(f"used spare flops: {len(used)} on the chains{' (' + listed + ')' if listed else ''}")
        spare_note = f", {len(used)} used spare flops on the chains, {len(spares)} free spare flops off the chains"
    elif args.spare_prefix is not None:
        print(f"spare flops: {len(spares)} named {args.spare_prefix}*, off the chains, CLK, SE, SI and D tied low")
        spare_note = f", {len(spares)} spare flops off the chains"
    if failed:
        print(f"SCAN FLUSH FAIL: chains {failed} did not shift the pattern through at their traced length")
        return 1
    print(f"SCAN FLUSH PASS: {CHAINS} chains, {total} scan flops{spare_note}, {cycles} shift cycles at 100 MHz")
    return 0


if __name__ == "__main__":
    sys.exit(main())
