#!/usr/bin/env python3
"""Hold the block's static IR drop to its 1.5% share of the 3% limit."""
import argparse
import json
import re
import sys

BLOCK_SHARE_PCT = 1.5


def rail_drops(report):
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        raise ValueError("the report has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"the ir check did not run (status {ir.get('status')!r})")

    drops = {}
    for item in ir.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if match:
            drops[item["name"]] = float(match.group(1))

    worst = report.get("figures", {}).get("ir_drop_pct", ir.get("figures", {}).get("ir_drop_pct"))
    if worst is None and not drops:
        raise ValueError("no IR drop figure in the report")
    if worst is not None:
        drops.setdefault("worst rail", float(worst))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that included ir")
    parser.add_argument("--limit", type=float, default=BLOCK_SHARE_PCT)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            drops = rail_drops(json.load(handle))
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"IR SHARE FAIL: {error}")
        return 1

    failed = False
    for rail, drop in sorted(drops.items()):
        verdict = "ok" if drop <= args.limit else "over"
        failed |= drop > args.limit
        print(f"{rail:12s} {drop:6.3f} %  ({verdict}, block share {args.limit} %)")
    print("IR SHARE FAIL" if failed else "IR SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
