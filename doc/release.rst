Release 1.0
===========

Release 1.0 of the LDL preprocessor is commit 48cd9a1 (tag ``v1.0``). It is
the full-size block at LANES = 4, hardened flat on ASAP7 at 960 MHz inside
the L-shaped outline that was fixed at RTL freeze, and it is signed off.

Contents
--------

The commit holds the RTL and its testbench, the bit-exact model and the
vectors it writes, the constraints of the func and shift modes, the
synthesis, floorplan, placement, clock tree, routing, ECO, leakage-recovery
and final stages, the sign-off configuration with the locked limits, the own
checks, the documents and the run records. ``make handoff`` builds the
views for the top from that commit:

.. list-table::
   :header-rows: 1

   * - view
     - file in the hand-off folder
   * - GDS, the kit's cells merged, the RAMs left without layout as the kit
       ships them
     - ldl_preprocessor.gds
   * - abstract LEF, notch free on every layer, L outline as an OVERLAP
       polygon, supply pins on the M7 straps
     - ldl_preprocessor.lef
   * - Liberty at SS, TT and FF, from the routed block with the sign-off's
       parasitics, one session a corner
     - ldl_preprocessor_SS.lib, _TT.lib, _FF.lib
   * - final netlist, and a copy with supply pins for the top's LVS
     - ldl_preprocessor.v, ldl_preprocessor_pg.v
   * - SPEF of each corner (the kit has one set of extraction rules, so the
       three are equal)
     - ldl_preprocessor_SS.spef, _TT.spef, _FF.spef
   * - SDC of each mode
     - ldl_preprocessor_func.sdc, ldl_preprocessor_shift.sdc
   * - power reports of the full-load, two-stream and idle runs, each with
       whole-block and standard-cell figures
     - power/
   * - manifest of every file, with its commit, size and checksum
     - MANIFEST.txt

What was run on it
------------------

A fresh clone of commit 48cd9a1, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt
synthesis and every layout stage to GDS (about 20 minutes on 8 threads, the
leakage stage 12 of them), then ran the sign-off with the release bars and
the own checks:

::

   PASS  routing      5 of 5 items passed, 779 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   IR SHARE PASS
   SCAN FLUSH PASS: 16 chains, 8756 scan flops, 698 shift cycles at 100 MHz
   SLVT SHARE PASS: 2.09% of 56210 cells, limit 35%
   CLOCK GATING PASS: 97.71% of 8764 flops behind a clock gate, at least 90% required
   XCHECK PASS
   POWER FIGURES PASS: idle 11.8% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/flow/6_final.odb, slow corner

The floorplan check and the clock tree report at the other corners and on
the tree stage's database passed too, and ``make signoff`` exited 0. Its
final DEF and netlist are byte for byte those of the working tree's build of
the same commit.

In the same checkout, ``make handoff`` built the 21 files of the hand-off
folder (manifest: commit 48cd9a1, clean), and the read-back checks passed:

::

   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.242 ps from the sign-off's setup slack at SS, same endpoint
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

The main figures of the release are setup +23.9 ps (func, SS) and +3.36 ns
(shift), hold +25.2 ps (SS) and +9.5 ps (FF), static drop 0.377% (VDD) and
0.423% (VSS), and 46.46 mW on the sign-off's total for the workload run.
The run record Closure sign-off and release has the rest, with the worst
paths. The power summaries in the hand-off folder give the sign-off's
totals, whose macro line holds the specification's 28 mW static-drop
allowance; ``make check-power`` gives the whole block with the RAMs at their
Liberty power, which the specification's shares are judged on.

CI (``.ci/run``) passes on the commit that carries this note.

Limits of the release
---------------------

The RAMs have typical-only views, so every RAM-path timing figure, the RAMs'
power and the IR drop are estimates. One mutant of the lane's saturation
compare survives because no input can reach it (README, section Status).
The router's LEF reader drops the abstract's OVERLAP outline, since the kit's
technology LEF has no OVERLAP layer. Capture-mode test patterns are not part
of the release.
