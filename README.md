# LDL preprocessor

The LDL preprocessor is the MIMO triangular preprocessor of a Wi-Fi 7
access-point receiver. One instance serves one 40 MHz eighth of a 320 MHz
channel: it takes the channel estimates of four receive antennas and up to
four spatial streams on each of 512 tones, forms the regularized Gram matrix
of every tone, factors it as L·D·L^H in Gram form, and applies adjacent
symmetric pivot swaps so that each stream in turn is last. The detector gets
one 256-bit factor set per stream and tone. The block is hardened flat on
ASAP7 at 960 MHz, with about 50,000 logic cells, two 64x256 Gram RAMs and
eight 128x64 factor RAMs, inside an L-shaped outline whose top-right corner is
left to the channel estimator's SRAM stack.

![Routed layout](doc/images/routed.png)

## Status

**Signed off.** The RTL is frozen at commit b93681e (see below). `make
signoff` from a clean checkout of commit 127d7af rebuilt every stage to GDS
and gave **SIGNOFF PASS** (29 checks pass; frozen, antenna, rebuilt, levels
and faults have nothing to judge), with figures equal to those recorded in
`runs/signoff.csv`, and the project's own checks that it runs after the
sign-off passed (floorplan, IR share, scan flush, SLVT share, clock gating,
power figures, clock tree). The layout is the one of commit 471b8c8; the
commits after it change documents and CI scripts only. No item is
pending.

## Targets and results

All figures come from the layout of commit 471b8c8, its sign-off run that
recorded `runs/signoff.csv` and the own checks on the same build, unless a
row names another source.

| target | specification | result | from |
|---|---|---|---|
| tone interval, four streams | at most 32 cycles | 32 cycles | bench workload run |
| eighth (512 tones) | at most 23,040 cycles (24 us) | 17,041 cycles (17.8 us) | bench workload run |
| logic cells at LANES = 4 | about 50,000 | 49,590 | sign-off size check |
| macro area | 5,359 um² | 5,359.4 um² | sign-off placement check |
| starting utilization | 54% | 54.55% at the floorplan, 56.5% final (over the L-shaped core) | `make check-floorplan`, layout flow |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | +31.0 ps (func), +3.34 ns (shift) | sign-off slack |
| hold at SS and FF, 8 ps | slack >= 0 | +24.9 ps (SS), +8.8 ps (FF) | sign-off slack |
| clocks | built tree, clock slew at TT <= 60 ps | latency 229 ps, skew 28.3 ps, port skew 16.1 ps, slew 34.9 ps | sign-off clocks |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS passes | sign-off |
| static IR drop | 3% per rail | VDD 0.998%, VSS 1.103% | sign-off ir |
| IR drop, block share | 1.5% per rail | both rails within | `make check-ir-share` |
| SLVT share | at most 35% of cells | 10.05% | `make check-slvt` |
| clock gating | at least 90% of flops | 97.71% | `make check-clock-gating` |
| idle standard-cell power | at most 15% of full load | 14.2% (2.17 of 15.27 mW) | `make check-power` |
| two-stream standard-cell power | at most 45% of full load | 31.9% (4.88 of 15.27 mW) | `make check-power` |
| pivot recurrence | at most 16 cycles | 15 cycles (worst pair) | schedule generator, 801d5d0 |
| scan | 16 chains, full scan | 16 chains, 8,756 scan flops, flushed | `make check-scan` |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.2% and 98.9%; 93.3% and 100% | sign-off coverage and mutants |

Power is at the typical corner with the testbench's activity (91.1 mW in the
workload run). The RAMs have typical-only timing and power views, so every
figure on a RAM path, the RAM power (75.8 mW) and the IR drop are estimates.
The idle share has little margin: 1.39 mW of its 2.17 mW is leakage.

## RTL freeze

The RTL is frozen at commit b93681e with LANES = 4. From here on an RTL
change needs a reason from a report, a review or a failing test. The outline
that 54% utilization gives, computed by the floorplan stage from the frozen
netlist:

| figure | value |
|---|---|
| die bounding box | 246.780 x 123.390 um (2:1) |
| notch (top right) | 111.078 x 49.410 um (45.0% x 40.0%) |
| die area (L-shaped) | 24,962 um² |
| core | die inset 1.08 um, 24,167 um² |
| cell area it was computed from | 7,718.4 um² (flops counted as scan flops) |
| macro area | 5,359.4 um² |

The sign-off reports utilization over the core's bounding box (46.1%), which
includes the notch.

## Building and testing

    make ci          # the landing checks, as CI runs them (about 8 minutes)
    make place       # synthesis and layout through placement
    make signoff     # every stage to GDS, then the sign-off and the own checks
    make handoff     # GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC

The landing checks run the model and script tests, compare generated files
with their generators, run the sign-off command's lock, design, bench and
mutant checks, take the layout through global placement, prove the placed
netlist equal to the RTL, run the sign-off's early checks on the placed
layout and hold it to the floorplan and scan targets.

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy and pytest,
Verilator, OpenROAD and KLayout. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design: formats, Gram-form LDL and swaps, schedule, buffers, clocks and resets, floorplan |
| doc/interface.rst | ports, protocols, register map, configuration queue, resets, outcomes of meeting requests |
| doc/integration.rst | outline, pins, clocks and budgets, power grid and the IR split |
| doc/engine.rst | the update engine's structure |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/runs.rst | the run table and the record of each run that decided something |
