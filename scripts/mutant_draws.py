#!/usr/bin/env python3
"""Sign-off mutant draws restricted to some modules, summed by draw."""

import argparse
import csv
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def module_texts(design):
    """Every module that the design's files declare, with its text."""
    texts = {}
    for path in json.loads((ROOT / design).read_text())["files"]:
        text = (ROOT / path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            texts[match.group(1)] = match.group(2)
    return texts


def children(texts, name):
    """The modules that NAME instantiates."""
    return {other for other in texts if other != name and re.search(r"^\s*%s\b" % other, texts[name], re.M)}


def below(texts, name):
    """Every module inside NAME, at any depth."""
    found = set()
    todo = [name]
    while todo:
        for child in children(texts, todo.pop()):
            if child not in found:
                found.add(child)
                todo.append(child)
    return found


def kept_modules(texts, top, restricted):
    """The modules to keep free of mutants: every child of the top or of a module between the top
    and a restricted one, but for those on the way, the restricted ones and what they instantiate.
    A module inside a kept one needs no entry, since it has no instance left."""
    ancestors = {name for name in texts if name == top or any(r in below(texts, name) for r in restricted)}
    ancestors -= set(restricted)
    inside = set().union(*(below(texts, r) for r in restricted))
    kept = set()
    for name in ancestors:
        kept |= children(texts, name)
    return sorted(kept - ancestors - set(restricted) - inside)


def module_of(change):
    """The module whose file a mutant's description names first."""
    match = re.search(r"(\w+)\.sv:\d+", change)
    return match.group(1) if match else None


def tally(folders, seeds):
    """Verdicts by module and draw over earlier draws' tables, each seed from 1 to SEEDS once."""
    tables = {}
    for folder in folders:
        for table in sorted(Path(folder).glob("seed_*/mutants/mutants.csv")):
            seed = int(table.parts[-3].split("_")[1])
            if seed in tables:
                print("MUTANT TALLY FAIL: seed %d is in %s and %s" % (seed, tables[seed], table))
                return 1
            tables[seed] = table
    missing = [seed for seed in range(1, seeds + 1) if seed not in tables]
    extra = sorted(seed for seed in tables if not 1 <= seed <= seeds)
    if missing or extra:
        print("MUTANT TALLY FAIL: seeds without a table: %s, seeds outside 1 to %d: %s"
              % (missing or "none", seeds, extra or "none"))
        return 1
    counts = Counter()
    for seed in sorted(tables):
        with open(tables[seed], newline="") as handle:
            for row in csv.DictReader(handle):
                module = module_of(row.get("change", ""))
                if module is None:
                    module = "(no source line)"
                counts[(module, row.get("draw", "?"), row.get("verdict", "?"))] += 1
    verdicts = sorted({verdict for _, _, verdict in counts})
    print("%-24s %-8s %s" % ("module", "draw", " ".join("%10s" % verdict for verdict in verdicts)))
    for module, draw in sorted({(module, draw) for module, draw, _ in counts}):
        print("%-24s %-8s %s" % (module, draw, " ".join("%10d" % counts[(module, draw, verdict)]
                                                        for verdict in verdicts)))
    print("MUTANT TALLY: seeds 1 to %d, %d mutants" % (seeds, sum(counts.values())))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", help="sign-off configuration, from the project's root")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--module", action="append", help="module that the draws are restricted to")
    parser.add_argument("--seeds", type=int, default=16, help="draws with --seed 1 to N")
    parser.add_argument("--first-seed", type=int, default=1, help="start the draws at this seed instead of 1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--tally", type=Path, nargs="+", metavar="FOLDER",
                        help="run nothing, and count the verdicts of earlier draws' tables in these folders by module")
    args = parser.parse_args()
    if args.tally:
        return tally(args.tally, args.seeds)
    if not args.config or not args.module or args.out is None:
        parser.error("--config, --module and --out are needed unless --tally is given")

    top = json.loads((ROOT / args.design).read_text())["top"]
    texts = module_texts(args.design)
    unknown = [name for name in args.module if name not in texts]
    if unknown:
        print("MUTANT DRAWS FAIL: %s is not a module of the design" % ", ".join(unknown))
        return 1
    kept = kept_modules(texts, top, args.module)
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    config = args.out / "restricted.toml"
    lines = ["# Generated by scripts/mutant_draws.py: draws restricted to %s" % ", ".join(args.module),
             'include = ["%s"]' % args.config, ""]
    for name in kept:
        lines += ["[[mutants.keep]]", 'module = "%s"' % name,
                  'reason = "draws restricted to %s"' % ", ".join(args.module), ""]
    config.write_text("\n".join(lines))

    totals = {}
    failed = False
    if not 1 <= args.first_seed <= args.seeds:
        print("MUTANT DRAWS FAIL: first seed %d is not within 1 to %d" % (args.first_seed, args.seeds))
        return 1
    for seed in range(args.first_seed, args.seeds + 1):
        out = args.out / ("seed_%d" % seed)
        command = ["signoff", "run", str(config.relative_to(ROOT)) if config.is_relative_to(ROOT) else str(config),
                   "--only", "mutants", "--seed", str(seed), "-j", str(args.jobs), "--out", str(out)]
        with open(args.out / ("seed_%d.log" % seed), "w") as log:
            subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        table = out / "mutants" / "mutants.csv"
        if not table.is_file():
            print("seed %d: no mutants.csv (log %s)" % (seed, args.out / ("seed_%d.log" % seed)))
            failed = True
            continue
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
        counts = Counter()
        for row in rows:
            counts[(row.get("draw", "?"), row.get("verdict", "?"))] += 1
        print("seed %d: %s" % (seed, ", ".join("%s %s %d" % (draw, verdict, count)
                                                for (draw, verdict), count in sorted(counts.items()))))
        for key, count in counts.items():
            totals[key] = totals.get(key, 0) + count
    print("total: %s" % ", ".join("%s %s %d" % (draw, verdict, count)
                                  for (draw, verdict), count in sorted(totals.items())))
    if failed:
        print("MUTANT DRAWS FAIL: a draw gave no table")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
