#!/usr/bin/env python3
"""Prove a netlist of ldl_preprocessor equal to the RTL with eqcheck in functional mode."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "ldl_preprocessor"
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MACROS = ["fakeram7_64x256", "fakeregfile_128x64"]
SCAN_OUTPUTS = "scan_out"
LOOSE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def libraries(flavours):
    files = []
    for flavour in flavours:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))
        files.append(LIBRARY_DIR / f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    files += [LIBRARY_DIR / f"{name}.lib" for name in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("missing Liberty files: " + " ".join(missing))
    return [path.resolve() for path in files]


def without_scan_outputs(text):
    """Turn the scan outputs into plain wires, as the reference leaves them out too."""
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUTS not in ports:
        sys.exit(f"the netlist has no port {SCAN_OUTPUTS}")
    ports.remove(SCAN_OUTPUTS)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

    declaration = re.compile(rf"\boutput\s*(\[\d+:\d+\])?\s*{SCAN_OUTPUTS}\s*;")
    if len(declaration.findall(text)) != 1:
        sys.exit(f"expected one declaration of output {SCAN_OUTPUTS}")
    if re.search(rf"\bwire\s*(\[\d+:\d+\])?\s*{SCAN_OUTPUTS}\s*;", text):
        return declaration.sub("", text)
    return declaration.sub(lambda match: f"wire {match.group(1) or ''} {SCAN_OUTPUTS};", text)


def without_physical_cells(text):
    # Taps, fill and decaps have no Liberty view and no signal pins.
    return re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$\n?", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist to prove")
    parser.add_argument("--work", required=True, help="folder for the job, in place of the netlist's own")
    parser.add_argument("--hints", help="stages folder of the synthesis run that made the netlist")
    parser.add_argument("--lanes", default="4", help="LANES of the netlist")
    parser.add_argument("--vt", default="RVT,LVT,SLVT", help="Vt flavours whose cells may appear")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600", help="time budget of the proof in seconds")
    parser.add_argument("files", nargs="+", help="RTL files")
    args = parser.parse_args()

    root = Path.cwd()
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        sys.exit(f"no netlist {args.netlist}")
    libs = libraries(args.vt.split(","))

    # The checker refuses paths through links and inputs in its own folder.
    work = Path(args.work).resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    inputs.mkdir(parents=True)

    # Reference
    reference = subprocess.run(
        ["gatesyn", "ref", "--top", TOP, "-G", f"LANES={args.lanes}",
         *[word for lib in libs for word in ("--lib", str(lib))],
         "--remove-port", SCAN_OUTPUTS, "--findings", str(inputs / "ref.findings"),
         "-o", str(inputs / "ref.v"), *args.files],
        cwd=root)
    if reference.returncode != 0:
        sys.exit(f"writing the reference failed with exit {reference.returncode}")

    findings = (inputs / "ref.findings").read_text().splitlines()
    loose = sorted({line for line in findings if line.split(" ", 1)[0] in LOOSE_FINDINGS})
    stops = [line for line in findings if line.startswith("stop")]
    if stops:
        sys.exit("the reference was refused: " + "; ".join(stops))
    for line in loose:
        print(f"reference leaves a value free: {line}")

    # Candidate
    text = without_physical_cells(without_scan_outputs(netlist.read_text()))
    (inputs / "net.v").write_text(text)
    hints = []
    if args.hints:
        shutil.copytree(Path(args.hints).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # Job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: ['core_clk', 'fabric_clk']",
        # The block has two clocks, so glitches and crossings are left to the crossing check.
        "control_rule: off",
        "constants: {scan_en: 0, test_mode: 0}",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    start = time.monotonic()
    proof = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"eqcheck exit {proof.returncode} after {time.monotonic() - start:.0f} s, log in {work / 'eqcheck.log'}")
    return proof.returncode


if __name__ == "__main__":
    sys.exit(main())
