#!/usr/bin/env python3
"""Run the landing checks in order and print one line per check and a closing count."""
import os
import subprocess
import sys
import time

SIGNOFF = "signoff/ldl_preprocessor.toml"

CHECKS = [
    ("model and script tests", ["python3", "-m", "pytest", "-q", "tests/model", "tests/scripts", "tests/engine"]),
    ("generated files current", ["make", "check-generated"]),
    ("sign-off lock, design, bench, mutants", ["make", "signoff-bench"]),
    ("flow through global placement", ["make", "place"]),
    ("equivalence of the placed netlist", ["make", "equivalence-placed"]),
    ("sign-off early on the placed DEF", ["make", "signoff-early"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("release 1.1 model tests on the patched copy", ["make", "eco1-model-tests"]),
    ("release 1.1 vectors current", ["make", "eco1-check-generated"]),
    ("release 1.1 sign-off lock, design, bench, mutants", ["make", "eco1-signoff-bench"]),
    ("release 1.1 unit and engine benches on the patched copy", ["make", "eco1-unit-tests"]),
    ("release 1.2 sign-off lock, design", ["make", "eco2-signoff-design"]),
    ("release 1.3 model tests on the patched copy", ["make", "eco3-model-tests"]),
    ("release 1.3 vectors current", ["make", "eco3-check-generated"]),
    ("release 1.3 sign-off lock, design, bench, mutants", ["make", "eco3-signoff-bench"]),
    ("release 1.3 unit and engine benches on the patched copy", ["make", "eco3-unit-tests"]),
]


def main():
    os.makedirs("build/ci", exist_ok=True)
    passed = 0
    failed = 0
    for name, command in CHECKS:
        start = time.time()
        log_path = os.path.join("build/ci", name.replace(" ", "_").replace(",", "") + ".log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"{verdict}  {name}  ({minutes:.1f} min, log {log_path})", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
            with open(log_path) as log:
                lines = log.readlines()
            sys.stdout.write("".join("    " + line for line in lines[-30:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
