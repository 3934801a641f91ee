#!/usr/bin/env python3
"""Hold of a changed database against its start, endpoint by endpoint."""
import argparse
import re
import sys


class CompareError(Exception):
    pass


def read(path):
    text = open(path).read()
    if "HOLD ENDPOINTS DONE" not in text:
        raise CompareError(f"{path} did not finish")
    slacks = {}
    for mode, name, slack in re.findall(r"^END (\w+) (\S+) (\S+)$", text, re.M):
        slacks[(mode, name)] = float(slack)
    counts = dict(re.findall(r"^ENDPOINTS (\w+) (\d+)$", text, re.M))
    for mode in ("func", "shift"):
        found = sum(1 for key in slacks if key[0] == mode)
        if mode not in counts or int(counts[mode]) != found:
            raise CompareError(f"{path}: unread endpoints in {mode} mode")
    affected = set(re.findall(r"^AFFECTED (\S+)$", text, re.M))
    return slacks, affected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest change allowed on an endpoint that the change does not reach")
    parser.add_argument("--label", default="")
    args = parser.parse_args()
    try:
        return compare(args)
    except (CompareError, OSError) as error:
        print(f"HOLD COMPARE FAIL: {error}")
        return 1


def compare(args):
    before, _ = read(args.before)
    after, affected = read(args.after)
    if not affected:
        raise CompareError(f"{args.after} lists no endpoint that the change reaches")
    faults = []
    reached = []
    moved = 0
    largest = 0.0
    for key, slack in sorted(after.items()):
        mode, name = key
        if name in affected or key not in before:
            reached.append((mode, name, before.get(key), slack))
            if slack < 0:
                faults.append(f"{mode} {name}: {slack:.3f} ps")
            continue
        shift = slack - before[key]
        largest = max(largest, abs(shift))
        if abs(shift) > args.tolerance_ps:
            moved += 1
            faults.append(f"{mode} {name}: {before[key]:.3f} to {slack:.3f} ps, not reached by the change")
    gone = [key for key in before if key not in after]
    for mode, name in gone:
        faults.append(f"{mode} {name}: endpoint of the start missing")
    for mode, name, start, slack in reached:
        start_text = "new" if start is None else f"{start:8.3f}"
        shift_text = "" if start is None else f"{slack - start:+8.3f}"
        print(f"REACHED {args.label} {mode:5s} {name:50s} {start_text:>8s} {slack:8.3f} {shift_text}")
    unreached = len(after) - len(reached)
    print(f"{args.label}: {unreached} endpoints not reached by the change, largest change {largest:.3f} ps "
          f"(tolerance {args.tolerance_ps} ps); {len(reached)} reached or new, worst "
          f"{min(slack for *_, slack in reached):.3f} ps")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"HOLD COMPARE FAIL: {len(faults)} faults ({moved} endpoints moved outside the change)")
        return 1
    print("HOLD COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
