#!/usr/bin/env python3
"""Idle and two-stream power against the full-load run, on standard cells and on the whole block."""
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

CONFIG = "signoff/ldl_preprocessor.toml"

# Run folder, bench run, and the largest share of full load on standard cells and on the whole block
RUNS = [
    ("full_load", "test=workload", None, None),
    ("two_stream", "test=two_stream", 45.0, 45.0),
    ("idle", "test=idle", 15.0, None),
]

REQUIRED = ["power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
RAM_PREFIXES = ("fakeram7_", "fakeregfile_")
RAM_COUNT = 10


class PowerError(Exception):
    pass


def run_signoff(config, out_dir, bench_runs, cores, timeout):
    """Runs the sign-off's power check once for each bench run, side by side, one folder each."""
    out_dir.mkdir(parents=True, exist_ok=True)
    started = []
    try:
        for folder, bench_run in bench_runs:
            command = ["signoff", "run", config, "--only", "power", "--out", str(out_dir / folder), "-D",
                       f"power_run={bench_run}", "-j", str(cores)]
            print("running: " + " ".join(command), flush=True)
            log = open(out_dir / f"{folder}.log", "w")
            started.append((bench_run, out_dir / f"{folder}.log", log,
                            subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)))
    except FileNotFoundError:
        raise PowerError("the signoff command is not installed")
    finally:
        failures = []
        for bench_run, log_path, log, process in started:
            try:
                process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                failures.append(f"the sign-off power run for {bench_run} ran past {timeout} s")
            log.close()
            if process.returncode != 0 and not failures:
                failures.append(f"the sign-off power run for {bench_run} exited with {process.returncode}, "
                                f"see {log_path}")
    if failures:
        raise PowerError("; ".join(failures))


def figure(power, report, name):
    entry = power.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if value is None:
        value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise PowerError(f"figure {name} is missing or not a number")
    return float(value)


def read_instances(path):
    """Power of each instance from the sign-off's table, in mW, split into RAMs and standard cells."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise PowerError(f"{path} does not start with the header {' '.join(HEADER)}")
    split = {"ram": 0.0, "ram_leakage": 0.0, "cells": 0.0, "cell_leakage": 0.0, "rams": 0}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise PowerError(f"{path} line {number} cannot be read: {line!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise PowerError(f"{path} line {number} has a value that is not a number")
        if fields[1].startswith(RAM_PREFIXES):
            split["ram"] += total
            split["ram_leakage"] += leakage
            split["rams"] += 1
        else:
            split["cells"] += total
            split["cell_leakage"] += leakage
    return split


def read_report(path, bench_run):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise PowerError(f"{path} is not JSON: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        raise PowerError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise PowerError(f"the power check in {path} has status {power.get('status')!r}")
    # The run's name in the items shows that the power_run entry reached the check.
    texts = [item.get("text", "") for item in power.get("items", [])]
    if not any(re.search(rf"\brun {re.escape(bench_run)}(?![\w=+])", text) for text in texts):
        raise PowerError(f"{path} does not name the run {bench_run}")
    figures = {name: figure(power, report, name) for name in REQUIRED}
    periods = [re.search(r"\bruns core_clk at (\d+(?:\.\d+)?) ns", text) for text in texts]
    periods = [float(match.group(1)) for match in periods if match]
    if not periods:
        raise PowerError(f"{path} gives no core_clk period for the run {bench_run}")
    figures["core_period_ns"] = periods[0]
    if not isinstance(report.get("inputs"), dict):
        raise PowerError(f"{path} lists no inputs")

    # The sign-off's macro figure holds each RAM's Liberty power plus the static-drop allowance
    # of the limits, which is the same in every run. The shares take the RAMs at their Liberty
    # power, and the table must add up to the sign-off's own figures.
    split = read_instances(path.parent / "power" / "instances.tsv")
    cells = figures["power_mw"] - figures["macro_power_mw"]
    if abs(split["cells"] - cells) > 0.01 * max(cells, 1e-3):
        raise PowerError(f"the instance table of {path.parent} gives {split['cells']:.3f} mW of standard cells, "
                         f"the report {cells:.3f} mW")
    if split["rams"] != RAM_COUNT:
        raise PowerError(f"the instance table of {path.parent} has {split['rams']} RAMs, not {RAM_COUNT}")
    figures["cell_power_mw"] = split["cells"]
    figures["cell_leakage_mw"] = split["cell_leakage"]
    figures["ram_power_mw"] = split["ram"]
    figures["ram_leakage_mw"] = split["ram_leakage"]
    figures["allowance_mw"] = figures["macro_power_mw"] - split["ram"]
    figures["block_power_mw"] = split["cells"] + split["ram"]
    return figures, report["inputs"]


def shares(results):
    """Standard-cell and whole-block power of each run as a percentage of the full-load run's."""
    full = results["full_load"]
    if full["cell_power_mw"] <= 0 or full["block_power_mw"] <= 0:
        raise PowerError(f"full-load power is {full['cell_power_mw']} mW of standard cells")
    return {folder: (100.0 * figures["cell_power_mw"] / full["cell_power_mw"],
                     100.0 * figures["block_power_mw"] / full["block_power_mw"])
            for folder, figures in results.items()}


