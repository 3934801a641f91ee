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

The RTL is frozen at commit b93681e (see below). The first full pass runs
from a clean checkout to GDS and the sign-off with `make signoff`. On that
pass (commit d77772b) the sign-off command passed every check but `record`,
which needed its first recorded row. Of the project's own checks, the static
IR drop misses the block's 1.5% design share on VSS (1.536%), so the block is
**not signed off**. That miss is listed in `signoff/pending`.

## Targets and results

| target | specification | result | from |
|---|---|---|---|
| tone interval, four streams | at most 32 cycles | 32 cycles | bench workload run, d77772b |
| eighth (512 tones) | at most 23,040 cycles (24 us) | 17,041 cycles (17.8 us) | bench workload run, d77772b |
| logic cells at LANES = 4 | about 50,000 | 49,590 | sign-off size check, d77772b |
| macro area | 5,359 um² | 5,359.4 um² | sign-off placement check, d77772b |
| starting utilization | 54% | 54.5% at the floorplan, 56.6% final (over the L-shaped core) | layout flow, d77772b |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | +33.9 ps (func), +3.1 ns (shift) | sign-off, d77772b |
| hold at SS and FF, 8 ps | slack >= 0 | +24.0 ps (SS), +9.8 ps (FF) | sign-off, d77772b |
| DRC, LVS, routing | clean | 0 router and 0 DRC violations, LVS passes | sign-off, d77772b |
| SLVT share | at most 35% of cells | 8.3% | `make check-slvt`, d77772b |
| clock gating | at least 90% of flops | 97.7% | `make check-clock-gating`, d77772b |
| static IR drop | 3% per rail | VDD 1.237%, VSS 1.536% | sign-off ir check, d77772b |
| IR drop, block share | 1.5% per rail | VSS over by 0.036 points | `make check-ir-share`, d77772b |
| pivot recurrence | at most 16 cycles | 15 cycles (worst pair) | schedule generator, 801d5d0 |
| idle standard-cell power | at most 15% of full load | 13.3% (2.01 of 15.14 mW) | `make check-power`, d77772b |
| two-stream standard-cell power | at most 45% of full load | 31.2% (4.72 of 15.14 mW) | `make check-power`, d77772b |
| scan | 16 chains, full scan | 16 chains, 8,756 scan flops, flushed | `make check-scan`, d77772b |

Power is at the typical corner with the testbench's activity. The RAMs have
typical-only timing and power views, so every figure on a RAM path, the RAM
power (75.8 mW of the 90.8 mW total) and the IR drop are estimates.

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
| core | die inset 1.08 um, 23,992 um² |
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
