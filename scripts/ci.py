#!/usr/bin/env python3
"""Run the landing checks in order and print one line per check and a closing count."""
import os
import subprocess
import sys
import threading
import time

SIGNOFF = "signoff/ldl_preprocessor.toml"

# The patched copies that the lanes read are made once, before any starts.
FIRST = [
    ("patched copies of releases 1.1, 1.3, 2.0 and 2.1", ["make", "ahb-tree"]),
]

# Releases 1.0 to 1.3 are held to the sources they were signed off with, so their benches are not
# run again here.
CHECKS = [
    ("model and script tests", ["python3", "-m", "pytest", "-q", "tests/model", "tests/scripts", "tests/engine"]),
    ("generated files current", ["make", "check-generated"]),
    ("sources of releases 1.0 to 2.0 as released", ["make", "check-released"]),
    ("sign-off lock, design", ["make", "signoff-design"]),
    ("flow through global placement", ["make", "place"]),
    ("equivalence of the placed netlist", ["make", "equivalence-placed"]),
    ("sign-off early on the placed DEF", ["make", "signoff-early"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
]

# The patched copies share no output with release 1.0 or with each other, so each group runs in a
# lane of its own beside it; the grade's two releases on 4 threads each.
ECO_CHECKS = [
    ("release 1.1 model tests on the patched copy", ["make", "eco1-model-tests"]),
    ("release 1.1 vectors current", ["make", "eco1-check-generated"]),
    ("release 1.1 sign-off lock, design", ["make", "ci-eco1-design"]),
    ("release 1.1 unit and engine benches on the patched copy", ["make", "eco1-unit-tests"]),
    ("release 1.2 sign-off lock, design", ["make", "eco2-signoff-design"]),
    ("release 1.3 model tests on the patched copy", ["make", "eco3-model-tests"]),
    ("release 1.3 vectors current", ["make", "eco3-check-generated"]),
    ("release 1.3 sign-off lock, design", ["make", "ci-eco3-design"]),
    ("release 1.3 unit and engine benches on the patched copy", ["make", "eco3-unit-tests"]),
    ("release 1.3 STATUS[3] erratum, failing as listed", ["make", "eco3-status-erratum"]),
]

GRADE_THREADS = ["NUM_CORES=4", "SYNTH_THREADS=4", "GRADE_CI_JOBS=4", "AHB_CI_JOBS=4"]
GRADE_CHECKS = [
    ("release 2.0 sign-off lock, design, bench, mutants", ["make", "ci-grade1080-bench"] + GRADE_THREADS),
    ("release 2.0 flow through global placement", ["make", "grade1080-place"] + GRADE_THREADS),
    ("release 2.0 equivalence of the placed netlist", ["make", "ci-grade1080-equivalence"] + GRADE_THREADS),
    ("release 2.0 floorplan and scan targets", ["make", "grade1080-check-floorplan"] + GRADE_THREADS),
    ("release 2.0 sign-off early on the placed DEF", ["make", "grade1080-signoff-early"] + GRADE_THREADS),
    ("releases 1.0 to 2.0 first-access erratum, failing as listed", ["make", "ahb-reset-erratum"]),
]

AHB_CHECKS = [
    ("release 2.1 sign-off lock, design, bench, mutants", ["make", "ci-ahb-bench"] + GRADE_THREADS),
    ("release 2.1 flow through global placement", ["make", "ahb-place"] + GRADE_THREADS),
    ("release 2.1 equivalence of the placed netlist", ["make", "ci-ahb-equivalence"] + GRADE_THREADS),
    ("release 2.1 floorplan and scan targets", ["make", "ahb-check-floorplan"] + GRADE_THREADS),
    ("release 2.1 sign-off early on the placed DEF", ["make", "ahb-signoff-early"] + GRADE_THREADS),
]

output_lock = threading.Lock()


def run(checks, results):
    for name, command in checks:
        start = time.time()
        log_path = os.path.join("build/ci", name.replace(" ", "_").replace(",", "") + ".log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        with output_lock:
            print(f"{verdict}  {name}  ({minutes:.1f} min, log {log_path})", flush=True)
            if result.returncode != 0:
                with open(log_path) as log:
                    lines = log.readlines()
                sys.stdout.write("".join("    " + line for line in lines[-30:]))
                sys.stdout.flush()
        results.append(result.returncode == 0)


def main():
    os.makedirs("build/ci", exist_ok=True)
    start = time.time()
    results = []
    run(FIRST, results)
    lanes = []
    for checks in (ECO_CHECKS, GRADE_CHECKS, AHB_CHECKS):
        lane_results = []
        if all(results):
            lane = threading.Thread(target=run, args=(checks, lane_results))
            lane.start()
            lanes.append((lane, lane_results))
        else:
            for name, command in checks:
                print(f"FAIL  {name}  (not run: the patched copies were not made)", flush=True)
                lane_results.append(False)
            lanes.append((None, lane_results))
    run(CHECKS, results)
    for lane, lane_results in lanes:
        if lane is not None:
            lane.join()
        results += lane_results
    passed = results.count(True)
    failed = results.count(False)
    print(f"all checks took {(time.time() - start) / 60:.1f} min")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
