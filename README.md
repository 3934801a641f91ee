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

## Targets and results

Release 1.3 figures come from the clean-checkout release run on commit
8d7d414 (`make signoff SIGNOFF_FLAGS=--release`) and its own checks. Release
2.0 figures come from the clean-checkout release run of the five levels on
commit c455f68 and the grade's own checks (runs/r14_release_2_0_release_run.rst),
which repeated every figure of the grade's row in runs/signoff.csv. The RAMs
have typical-only views, so RAM-path timing, RAM power and the IR drop are
estimates.

| target | specification | release 1.3 (960 MHz) | release 2.0 (1,080 MHz) |
|---|---|---|---|
| tone interval, four streams | at most 32 cycles | 32 cycles | 32 cycles |
| eighth (512 tones) | at most 23,040 cycles (24 us at 960 MHz) | 17,041 cycles (17.8 us) | 17,065 cycles (15.8 us) |
| logic cells | about 50,000 | 50,078 (synthesis) | 48,816 (synthesis) |
| outline | fixed at RTL freeze, die area at most 30,451 um² | L-shaped die of 24,962 um² in a 246.780 x 123.390 um box | the same outline and pins |
| starting utilization | 54% (the check allows 52.5 to 55.5%) | 55.17% with the spares, 54.57% without | 54.81% with the 69 spare groups, 54.20% without |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | +24.1 ps (func), +3.36 ns (shift) | +22.7 ps (func), +3.37 ns (shift) |
| hold at SS and FF, 8 ps | slack >= 0 | +25.2 ps (SS), +9.47 ps (FF) | +26.9 ps (SS), +9.07 ps (FF) |
| DRC, LVS, routing | clean | clean | clean |
| static IR drop | 3% per rail, 1.5% block share | VDD 0.377%, VSS 0.423% | VDD 0.42%, VSS 0.47% |
| SLVT share | at most 35% of cells | 2.07% | 3.53% |
| clock gating | at least 90% of flops | 96.24% | 96.16% |
| idle power | standard cells at most 15% of full load | 11.9% (1.73 of 14.59 mW) | 12.7% (2.09 of 16.44 mW, at 925.926 ps) |
| two-stream power | at most 45% of full load | 30.0% of standard cells, 38.1% of the whole block | 30.6% of standard cells, 38.1% of the whole block |
| pivot recurrence | at most 16 cycles | 15 cycles (worst pair) | 15 cycles |
| scan | 16 chains, full scan | 16 chains, 8,763 flops, flushed | 16 chains, 8,740 flops, flushed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passed (sign-off coverage and mutants) | passed (sign-off coverage and mutants) |


## Releases

- **1.3, commit 8d7d414, signed off.** The queue-empty interrupt
  (INT_STATUS[5], ID 0x4C444C03), built in metal only on 22 spares of release
  1.2. The clean-checkout release run of this commit gave SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3 with every own check passing; its endpoint hold compare ran in the same checkout after a make fault that commit 9f2b511 fixes. Release note: doc/release.rst; run record
  runs/r12_release_1_3_metal_only.rst; `make handoff` builds its views.
- **1.2, commit fbfa46d, signed off.** Function of 1.1 with 67 spare groups
  in the base layers.
- **1.1, commit 231decf, and 1.0, commit 48cd9a1, signed off.** 1.1 adds the
  Gram saturation event as an ECO on 1.0. `make signoff` still rebuilds and
  signs off both, and `make handoff RELEASE=1.0` (or 1.1, 1.2) builds their
  views.
- **2.0, commit c455f68, signed off.** The 1,080 MHz grade: core_clk at
  925.926 ps with the function of 1.3, in the same outline and pins, built
  from RTL with the patches in `grade1080/`: the lanes' rounding folded into
  the add, the reciprocal unit restaged in its eight cycles, the STATUS[3]
  fix and ID 0x4C444C04. The clean-checkout release run of this commit gave
  SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3 and 2.0 with every own check passing
  and make exiting 0, in 5 h 10 min. `make handoff RELEASE=2.0` built its 22
  views from that run, and their read-back checks passed. Release note:
  doc/release.rst; integration notes: doc/integration.rst, section Release
  2.0; run records runs/r13_release_2_0_first_pass.rst and
  runs/r14_release_2_0_release_run.rst.

## Open

