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
which repeated every figure of the grade's row in runs/signoff.csv. Release
2.1 figures come from the clean-checkout release run of its level alone
(`make ahb-signoff SIGNOFF_FLAGS=--release`) and its own checks
(runs/r15_release_2_1_register_port_reset.rst). The RAMs have typical-only
views, so RAM-path timing, RAM power and the IR drop are estimates.

| target | specification | release 1.3 (960 MHz) | release 2.0 (1,080 MHz) | release 2.1 (1,080 MHz) |
|---|---|---|---|---|
| tone interval, four streams | at most 32 cycles | 32 cycles | 32 cycles | 32 cycles |
| eighth (512 tones) | at most 23,040 cycles (24 us at 960 MHz) | 17,041 cycles (17.8 us) | 17,065 cycles (15.8 us) | 17,065 cycles (15.8 us) |
| logic cells | about 50,000 | 50,078 (synthesis) | 48,816 (synthesis) | 48,839 (synthesis) |
| outline | fixed at RTL freeze, die area at most 30,451 um² | L-shaped die of 24,962 um² in a 246.780 x 123.390 um box | the same outline and pins | the same outline and pins |
| starting utilization | 54% (the check allows 52.5 to 55.5%) | 55.17% with the spares, 54.57% without | 54.81% with the 69 spare groups, 54.20% without | 54.83% with the 69 spare groups, 54.21% without |
| setup at SS, 5% OCV, 30 ps | slack >= 0 | +24.1 ps (func), +3.36 ns (shift) | +22.7 ps (func), +3.37 ns (shift) | +24.2 ps (func), +3.36 ns (shift) |
| hold at SS and FF, 8 ps | slack >= 0 | +25.2 ps (SS), +9.47 ps (FF) | +26.9 ps (SS), +9.07 ps (FF) | +23.9 ps (SS), +9.44 ps (FF) |
| DRC, LVS, routing | clean | clean | clean | clean |
| static IR drop | 3% per rail, 1.5% block share | VDD 0.377%, VSS 0.423% | VDD 0.42%, VSS 0.47% | VDD 0.51%, VSS 0.48% |
| SLVT share | at most 35% of cells | 2.07% | 3.53% | 2.72% |
| clock gating | at least 90% of flops | 96.24% | 96.16% | 96.14% |
| idle power | standard cells at most 15% of full load | 11.9% (1.73 of 14.59 mW) | 12.7% (2.09 of 16.44 mW, at 925.926 ps) | 12.6% (2.09 of 16.57 mW, at 925.926 ps) |
| two-stream power | at most 45% of full load | 30.0% of standard cells, 38.1% of the whole block | 30.6% of standard cells, 38.1% of the whole block | 30.5% of standard cells, 38.0% of the whole block |
| pivot recurrence | at most 16 cycles | 15 cycles (worst pair) | 15 cycles | 15 cycles |
| scan | 16 chains, full scan | 16 chains, 8,763 flops, flushed | 16 chains, 8,740 flops, flushed | 16 chains, 8,745 flops, flushed |
| first access after the fabric reset | no transfer completes while the registers are in reset; an access in the first cycle after the reset takes effect | lost when the bus ends its address phase at the first or second edge (erratum) | lost, as in 1.3 (erratum) | held by ahb_hreadyout from a flop and completed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passed (sign-off coverage and mutants) | passed (sign-off coverage and mutants) | passed (sign-off coverage and mutants) |


## Releases

