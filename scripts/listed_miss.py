#!/usr/bin/env python3
"""Hold a bench run that is a listed miss to its pending row: it must fail, and only as listed."""
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip():
                keys.add(line.split()[0])
    return keys


def classify(lines, expected):
    errors = [line.strip() for line in lines if line.startswith("ERROR")]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    if passed == failed:
        return "unfinished", errors
    if passed:
        return "passes", errors
    if errors and all(re.search(expected, error) for error in errors):
        return "as listed", errors
    return "other", errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the bench run's log")
    parser.add_argument("--key", required=True, help="the miss's key in the pending list")
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--expect", required=True, help="regular expression that every ERROR line of the miss matches")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = log.readlines()
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f"LISTED MISS FAIL {args.key}: {error}")
        return 1

    verdict, errors = classify(lines, args.expect)
    if verdict == "as listed":
        if args.key not in keys:
            print(f"LISTED MISS FAIL {args.key}: the run fails as the miss, but {args.pending} has no row {args.key}")
            return 1
        for error in errors:
            print(f"LISTED MISS {args.key}: {error}")
        return 0
    if verdict == "passes":
        print(f"LISTED MISS FAIL {args.key}: the run passes, so the row {args.key} in {args.pending} must go")
    elif verdict == "unfinished":
        print(f"LISTED MISS FAIL {args.key}: the log has no single BENCH PASS or BENCH FAIL line")
    else:
        print(f"LISTED MISS FAIL {args.key}: the run fails in another way than the listed miss")
        for error in errors:
            print(f"  {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
