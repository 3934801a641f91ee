#!/usr/bin/env python3
"""Idle and two-stream standard-cell power against the full-load run, from the sign-off's power check."""
import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

CONFIG = "signoff/ldl_preprocessor.toml"

# Run folder, bench run and the largest share of full load's standard-cell power
RUNS = [
    ("full_load", "test=workload", None),
    ("two_stream", "test=two_stream", 45.0),
    ("idle", "test=idle", 15.0),
]

REQUIRED = ["power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"]


class PowerError(Exception):
    pass


def run_signoff(config, out_dir, bench_run, cores, timeout):
    command = ["signoff", "run", config, "--only", "power", "--out", str(out_dir), "-D", f"power_run={bench_run}",
               "-j", str(cores)]
    print("running: " + " ".join(command), flush=True)
    log_path = out_dir.parent / f"{out_dir.name}.log"
    out_dir.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise PowerError("the signoff command is not installed")
    except subprocess.TimeoutExpired:
        raise PowerError(f"the sign-off power run for {bench_run} ran past {timeout} s")
    if result.returncode != 0:
        raise PowerError(f"the sign-off power run for {bench_run} exited with {result.returncode}, see {log_path}")


def figure(power, report, name):
    entry = power.get("figures", {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else entry
    if value is None:
        value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise PowerError(f"figure {name} is missing or not a number")
    return float(value)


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
    figures["cell_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    if not isinstance(report.get("inputs"), dict):
        raise PowerError(f"{path} lists no inputs")
    return figures, report["inputs"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default=CONFIG)
    parser.add_argument("--out", type=Path, default=Path("build/power"), help="one folder a run below this")
    parser.add_argument("--reports-only", action="store_true",
                        help="read the reports already in --out instead of running the sign-off")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds a run")
    args = parser.parse_args()

    results = {}
    inputs = {}
    try:
        for folder, bench_run, _ in RUNS:
            out_dir = args.out / folder
            if not args.reports_only:
                run_signoff(args.config, out_dir, bench_run, args.cores, args.timeout)
            results[folder], inputs[folder] = read_report(out_dir / "report.json", bench_run)
        # A layout or bench that changed between the runs would make the shares meaningless.
        reference = inputs["full_load"]
        changed = sorted({name for folder in inputs for name in set(inputs[folder]) | set(reference)
                          if inputs[folder].get(name) != reference.get(name)})
        if changed:
            raise PowerError(f"the runs read different inputs: {', '.join(changed)}")
        full = results["full_load"]["cell_power_mw"]
        if full <= 0:
            raise PowerError(f"full-load standard-cell power is {full} mW")
    except PowerError as error:
        print(f"POWER FIGURES FAIL: {error}")
        return 1

    print(f"{'run':11s} {'bench run':16s} {'total':>9s} {'macros':>9s} {'cells':>9s} {'leakage':>9s} "
          f"{'clock':>9s} {'share':>7s} {'limit':>6s}   (mW)")
    failed = []
    for folder, bench_run, limit in RUNS:
        figures = results[folder]
        share = 100.0 * figures["cell_power_mw"] / full
        print(f"{folder:11s} {bench_run:16s} {figures['power_mw']:9.3f} {figures['macro_power_mw']:9.3f} "
              f"{figures['cell_power_mw']:9.3f} {figures['leakage_power_mw']:9.3f} {figures['clock_power_mw']:9.3f} "
              f"{share:6.1f}% {'' if limit is None else f'{limit:.0f}%':>6s}")
        if limit is not None and share > limit:
            failed.append(f"{folder} {share:.1f}% over {limit:.0f}%")

    two_stream = 100.0 * results["two_stream"]["cell_power_mw"] / full
    idle = 100.0 * results["idle"]["cell_power_mw"] / full
    summary = f"idle {idle:.1f}% and two-stream {two_stream:.1f}% of full load's {full:.3f} mW of standard cells"
    if failed:
        print(f"POWER FIGURES FAIL: {'; '.join(failed)}")
        return 1
    print(f"POWER FIGURES PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
