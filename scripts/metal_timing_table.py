#!/usr/bin/env python3
"""Hold table of a metal-only change, from the logs of metal_timing.tcl."""
import argparse
import csv
import os
import re
import sys

KINDS = ("start", "estimate_before", "estimate_after", "routed")
CORNERS = ("slow", "fast")


class TableError(Exception):
    pass


def read_log(path):
    slacks = {}
    loads = {}
    kinds = {}
    text = open(path).read()
    if "METAL TIMING DONE" not in text:
        raise TableError(f"{path} did not finish")
    for match in re.finditer(r"^METAL TIMING (\w+) (\S+) (\w+?)_(slow|fast) (\S+)", text, re.M):
        kind, net, mode, _, slack = match.groups()
        # A scan enable net has no path in functional mode, where it is a constant
        slacks[(net, mode)] = None if slack == "none" else float(slack)
        kinds[net] = kind
    for match in re.finditer(r"^METAL NET (\S+) .*?Total capacitance: ([\d.]+)(?:-([\d.]+))?", text, re.M | re.S):
        loads[match.group(1)] = float(match.group(3) or match.group(2))
    paths = {}
    for match in re.finditer(r"^METAL PATH (\S+) (\w+?)_(slow|fast) (\S+)", text, re.M):
        net, mode, _, slack = match.groups()
        paths[(net, mode)] = None if slack == "none" else float(slack)
    if not slacks:
        raise TableError(f"{path} holds no timing line")
    return slacks, loads, kinds, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of the logs")
    parser.add_argument("--out", required=True, help="CSV table to write")
    args = parser.parse_args()
    try:
        return run(args)
    except (TableError, OSError) as error:
        print(f"METAL TIMING FAIL: {error}")
        return 1


def run(args):
    data = {}
    for kind in KINDS:
        for corner in CORNERS:
            path = os.path.join(args.logs, f"{kind}.{corner}.log")
            if kind == "routed" and not os.path.exists(path):
                continue
            data[(kind, corner)] = read_log(path)
    routed = any(kind == "routed" for kind, _ in data)
    rows = []
    failed = []
    for corner in CORNERS:
        start, _, kinds, _ = data[("start", corner)]
        _, load_before, _, before = data[("estimate_before", corner)]
        _, load_after, _, after = data[("estimate_after", corner)]
        for (net, mode), slack in sorted(start.items()):
            if slack is not None and ((net, mode) not in before or (net, mode) not in after):
                raise TableError(f"{net} {mode} at {corner} is missing from an estimate")
            row = {"item": net, "kind": kinds[net], "corner": corner, "mode": mode,
                   "added_load_ff": f"{load_after.get(net, 0.0) - load_before.get(net, 0.0):.3f}"}
            values = (slack, before.get((net, mode)), after.get((net, mode)))
            if None in values:
                if slack is not None:
                    raise TableError(f"{net} {mode} at {corner}: the start's path is gone in an estimate")
                row.update(start_hold_ps="none", estimated_shift_ps="", predicted_hold_ps="none")
            else:
                shift = after[(net, mode)] - before[(net, mode)]
                predicted = slack + min(shift, 0.0)
                row.update(start_hold_ps=f"{slack:.2f}", estimated_shift_ps=f"{shift:.2f}",
                           predicted_hold_ps=f"{predicted:.2f}")
                if predicted < 0:
                    failed.append(f"{net} {mode} {corner} predicted {predicted:.2f} ps")
            if routed:
                worst, _, _, same = data[("routed", corner)]
                if (net, mode) not in worst or (slack is not None and (net, mode) not in same):
                    raise TableError(f"{net} {mode} at {corner} is missing from the routed database")
                if slack is None:
                    if worst[(net, mode)] is not None:
                        raise TableError(f"{net} {mode} at {corner}: a path in the routed database only")
                    row.update(routed_hold_ps="none", routed_shift_ps="", routed_worst_ps="none")
                else:
                    value = same[(net, mode)]
                    if value is None:
                        raise TableError(f"{net} {mode} at {corner}: the start's path is gone")
                    row["routed_hold_ps"] = f"{value:.2f}"
                    row["routed_shift_ps"] = f"{value - slack:.2f}"
                    row["routed_worst_ps"] = f"{worst[(net, mode)]:.2f}"
                    for figure in (value, worst[(net, mode)]):
                        if figure < 0:
                            failed.append(f"{net} {mode} {corner} routed {figure:.2f} ps")
            rows.append(row)
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    header = f"{'item':26s} {'kind':5s} {'corner':6s} {'mode':6s} {'load fF':>8s} {'start':>8s} {'shift':>7s} {'predicted':>9s}"
    if routed:
        header += f" {'routed':>8s} {'shift':>7s} {'worst':>8s}"
    print(header)
    for row in rows:
        line = (f"{row['item']:26s} {row['kind']:5s} {row['corner']:6s} {row['mode']:6s} {row['added_load_ff']:>8s} "
                f"{row['start_hold_ps']:>8s} {row['estimated_shift_ps']:>7s} {row['predicted_hold_ps']:>9s}")
        if routed:
            line += f" {row['routed_hold_ps']:>8s} {row['routed_shift_ps']:>7s} {row['routed_worst_ps']:>8s}"
        print(line)
    if failed:
        print("METAL TIMING FAIL: " + "; ".join(failed))
        return 1
    print(f"METAL TIMING PASS: {len(rows)} rows, every hold slack positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