- STATUS[3] erratum of releases 1.0 to 1.3: the flag can read 0 for one
  fabric_clk cycle at the hand-over of a packet's last Gram bank
  (doc/integration.rst, section Errata of releases 1.0 to 1.3). It stands in
  signoff/pending as eco3-status-busy-handover, and `make
  eco3-status-erratum` keeps it visible in CI. The released benches passed
  because none of them checked bit 3 in those reads. Release 2.0 fixes it.
- Release 2.0: its 16 engine draws and 16 register and queue draws ran on
  commit 9f2b511. Of their 75 survivors, the bench patch
  `grade1080/bench_survivors.patch` catches 12, and the other 63 have worked
  reasons (doc/release.rst, section Mutant survivors). Since commit c455f68
  case lane_corners also reaches every bit of lane 3's imaginary sticky OR,
  whose bits 0 to 12 no case reached before. The draws were not run again on
  the released bench, and the grade's 12 bench runs take 44 to 46 s against
  the aim of 40 s.
- The RAMs have typical-only views, so RAM-path timing, RAM power and the IR
  drop are estimates.
- Mutant survivors of every release and their reasons are listed in
  doc/release.rst, section Mutant survivors.
- The frozen check of release 1.2 compares no filler, so the stage alone
  counts the fillers it removes and adds. The kit's technology LEF has no
  OVERLAP layer, so a top built with the abstract places the notch's RAMs by
  hand. Capture-mode test patterns are not generated, and free spare flops
  are not simulated.

## Building and testing

    make ci          # the landing checks, as CI runs them (bash .ci/run: 20.1 minutes alone on commit 7cc4788)
    make place       # synthesis and layout through placement
    make signoff     # releases 1.0 to 1.3 and 2.0 to GDS, then their sign-offs and own checks, two at a time
    make eco1        # release 1.1 alone: patched copy, its synthesis and the ECO stages
    make eco2        # release 1.2 alone: the spare stage on the release 1.1 database
    make eco3        # release 1.3 alone: the metal-only stage on the release 1.2 database
    make eco3-status-erratum # the STATUS[3] check on the 1.3 copy, a listed miss
    make handoff     # the hand-off folder of release 1.3, after make signoff (RELEASE=1.0 to 1.3 or 2.0)
    make check-views # read-back checks of the hand-off views
    make grade1080   # release 2.0: its patched copy, synthesis and layout to GDS with spares
    make grade1080-signoff # release 2.0: its sign-off and own checks
    make grade1080-bench # release 2.0: the sign-off's bench at 925.926 ps

`make signoff` takes about an hour of layout for the five levels (63 minutes in
the release run of c455f68), then runs the five sign-offs two at a time at 7
threads each (5 h 10 min in all), each followed by its own
checks; three side by side overran the machine's 47 GB. `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. `make handoff` takes the parasitics and power runs of `make signoff`
and builds GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist,
SPEF, the SDC of each mode, the three power reports, the spare table and a
manifest (doc/integration.rst, section Hand-off views).

The landing checks run the model and script tests, compare generated files
with their generators, run the sign-off's lock, design, bench and mutant
checks of 1.0, 1.1 and 1.3, take 1.0 and 2.0 through global placement, prove
the placed 1.0 netlist equal to the RTL, run the early sign-off and the
floorplan and scan check on both, and run the STATUS[3] erratum check on the
1.3 copy, which passes while it fails as listed.

The project needs the `signoff` command (the sign-off), the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3 with NumPy and pytest,
Verilator, OpenROAD and KLayout. The synthesis, place-and-route, simulation
and equivalence tools, their versions and which step each runs are in
[tools/README.rst](tools/README.rst).

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the design: formats, Gram-form LDL and swaps, schedule, buffers, clocks and resets, floorplan, each release's change |
| doc/interface.rst | ports, protocols, register map, configuration queue, resets, outcomes of meeting requests |
| doc/integration.rst | outline, pins, clocks and budgets, resets and test, supply and the IR split, power, scan chains, hand-off views, errata |
| doc/release.rst | each release: commit, contents, what was run on it, its limits, and the mutant survivors |
| doc/engine.rst | the update engine's structure |
| doc/design_review.rst | review findings, fixes and the tests that cover them |
| runs/runs.rst | the run table and the record of each run that decided something |
| DEVELOPERS.md | build folder, threads, release run and landing checks |