- **2.1, commit 09c691f, signed off at its own level.** The 1,080 MHz grade
  with the register port mended at the release of fabric_rst_n: a transfer
  that the bus ends in the first two fabric_clk cycles after the rise is held
  by ahb_hreadyout from a flop and completed, where releases 1.0 to 2.0 drop
  it (doc/integration.rst, section Errata of releases 1.0 to 2.0). ID
  0x4C444C05, built from RTL with the patches in `grade1080_ahb/` on top of
  those of 2.0, in the same outline and pins. The clean-checkout release run
  of its level (`make ahb-signoff SIGNOFF_FLAGS=--release`, with the locked
  limits beside it) gave SIGNOFF PASS with every own check passing
  (2 h 35 min), and `make handoff RELEASE=2.1` built its 22 views, whose
  read-back checks passed. A release run of all six levels on this commit
  has not been made yet. Release note: doc/release.rst; run
  record runs/r15_release_2_1_register_port_reset.rst.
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

- Release 2.1 is signed off at its own level only. `make signoff` of all six
  levels from one clean checkout of its commit has not been run, and it will
  take longer than the 5 h 10 min of the five-level run.
- Release 2.1's 12 bench runs took 50 s in its release run (49 s in an
  earlier clone of the same commit), against the aim of 40 s that keeps the
  gate-level and mutant checks short (the 2.0 bench takes 44 to 46 s).
- Erratum of releases 1.0 to 2.0 at the fabric reset release: a transfer that
  the bus ends at the first or second fabric_clk edge after fabric_rst_n
  rises is lost, and ahb_hreadyout falls between edges. It stands in
  signoff/pending as ahb-reset-first-access, and `make ahb-reset-erratum`
  (the 2.1 bench on the 2.0 copy) keeps it visible in CI. Release 2.1 fixes
  it. The 2.1 bench is a zero-delay simulation and cannot show the hold
  flop's recovery window.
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

    make ci          # the landing checks, as CI runs them (bash .ci/run: 22.4 minutes on commit 6b23f8d, beside a layout run)
    make place       # synthesis and layout through placement
    make signoff     # releases 1.0 to 1.3, 2.0 and 2.1 to GDS, then their sign-offs and own checks, two at a time
    make eco1        # release 1.1 alone: patched copy, its synthesis and the ECO stages
    make eco2        # release 1.2 alone: the spare stage on the release 1.1 database
    make eco3        # release 1.3 alone: the metal-only stage on the release 1.2 database
    make eco3-status-erratum # the STATUS[3] check on the 1.3 copy, a listed miss
    make handoff     # the hand-off folder of release 1.3, after make signoff (RELEASE=1.0 to 1.3, 2.0 or 2.1)
    make check-views # read-back checks of the hand-off views
    make grade1080   # release 2.0: its patched copy, synthesis and layout to GDS with spares
    make grade1080-signoff # release 2.0: its sign-off and own checks
    make grade1080-bench # release 2.0: the sign-off's bench at 925.926 ps
    make ahb         # release 2.1: its patched copy, synthesis and layout to GDS with spares
    make ahb-signoff # release 2.1: its sign-off and own checks
    make ahb-bench   # release 2.1: the sign-off's bench at 925.926 ps
    make ahb-reset-erratum # the first-access check on the 2.0 copy, a listed miss

`make signoff` takes about an hour of layout for the five levels (63 minutes in
the release run of c455f68), then runs the five sign-offs two at a time at 7
threads each (5 h 10 min in all), each followed by its own
checks; three side by side overran the machine's 47 GB. `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. `make handoff` takes the parasitics and power runs of `make signoff`
and builds GDS, abstract LEF, Liberty at SS, TT and FF, the final netlist,
SPEF, the SDC of each mode, the three power reports, the spare table and a
manifest (doc/integration.rst, section Hand-off views).

The landing checks run the model and script tests and compare generated
files with their generators. They hold the RTL and bench sources of releases
1.0 to 2.0 to those they were signed off with (`released_sources.sha256`),
so those levels run only their lock and design checks, model tests, vectors
and unit benches. Releases 2.0 and 2.1 each run the sign-off's lock, design,
bench and mutant checks, go through global placement, have the placed
netlist proved equal to their RTL, and run the early sign-off and the
floorplan and scan check, as does release 1.0 from its placement. The
STATUS[3] and first-access erratum checks pass while they fail as listed.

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
