#!/usr/bin/env python3
"""Collects the hand-off views of the routed block into one folder with a manifest."""
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_power import RUNS as POWER_RUNS, PowerError, figure as power_figure, \
    read_report as read_power_report, share_summary, shares  # noqa: E402


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_report(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise HandoffError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise HandoffError(f"{path} is not JSON: {error}")


def check_layout(report_path, layout_path):
    """The report must list the layout file among its inputs, with the same content."""
    report = read_report(report_path)
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise HandoffError(f"{report_path} lists no inputs")
    # An ECO's report also lists the start database, under the same file name, so an input at
    # the layout's own path comes first.
    name = Path(layout_path).name
    named = {key: value for key, value in inputs.items() if Path(key).name == name}
    hashes = [value for key, value in named.items() if os.path.normpath(key) == os.path.normpath(layout_path)]
    hashes = hashes or list(named.values())
    if len(hashes) != 1:
        raise HandoffError(f"{report_path} lists {len(hashes)} inputs named {name}, and none at {layout_path}")
    if hashes[0] != sha256(layout_path):
        raise HandoffError(f"{report_path} was made on another {name} than {layout_path}")
    return report


def copy(source, target, entries, note=""):
    source = Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        raise HandoffError(f"missing or empty: {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)
    entries.append((target, source, note))


def write_text(target, text, entries, note=""):
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    entries.append((target, None, note))


def empty_cells(gds_path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds_path))
    if len(layout.top_cells()) != 1:
        raise HandoffError(f"{gds_path} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    used = set(top.called_cells())
    return top.name, sorted(layout.cell(index).name for index in used
                            if layout.cell(index).bbox().empty())


def power_figures(run, bench_run, report_path):
    """Figures of one power run with the RAMs at their Liberty power, as the power figures check reads them."""
    try:
        return read_power_report(report_path, bench_run)[0]
    except PowerError as error:
        raise HandoffError(f"the power run {run}: {error}")


def power_summary(run, report, figures, run_shares, limits):
    """The figures that the specification judges, the sign-off's total beside them, then the split."""
    power = report["checks"]["power"]
    try:
        extra = {name: power_figure(power, report, name)
                 for name in ["sequential_power_mw", "combinational_power_mw", "workload_ns"]}
    except PowerError as error:
        raise HandoffError(f"the power run {run}: {error}")
    texts = [item.get("text", "") for item in power.get("items", [])]
    total_text = next((text for text in texts if " mW on the run " in text), None)
    if total_text is None:
        raise HandoffError(f"the power run {run} does not name its bench run")

    cell_share, block_share = run_shares[run]
    cell_limit, block_limit = limits
    lines = [
        f"Power run {run}: {total_text}",
        f"Sign-off {report.get('version')}, power check {power.get('status')}",
        "",
        f"{'':34s} {'mW':>9s}  {'of full load':>12s}  limit",
        f"{'whole block':34s} {figures['block_power_mw']:9.3f}  {block_share:11.1f}%  "
        + ("" if block_limit is None else f"at most {block_limit:.0f}%"),
        f"{'standard cells':34s} {figures['cell_power_mw']:9.3f}  {cell_share:11.1f}%  "
        + ("" if cell_limit is None else f"at most {cell_limit:.0f}%"),
        f"{'sign-off total':34s} {figures['power_mw']:9.3f}",
        f"{'  of which static-drop allowance':34s} {figures['allowance_mw']:9.3f}",
        "",
        f"{'RAMs at Liberty power':34s} {figures['ram_power_mw']:9.3f}",
        f"{'  leakage':34s} {figures['ram_leakage_mw']:9.3f}",
        f"{'standard cells':34s} {figures['cell_power_mw']:9.3f}",
        f"{'  clock network':34s} {figures['clock_power_mw']:9.3f}",
        f"{'  sequential':34s} {extra['sequential_power_mw']:9.3f}",
        f"{'  combinational':34s} {extra['combinational_power_mw']:9.3f}",
        f"{'  leakage':34s} {figures['cell_leakage_mw']:9.3f}",
        f"{'bench run length':34s} {extra['workload_ns']:9.1f} ns",
        "",
        "Whole block is the standard cells plus the RAMs at their Liberty power. The sign-off's total also",
        "holds the static-drop allowance of the limits (power.macro_mw), which is the same in every run.",
        "",
    ]
    lines += [f"Note: {note}" for note in power.get("notes", [])]
    return "\n".join(line.rstrip() for line in lines) + "\n"


def source_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        raise HandoffError("git cannot tell the commit of this checkout")
    changed = [line for line in status.stdout.splitlines() if line.strip()]
    state = f"dirty, {len(changed)} files changed or new" if changed else "clean"
    return head.stdout.strip(), state


def collect(args):
    out = Path(args.out)
    results = Path(args.results)
    views = Path(args.views)
    signoff = Path(args.signoff)
    power = Path(args.power)
    design = args.design
    layout_def = results / "6_final.def"

    signoff_report = check_layout(signoff / "report.json", layout_def)
    check_layout(signoff / "report.json", results / "6_final.gds")
    power_reports = {run: check_layout(power / run / "report.json", layout_def) for run, *_ in POWER_RUNS}
    power_results = {run: power_figures(run, bench_run, power / run / "report.json")
                     for run, bench_run, *_ in POWER_RUNS}
    try:
        run_shares = shares(power_results)
    except PowerError as error:
        raise HandoffError(str(error))

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    entries = []

    # Layout and abstract
    copy(results / "6_final.gds", out / f"{design}.gds", entries, "layout, kit cells merged")
    copy(views / f"{design}.lef", out / f"{design}.lef", entries, "abstract")

    # Timing views and parasitics
    # The sign-off's extraction is the one that timing was signed off with.
    for corner in args.corners:
        copy(views / f"{design}_{corner}.lib", out / f"{design}_{corner}.lib", entries, f"timing view {corner}")
    for corner in args.corners:
        copy(signoff / "parasitics" / f"{corner}.spef", out / f"{design}_{corner}.spef", entries,
             f"sign-off parasitics {corner}")

    # Netlists and constraints
    copy(views / f"{design}.v", out / f"{design}.v", entries, "netlist")
    copy(views / f"{design}_pg.v", out / f"{design}_pg.v", entries, "netlist with supply pins, for LVS")
    if args.spare_table:
        columns = open(args.spare_table).readline().strip()
        described = "spare cells: instance, master, corner x and y in um, size, tie net, group, region"
        if columns.endswith(",use"):
            described += ", and what a used spare now does (empty for a free one)"
        copy(Path(args.spare_table), out / f"{design}_spares.csv", entries, described)
    if args.scan_chains:
        copy(Path(args.scan_chains), out / f"{design}_scan_chains.csv", entries,
             "scan chains: chain, position from scan_in, flop")
    if args.mask_list:
        copy(Path(args.mask_list), out / f"{design}_masks.csv", entries,
             "masks against the release before: layer, layer/datatype, whether it differs, XOR area")
    for mode in ["func", "shift"]:
        copy(results / f"6_final_{mode}.sdc", out / f"{design}_{mode}.sdc", entries, f"constraints, {mode} mode")

    # Power
    for run, _, cell_limit, block_limit in POWER_RUNS:
        text = power_summary(run, power_reports[run], power_results[run], run_shares, (cell_limit, block_limit))
        write_text(out / "power" / run / "summary.txt", text, entries, f"power summary, {run}")
        copy(power / run / "report.json", out / "power" / run / "report.json", entries, f"sign-off power report, {run}")
        copy(power / f"{run}.log", out / "power" / run / "signoff.log", entries, f"sign-off power log, {run}")

    # RAMs
    # The kit ships the RAMs as abstracts, so their cells stay empty in the GDS. Any other
    # empty cell is a fault of the merge.
    top, empty = empty_cells(out / f"{design}.gds")
    if top != design:
        raise HandoffError(f"the GDS's top cell is {top}, not {design}")
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    unexpected = [name for name in empty if allowed is None or not allowed.fullmatch(name)]
    if unexpected:
        raise HandoffError(f"cells without layout in the GDS: {', '.join(unexpected)}")

    spef_hashes = {sha256(out / f"{design}_{corner}.spef") for corner in args.corners}
    commit, state = source_state()
    lines = [
        f"Hand-off views of {design}",
        "",
        f"Release: {args.release}",
        f"Commit: {commit} ({state})",
        f"Layout: {layout_def} (sha256 {sha256(layout_def)})",
        f"Sign-off report: {signoff / 'report.json'}, version {signoff_report.get('version')}, "
        f"verdict {signoff_report.get('verdict')}, made on this layout",
        f"GDS cells without layout: {', '.join(empty) if empty else 'none'}. These are the kit's RAMs, "
        "which it ships as LEF and Liberty only; the top must add their layout.",
        "Parasitics: the sign-off's extraction at each corner, "
        + ("equal at every corner, since the kit has one set of extraction rules." if len(spef_hashes) == 1
           else "different at each corner."),
        f"Power: {share_summary(run_shares)}, with the RAMs at their Liberty power; the sign-off's totals "
        f"also hold {power_results['full_load']['allowance_mw']:.1f} mW of static-drop allowance.",
        "",
        f"{'sha256':64s}  {'bytes':>11s}  file",
    ]
    for target, source, note in entries:
        relative = target.relative_to(out)
        lines.append(f"{sha256(target)}  {target.stat().st_size:11d}  {relative}")
    lines.append("")
    lines.append("Sources")
    for target, source, note in entries:
        lines.append(f"{str(target.relative_to(out)):40s} {note}{'' if source is None else ', from ' + str(source)}")
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF PASS: {len(entries)} files in {out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    match = commands.add_parser("match", help="check that a sign-off report was made on this layout")
    match.add_argument("--def", dest="def_file", required=True)
    match.add_argument("--report", required=True)
    gather = commands.add_parser("collect")
    gather.add_argument("--design", required=True)
    gather.add_argument("--release", required=True)
    gather.add_argument("--results", required=True)
    gather.add_argument("--views", required=True)
    gather.add_argument("--signoff", required=True)
    gather.add_argument("--power", required=True, help="one folder a power run below this")
    gather.add_argument("--corners", nargs="+", required=True)
    gather.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regex")
    gather.add_argument("--spare-table", help="table of the spare cells, for a release that has them")
    gather.add_argument("--mask-list", help="masks that a metal-only release changes, from the GDS compare")
    gather.add_argument("--scan-chains", help="flops of each scan chain in order, for a release whose chains changed")
    gather.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "match":
            check_layout(args.report, args.def_file)
            print(f"{args.report} was made on {args.def_file}")
        else:
            collect(args)
    except HandoffError as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
