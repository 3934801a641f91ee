#!/usr/bin/env python3
"""Writes the sign-off power reports and instance tables that tests/scripts/test_check_power.py reads."""
import json
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj"]
BENCH_RUNS = {"full_load": "test=workload", "two_stream": "test=two_stream", "idle": "test=idle"}
ALLOWANCE_MW = 28.0

# Standard cells and RAMs (Liberty power) of each run, in mW, with their leakage
NORMAL = {
    "full_load": {"cells": 30.0, "cell_leakage": 0.3, "rams": 4.0, "ram_leakage": 1.0, "clock": 9.0},
    "two_stream": {"cells": 12.0, "cell_leakage": 0.3, "rams": 2.5, "ram_leakage": 1.0, "clock": 3.6},
    "idle": {"cells": 3.0, "cell_leakage": 0.3, "rams": 1.2, "ram_leakage": 1.0, "clock": 0.9},
}


def report(run, split, status="pass", named_run=None, inputs=None, drop=None, period_ns=1.042):
    macro = split["rams"] + ALLOWANCE_MW
    total = split["cells"] + macro
    values = dict.fromkeys(FIGURES, 0.0)
    values.update(power_mw=total, macro_power_mw=macro, clock_power_mw=split["clock"],
                  leakage_power_mw=split["cell_leakage"] + split["ram_leakage"], workload_ns=18200.0)
    if drop:
        del values[drop]
    named_run = named_run or BENCH_RUNS[run]
    return {
        "version": "1.6d", "name": "ldl_preprocessor", "top": "ldl_preprocessor", "verdict": "PARTIAL",
        "release": False, "not_run": [],
        "figures": dict(values),
        "checks": {"power": {
            "status": status, "seconds": 300.0,
            "items": [
                {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 236140 pins"},
                {"name": "total", "status": status,
                 "text": f"{total:.2f} mW on the run {named_run}, mode func, corner TT"},
            ] + ([] if period_ns is None else [
                {"name": "period core_clk", "status": "pass",
                 "text": f"the workload {named_run} runs core_clk at {period_ns} ns, and the mode func signs it off "
                         f"at {period_ns} ns"},
            ]),
            "figures": {name: {"value": value, "recorded": True, "scale": None} for name, value in values.items()},
            "notes": [],
        }},
        "inputs": inputs or {},
    }


def instances(split, cells_scale=1.0):
    # Two RAM kinds and two standard cells carry the run's figures, in watts.
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    ram_names = [f"u_gram_buffer.g_bank[{b}].u_ram.u_macro" for b in range(2)] + \
                [f"u_factor_buffer.g_bank[{b}].g_slice[{k}].u_ram.u_macro" for b in range(2) for k in range(4)]
    for index, name in enumerate(ram_names):
        cell = "fakeram7_64x256" if index < 2 else "fakeregfile_128x64"
        leakage = split["ram_leakage"] / 10
        internal = split["rams"] / 10 - leakage
        lines.append(f"{name}\t{cell}\t{internal * 1e-3:.9e}\t0.0\t{leakage * 1e-3:.9e}\t{split['rams'] * 1e-4:.9e}")
    cells = split["cells"] * cells_scale
    for name, cell, share in [("u_engine.buffer_1", "BUFx4_ASAP7_75t_R", 0.25), ("u_engine.flop_2", "DFFHQNx1_ASAP7_75t_R", 0.75)]:
        leakage = split["cell_leakage"] * share
        internal = cells * share - leakage
        lines.append(f"{name}\t{cell}\t{internal * 1e-3:.9e}\t0.0\t{leakage * 1e-3:.9e}\t{cells * share * 1e-3:.9e}")
    return "\n".join(lines) + "\n"


def write_case(name, runs):
    folder = HERE / name
    if folder.exists():
        shutil.rmtree(folder)
    for run, (body, table) in runs.items():
        (folder / run / "power").mkdir(parents=True)
        (folder / run / "report.json").write_text(json.dumps(body, indent=1) + "\n")
        if table is not None:
            (folder / run / "power" / "instances.tsv").write_text(table)


def normal_runs(**changes):
    runs = {}
    for run, split in NORMAL.items():
        split = dict(split, **changes.get(run, {}))
        runs[run] = (report(run, split), instances(split))
    return runs


def main():
    write_case("within", normal_runs())
    write_case("idle_over", normal_runs(idle={"cells": 5.19}))
    write_case("two_stream_over", normal_runs(two_stream={"cells": 14.1}))
    write_case("block_over", normal_runs(two_stream={"rams": 3.9}))

    runs = normal_runs()
    runs["idle"] = (report("idle", NORMAL["idle"], status="fail"), instances(NORMAL["idle"]))
    write_case("check_failed", runs)

    runs = normal_runs()
    runs["full_load"] = (report("full_load", NORMAL["full_load"], drop="macro_power_mw"),
                         instances(NORMAL["full_load"]))
    write_case("figure_missing", runs)

    runs = normal_runs()
    del runs["idle"]
    write_case("run_missing", runs)

    runs = normal_runs()
    runs["idle"] = (report("idle", NORMAL["idle"], named_run="test=workload"), instances(NORMAL["idle"]))
    write_case("wrong_run", runs)

    layout = {"build/flow/6_final.def": "fdbf28b637e2" * 5 + "0123", "design.json": "c38aa15669f1" * 5 + "4567"}
    moved = dict(layout, **{"build/flow/6_final.def": "3a41c07d9b55" * 5 + "0123"})
    runs = {run: (report(run, split, inputs=moved if run == "idle" else layout), instances(split))
            for run, split in NORMAL.items()}
    write_case("mixed_inputs", runs)

    runs = normal_runs()
    runs["idle"] = (runs["idle"][0], None)
    write_case("table_missing", runs)

    runs = normal_runs()
    runs["two_stream"] = (report("two_stream", NORMAL["two_stream"], period_ns=None), instances(NORMAL["two_stream"]))
    write_case("period_missing", runs)

    runs = normal_runs()
    runs["idle"] = (report("idle", NORMAL["idle"], period_ns=0.926), instances(NORMAL["idle"]))
    write_case("period_differs", runs)

    runs = normal_runs()
    runs["two_stream"] = (runs["two_stream"][0], instances(NORMAL["two_stream"], cells_scale=0.9))
    write_case("table_mismatch", runs)


if __name__ == "__main__":
    main()
