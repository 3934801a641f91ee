#!/usr/bin/env python3
"""Builds the engine testbench with Verilator for each lane count and runs it on the vectors."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'scripts'))

import gen_schedule as gs  # noqa: E402

RUNS = (
    ('random', '+case=random'),
    ('review', '+case=review'),
    ('extremes', '+case=extremes'),
    ('stalls', '+case=random +stall=40 +full=30 +seed=3'),
    ('reset', '+case=extremes +reset=3000 +stall=10 +seed=5'),
)
CELL_MODELS = 'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v'


def sources(package=None):
    files = [line.strip() for line in (ROOT / 'tests' / 'engine' / 'engine_tb.f').read_text().splitlines()
             if line.strip()]
    if package:
        files = [str(package) if name.endswith('ldl_schedule_pkg.sv') else name for name in files]
    return files + [os.path.join(os.environ['FLOW_HOME'], CELL_MODELS)]


def build(lanes, folder, package=None):
    folder.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'engine_tb', '-GLANES=%d' % lanes, '--Mdir', str(folder),
               '-o', 'engine_tb', '-j', '4'] + sources(package)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / 'build.log').write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print('LANES %d: build failed, see %s' % (lanes, folder / 'build.log'))
        return None
    return folder / 'engine_tb'


def run(binary, arguments):
    result = subprocess.run([str(binary)] + arguments.split(), cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and 'ENGINE PASS' in output and 'Error' not in output
    return passed, output


def late_pivot_package(path):
    """A package whose schedule writes one dependent pivot 20 cycles after its pivot."""

    class LateScheduler(gs.Scheduler):
        def ready(self, op):
            time = super().ready(op)
            if time is not None and op.key == 'swap1.msub_d':
                first = self.by_key['swap1.madd_d']
                time = max(time, first.time + 20) if first.time >= 0 else None
            return time

    original = gs.Scheduler
    gs.Scheduler = LateScheduler
    try:
        tables = [gs.build_tables(gs.build_engine(lanes)) for lanes in gs.LANE_RANGE]
    finally:
        gs.Scheduler = original
    engine = tables[1].engine
    for check in (gs.check_dependences, gs.check_ports, gs.check_registers):
        check(engine)
    try:
        gs.check_recurrence(engine)
    except gs.ScheduleError as error:
        print('late schedule: %s' % error.messages[0])
    else:
        raise SystemExit('the late schedule meets the recurrence')
    path.write_text(gs.emit_package(tables))


def waiting_products_package(path):
    """A package whose products all wait in the lanes' register files."""

    class WaitingScheduler(gs.Scheduler):
        def product_slot(self, product, time, lane, bypass):
            if product is None:
                return None
            ready = self.ready(product)
            if ready is None:
                return False
            for product_time in range(time - gs.PRODUCT_BYPASS - 1, ready - 1, -1):
                if (time - product_time) % self.ii and self.free(product_time, lane, product.key):
                    return product_time
            return False

    original = gs.Scheduler
    gs.Scheduler = WaitingScheduler
    try:
        engines = [gs.build_engine(lanes) for lanes in gs.LANE_RANGE]
    finally:
        gs.Scheduler = original
    for engine in engines:
        gs.check(engine)
    tables = [gs.build_tables(engine) for engine in engines]
    print('waiting products: register file entries %s' % [sum(t.entries.values()) for t in tables])
    path.write_text(gs.emit_package(tables))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lanes', type=int, nargs='*', default=list(gs.LANE_RANGE))
    parser.add_argument('--build', default=str(ROOT / 'build' / 'engine'))
    parser.add_argument('--late-pivot', action='store_true',
                        help='run a schedule with a late dependent pivot, which the assertion must catch')
    parser.add_argument('--waiting-products', action='store_true',
                        help='run a schedule in which every product waits in a register file')
    args = parser.parse_args()
    folder = Path(args.build)
    passed = failed = 0
    if args.late_pivot:
        package = folder / 'late' / 'ldl_schedule_pkg.sv'
        package.parent.mkdir(parents=True, exist_ok=True)
        late_pivot_package(package)
        binary = build(4, folder / 'late' / 'sim', package)
        ok, output = run(binary, '+case=random') if binary else (True, '')
        caught = not ok and 'pivot_recurrence' in output
        print('late pivot: %s' % ('caught by the assertion' if caught else 'NOT caught'))
        print('%d passed, %d failed' % (int(caught), int(not caught)))
        return 0 if caught else 1
    package = None
    if args.waiting_products:
        package = folder / 'waiting' / 'ldl_schedule_pkg.sv'
        package.parent.mkdir(parents=True, exist_ok=True)
        waiting_products_package(package)
        folder = folder / 'waiting'
    for lanes in args.lanes:
        binary = build(lanes, folder / ('sim%d' % lanes), package)
        if binary is None:
            failed += len(RUNS)
            continue
        for name, arguments in RUNS:
            ok, output = run(binary, arguments)
            lines = [line for line in output.splitlines() if 'admission interval' in line]
            print('LANES %d %-8s %s  %s' % (lanes, name, 'pass' if ok else 'FAIL',
                                            lines[0] if lines else ''))
            if not ok:
                print('\n'.join(output.splitlines()[-8:]))
            passed += ok
            failed += not ok
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
