#!/usr/bin/env python3
"""Worst setup slack of the hand-off netlist against the sign-off's."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FIGURE = "setup_slack_func_SS_ns"
ITEM = "setup/func/SS"


class TimingError(Exception):
    pass


def signoff_figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise TimingError(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get(FIGURE)
    if not isinstance(value, (int, float)):
        raise TimingError(f"{path} has no figure {FIGURE}")
    items = report.get("checks", {}).get("slack", {}).get("items", [])
    text = next((item.get("text", "") for item in items if item.get("name") == ITEM), None)
    if text is None:
        raise TimingError(f"{path} has no slack item {ITEM}")
    match = re.search(r" to (\S+)$", text)
    if match is None:
        raise TimingError(f"cannot read the endpoint of {ITEM}: {text}")
    return value * 1000.0, match.group(1), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="place-and-route command")
    parser.add_argument("--script", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.spef, args.sdc]:
            if not Path(path).is_file():
                raise TimingError(f"missing: {path}")
        expected, expected_end, text = signoff_figure(args.report)
        environment = dict(os.environ, VIEWS_NETLIST=args.netlist, VIEWS_SPEF=args.spef, VIEWS_SDC=args.sdc)
        with open(args.log, "w") as log:
            result = subprocess.run(shlex.split(args.pnr) + [args.script], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment)
        output = Path(args.log).read_text()
        if result.returncode != 0:
            raise TimingError(f"the timing session exited with {result.returncode}, see {args.log}")
        match = re.search(r"^WORST SETUP (\S+) ps from (\S+) to (\S+)$", output, re.MULTILINE)
        if match is None:
            raise TimingError(f"the timing session gave no worst setup path, see {args.log}")
        slack = float(match.group(1))
        end = match.group(3).replace("\\", "")
        endpoints = {name.replace("\\", ""): float(value) for value, name in
                     re.findall(r"^ENDPOINT SETUP (\S+) ps to (\S+)$", output, re.MULTILINE)}
        if not endpoints:
            raise TimingError(f"the timing session gave no endpoint slacks, see {args.log}")
    except TimingError as error:
        print(f"VIEWS TIMING FAIL: {error}")
        return 1

    print(f"sign-off  {expected:9.3f} ps  {text}")
    print(f"hand-off  {slack:9.3f} ps  from {match.group(2)} to {end}")
    faults = []
    if abs(slack - expected) > args.tolerance_ps:
        faults.append(f"setup slack {slack:.3f} ps is {slack - expected:+.3f} ps from the sign-off's")
    # Two endpoints within the tolerance of each other may trade places, so a different worst
    # endpoint passes only if the sign-off's own endpoint reads its slack here too.
    same = end == expected_end
    if not same:
        at_end = endpoints.get(expected_end)
        if at_end is None:
            faults.append(f"the worst path ends at {end}, and the sign-off's endpoint {expected_end} "
                          f"is not among the {len(endpoints)} worst here")
        else:
            print(f"at the sign-off's endpoint {at_end:9.3f} ps")
            if abs(at_end - expected) > args.tolerance_ps:
                faults.append(f"the worst path ends at {end}, and the sign-off's endpoint reads "
                              f"{at_end - expected:+.3f} ps from its slack")
    if faults:
        print(f"VIEWS TIMING FAIL: {'; '.join(faults)}")
        return 1
    where = "same endpoint" if same else f"the sign-off's endpoint {endpoints[expected_end] - expected:+.3f} ps"
    print(f"VIEWS TIMING PASS: {slack - expected:+.3f} ps from the sign-off's setup slack at SS, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