def share_summary(run_shares):
    return (f"idle {run_shares['idle'][0]:.1f}% (standard cells), two-stream {run_shares['two_stream'][0]:.1f}% "
            f"(standard cells) and {run_shares['two_stream'][1]:.1f}% (whole block) of full load")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--out", type=Path, default=Path("build/power"), help="one folder a run below this")
    parser.add_argument("--reports-only", action="store_true",
                        help="read the reports already in --out instead of running the sign-off")
    parser.add_argument("--cores", type=int, default=4, help="cores for each of the three runs")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds a run")
    args = parser.parse_args()

    results = {}
    inputs = {}
    try:
        if not args.reports_only:
            run_signoff(args.config, args.out, [(folder, bench_run) for folder, bench_run, _, _ in RUNS],
                        args.cores, args.timeout)
        for folder, bench_run, _, _ in RUNS:
            results[folder], inputs[folder] = read_report(args.out / folder / "report.json", bench_run)
        # A layout or bench that changed between the runs would make the shares meaningless.
        reference = inputs["full_load"]
        changed = sorted({name for folder in inputs for name in set(inputs[folder]) | set(reference)
                          if inputs[folder].get(name) != reference.get(name)})
        if changed:
            raise PowerError(f"the runs read different inputs: {', '.join(changed)}")
        periods = {folder: figures["core_period_ns"] for folder, figures in results.items()}
        if len(set(periods.values())) != 1:
            raise PowerError("the runs ran core_clk at different periods: "
                             + ", ".join(f"{folder} {period} ns" for folder, period in sorted(periods.items())))
        run_shares = shares(results)
    except PowerError as error:
        print(f"POWER FIGURES FAIL: {error}")
        return 1

    print(f"Bench runs at a core_clk period of {results['full_load']['core_period_ns']} ns.")
    print("Power at the typical corner, in mW. Whole block is standard cells plus the RAMs at their Liberty power;")
    print("the sign-off's total also holds the static-drop allowance of the limits, the same in every run.")
    print(f"{'run':11s} {'sign-off':>9s} {'allowance':>9s} {'block':>8s} {'RAMs':>8s} {'cells':>8s} "
          f"{'leak RAM':>8s} {'leak std':>8s} {'clock':>8s} {'std share':>9s} {'block share':>11s}")
    failed = []
    for folder, bench_run, cell_limit, block_limit in RUNS:
        figures = results[folder]
        cell_share, block_share = run_shares[folder]
        print(f"{folder:11s} {figures['power_mw']:9.3f} {figures['allowance_mw']:9.3f} "
              f"{figures['block_power_mw']:8.3f} {figures['ram_power_mw']:8.3f} {figures['cell_power_mw']:8.3f} "
              f"{figures['ram_leakage_mw']:8.3f} {figures['cell_leakage_mw']:8.3f} {figures['clock_power_mw']:8.3f} "
              f"{cell_share:8.1f}% {block_share:10.1f}%")
        if cell_limit is not None and cell_share > cell_limit:
            failed.append(f"{folder} {cell_share:.1f}% of standard cells over {cell_limit:.0f}%")
        if block_limit is not None and block_share > block_limit:
            failed.append(f"{folder} {block_share:.1f}% of the whole block over {block_limit:.0f}%")

    if failed:
        print(f"POWER FIGURES FAIL: {'; '.join(failed)}")
        return 1
    print(f"POWER FIGURES PASS: {share_summary(run_shares)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
