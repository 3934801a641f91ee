Releases
========

Each release of the LDL preprocessor is one commit, signed off from a clean
checkout of it. The latest comes first.

Release 2.1
-----------

Release 2.1 is commit 09c691f. It is release 2.0 with the register port
mended at the release of fabric_rst_n (LDL preprocessor specification,
section Release 2.1: the register port at the fabric reset release): a
transfer that the bus ends at the first or second fabric_clk edge after the
rise is held by ahb_hreadyout, which now comes from a flop, and completed
once the registers are out of reset. Its ID is 0x4C444C05. It is a new mask
set, built from RTL at the grade's clocks, with the ports, pins, pin order,
outline, supply and RAMs of release 2.0.

Contents
~~~~~~~~

The commit holds releases 1.0 to 2.0 as they were, with their RTL, patches
and benches held to the sources they were signed off with by the landing
checks (``released_sources.sha256``), and adds:

* grade1080_ahb/regs.patch on top of the release 2.0 copy: every address
  phase captured in flops without reset, the read's register index included,
  a hold flop that fabric_rst_n clears and that drives ahb_hreadyout low from
  an address phase in the reset window up to the first edge with the
  registers out of reset, and the ID. It adds 16 cells to the register block
  (232 against 216 at synthesis);
* grade1080_ahb/bench.patch, which only adds cases and checks to the
  fabric_reset run and the ahb_hrdata monitor (LDL preprocessor
  specification, section Release 2.1, Verification);
* its constraints (constraints/func_1080_ahb.sdc, which differs from the
  grade's functional mode only in the written reason for fabric_rst_n), its
  layout settings (flow/config_1080_ahb.mk) and make include
  (grade1080_ahb.mk), which run the grade's stages and spare stage on its
  netlist;
* the sign-off configuration ldl_preprocessor_1080_ahb, with the raw reset's
  path to the hold flop as a crossing of its own, its [frozen] table on the
  release 2.0 routed database and two planted faults that bring back the
  2.0 logic;
* the hand-off of release 2.1 (``make handoff RELEASE=2.1``), and ``make
  ahb-reset-erratum``, the 2.1 bench on the 2.0 copy, a listed miss.

What was run on it
~~~~~~~~~~~~~~~~~~

A fresh clone of commit 09c691f, with an empty build folder and the locked
limits beside it, ran ``make ahb-signoff SIGNOFF_FLAGS=--release``. It
rebuilt the layouts of release 2.0, whose routed database the frozen check
reads, and of release 2.1, then signed off the level at 7 threads, in
2 h 35 min in all, with a landing-check run beside its layouts (run record
Release 2.1: the register port at the fabric reset release):

::

   SIGNOFF PASS ldl_preprocessor_1080_ahb: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed, so every figure equals the level's row in
runs/signoff.csv: setup +24.2 ps (func at SS, 925.926 ps) and +3.36 ns
(shift), hold +23.9 ps at SS and +9.44 ps at FF, 8,396.9 um² of cells,
48,839 cells after synthesis, a static drop of 0.51%, and a bench eighth of
17,065 cycles at a tone interval of 32. The frozen check held ports, pins,
pin order and outline to the release 2.0 routed database, and both faults
were caught by the fabric_reset run. The own checks gave:

::

   PASS start utilization      54.83% with the spares, 54.21% without (cells 7741.4, 1255 spare and tie cells 149.3, macros 5359.4, core 24166.9 um2)
   PASS scan chains            16 chains of 219 to 569 flops, 8745 flops, 138 spare flops off the chains
   SPARES PASS: 69 groups of 1255 cells, exactly their masters, inputs on their own tie nets, outputs open, every placed cell within 19.90 um of a group
   LANES 4: II 32, latency 147, S 5, lanes 78% busy, reciprocal 50% busy, worst pivot recurrence 15, ...
   worst rail    0.514 %  (ok, block share 1.5 %)
   IR SHARE PASS
   SCAN FLUSH PASS: 16 chains, 8745 scan flops, 138 spare flops off the chains, 697 shift cycles at 100 MHz
   SLVT SHARE PASS: 2.72% of 56520 cells, limit 35%
   CLOCK GATING PASS: 96.14% of 8892 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   POWER FIGURES PASS: idle 12.6% (standard cells), two-stream 30.5% (standard cells) and 38.0% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/grade1080_ahb/spares/flow/6_final.odb (slow, typical and fast corner)

In the same checkout ``make handoff RELEASE=2.1`` built the 22 files of
the release 2.1 hand-off (manifest: release 2.1, commit 09c691f, clean), and
its read-back checks passed:

::

   HANDOFF PASS: 22 files in build/grade1080_ahb/spares/flow/handoff
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.263 ps from the sign-off's setup slack at SS, the sign-off's endpoint -0.133 ps
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

``make ahb-reset-erratum`` in the same checkout ran the 2.1 bench on the
2.0 copy and gave the listed miss: 70 errors, every one matched by the miss's pattern.

The level alone is signed off here. Releases 1.0 to 2.0 are held to the
sources they were signed off with by the landing checks, and a release run
of all six levels from one checkout of this commit has not been made.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

The RAMs have typical-only views, so RAM-path timing, RAM power and the
static drop are estimates, as in every release. The bench is a zero-delay
simulation: it cannot show the hold flop's recovery window at the release,
nor skew between the manager and the block. No release case writes CONTROL or
checks the contents of a QUEUE entry, and none releases the reset with
test_mode at 1. The 12 bench runs took 50 s in the release run, against the
aim of 40 s. Spare flops that are still free are not simulated.

Release 2.0
-----------

Release 2.0 is commit c455f68. It is the 1,080 MHz grade of the block
(LDL preprocessor specification, section Release 2.0: a 1,080 MHz speed
grade): core_clk at 925.926 ps with the function, register map, ports, pins,
outline and RAMs of release 1.3, the STATUS[3] fix and ID 0x4C444C04. It is a
new mask set, built from RTL, with the spares of release 1.2 in its base
layers.

Contents
~~~~~~~~

The commit holds releases 1.0 to 1.3 as they were and adds:

* the patches in grade1080/ on top of the release 1.3 copy: the lanes'
  rounding folded into the add, the reciprocal unit restaged within its eight
  cycles, the STATUS[3] fix and the ID, and three bench patches that only add
  checks and cases (the STATUS[3] check, the ID, and the cases asked for by
  the grade's mutant survivors);
* the grade's constraints (constraints/func_1080.sdc, which differs from the
  1.x functional mode in the period alone), its layout settings
  (flow/config_1080.mk) and make include (grade1080.mk), which run the 1.0
  stages and the release 1.2 spare stage on the grade's netlist;
* the sign-off configuration ldl_preprocessor_1080, with its [frozen] table
  on the release 1.3 routed database and five planted faults;
* the hand-off of release 2.0 (``make handoff RELEASE=2.0``), with the
  views of release 1.3 at the grade's period and its own spare table.

What was run on it
~~~~~~~~~~~~~~~~~~

A fresh clone of commit c455f68, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt
the five layouts in 63 minutes and signed off the five configurations two at
a time at 7 threads, in 5 h 10 min in all (run record Release 2.0: the
five-level release run):

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_1080: 31 passed; not applicable: antenna, rebuilt, levels

Every level's record check passed, so every figure equals its row in
runs/signoff.csv. For the grade these are setup +22.7 ps (func at SS,
925.926 ps) and +3.37 ns (shift), hold +9.07 ps at FF, 8,346.6 um² of cells
and a static drop of 0.47%. The frozen check held ports, pins, pin order
and outline to the release 1.3 routed database, and each of the grade's five
faults was caught by its named check. The own checks of the grade gave:

::

   PASS start utilization      54.81% with the spares, 54.20% without
   SPARES PASS: 69 groups of 1253 cells, exactly their masters, ...
   LANES 4: II 32, latency 147, S 5, ..., worst pivot recurrence 15
   IR SHARE PASS (VDD 0.421 %, VSS 0.471 %, block share 1.5 %)
   SCAN FLUSH PASS: 16 chains, 8740 scan flops, 138 spare flops off the chains, 697 shift cycles at 100 MHz
   SLVT SHARE PASS: 3.53% of 56170 cells, limit 35%
   CLOCK GATING PASS: 96.16% of 8886 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   POWER FIGURES PASS: idle 12.7% (standard cells), two-stream 30.6% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/grade1080/spares/flow/6_final.odb (slow, typical and fast corner)

The power runs ran the bench at 925.926 ps. The endpoint hold compare of 1.3 ran inside the make on its fixed target
(HOLD COMPARE PASS at the slow and the fast corner, 33,370 endpoints not
reached by the change, largest change 0.002 ps), and ``make
eco3-status-erratum`` in the same checkout gave the listed miss of the 1.x
erratum (STATUS 0x00000001 in read 4). The own checks of 1.0,
1.1 and 1.2 passed with the figures of their releases, and ``make signoff``
exited 0.

In the same checkout ``make handoff RELEASE=2.0`` built the 22 files of the
release 2.0 hand-off (manifest: release 2.0, commit c455f68, clean), and its
read-back checks passed:

::

   HANDOFF PASS: 22 files in build/grade1080/spares/flow/handoff
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.096 ps from the sign-off's setup slack at SS, the sign-off's endpoint +0.071 ps
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

The Liberty view at SS finds its worst endpoint 0.096 ps below the
sign-off's, at a near-tie endpoint of the same accumulator; at the
sign-off's own endpoint it reads 0.071 ps more. The hand-off and the view
checks ran beside the sign-offs of 1.2 and 1.3, which they do not read.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

The RAMs have typical-only views, so RAM-path timing, RAM power and the
static drop are estimates, as in every release. The mutant draws of the
grade ran on the bench of commit 9f2b511, and their 75 survivors are in
section Mutant survivors (12 caught by the later bench patch, 63 with worked
reasons). They were not run again on the released bench. The grade's 12
bench runs take 44 to 46 s against the aim of 40 s. Spare flops that are
still free are not simulated.

Release 1.3
-----------

Release 1.3 is commit 8d7d414. It adds the queue-empty interrupt
(INT_STATUS[5] and INT_ENABLE[5], ID 0x4C444C03, doc/interface.rst) to
release 1.2 as a metal-only change on 22 of its spares (LDL preprocessor
specification, section Release 1.3: queue-empty interrupt in metal only).
Every cell of 1.2 keeps its place, and only the masks of M2, V1, V2, M3, V3
and M4 change.

Contents
~~~~~~~~

The commit holds releases 1.0 to 1.2 as they were and adds:

* the patches in eco3/ (RTL, model, vectors, bench and tests) on top of the
  release 1.1 copy, and the gate list eco3/spare_gates.csv that maps the
  change onto spare masters;
* the metal-only stage (eco3.mk, flow/metal_*.tcl and scripts/metal_*.py),
  which connects the spares, routes the 45 changed nets with every other wire
  held and splices them into the 1.2 database;
* the sign-off configuration ldl_preprocessor_eco3 with its [frozen] table on
  the 1.2 database, its goals and two planted faults;
* the own checks of the change: the hold estimate before the route and the
  endpoint hold compare after it, the layer compare of the two GDS files, and
  the used-spare options of the spare, scan-flush, clock-gating and floorplan
  checks;
* the mutant draws restricted to the registers and the queue
  (``make mutants-queue-empty``) and the cases they asked for;
* the hand-off of release 1.3, which adds the mask list and the order of
  every scan chain to the views of 1.2.

What was run on it
~~~~~~~~~~~~~~~~~~

A fresh clone of commit 8d7d414, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` alone. It
rebuilt the four layouts in 26 minutes and signed off the four
configurations two at a time at 7 threads:

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of 1.3 equals its row in runs/signoff.csv. The frozen check
found only metal and vias changed, from V4 up nothing, and the goals met
exactly: no cell added, removed, moved or resized, and 45 nets rerouted. Both
planted faults were caught. The own checks of 1.3 gave:

::

   PASS start utilization      55.17% with the spares, 54.57% without
   SPARES PASS: 67 groups of 1216 cells, exactly their masters, 22 used spares with a live input and a load, ...
   METAL TIMING PASS: 56 rows, every hold slack positive
   GDS COMPARE PASS: ... 6 of 38 layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing)
   IR SHARE PASS (VDD 0.377 %, VSS 0.423 %)
   SLVT SHARE PASS: 2.07% of 57674 cells, limit 35%
   CLOCK GATING PASS: 96.24% of 8903 flops behind a clock gate, free spare flops counted as ungated, at least 90% required
   XCHECK PASS
   SCAN FLUSH PASS: 16 chains, 8763 scan flops, 2 used spare flops on the chains, 132 free spare flops off the chains, 700 shift cycles at 100 MHz
   CLOCK TREE PASS: 2 clocks with a built tree in build/eco3/flow/6_final.odb (slow, typical and fast corner)
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   HOLD COMPARE PASS (slow and fast: 33370 endpoints not reached by the change, largest change 0.002 ps, tolerance 0.018 ps)

The own checks of 1.0, 1.1 and 1.2 passed with the figures of their
releases. ``make signoff`` itself exited 2: the endpoint hold compare ran in
the make of the 1.3 own checks, where its prerequisite matched a rule of the
1.0 flow and make began to rebuild 1.0 in the 1.3 folder. That rebuild was
stopped before it reached the 1.3 final files, and the compare was then run
in the same checkout with the 1.3 database marked as up to date; its recipe
at 8d7d414 is the one that commit 9f2b511 calls from a make of its own (run
record Release 1.3, section Clean-checkout release runs). In the same
checkout ``make handoff`` built the 24 files of the release 1.3 hand-off
(manifest: release 1.3, commit 8d7d414, clean), and its read-back checks
passed:

::

   HANDOFF PASS: 24 files in build/eco3/flow/handoff
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.234 ps from the sign-off's setup slack at SS, same endpoint
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

Setup (+24.1 ps func at SS, +3.36 ns shift), hold (+9.47 ps at FF), the static
drop and the power shares are those of release 1.2. Three earlier release
runs, on commits 15af55b, 97c3f94 and 9d909bf, ended with their sessions or
failed because ``make signoff`` did not build the 1.3 synthesis (fixed in
9d909bf); the run record has them.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

Those of release 1.2 hold. STATUS[3] can read 0 for one fabric_clk cycle at
the hand-over of a packet's last Gram bank, as in every 1.x release (LDL
preprocessor integration notes, section Errata of releases 1.0 to 1.3); the
check that shows it is a listed miss (``make eco3-status-erratum``), and
release 2.0 fixes it. Spare flops that are still free are not simulated.

Release 1.2
-----------

Release 1.2 is commit fbfa46d. It has the function of release 1.1 (ID
0x4C444C02) and adds 67 groups of spare cells, 1,082 spare cells and 134 tie
cells, to the base layers of the release 1.1 routed database, so that later
changes can be made in metal only (LDL preprocessor specification, section
Release 1.2: spare cells). The outline, pins, ports, budgets, the clock tree,
every start cell's place and every wire of 1.1 are kept.

Contents
~~~~~~~~

The commit holds releases 1.0 and 1.1 as they were, so make still rebuilds
and signs off both databases, and adds beside them:

* the spare stage (eco.mk and flow/spare_plan.tcl, flow/spare_place.tcl,
  flow/spare_route.tcl, flow/spare_import.tcl, scripts/splice_def.py, with
  the final step of 1.0), which writes the spare table;
* the sign-off configuration ldl_preprocessor_eco2, with its [frozen] table
  on the 1.1 database, the stage's goals and two planted faults;
* the own spare check (scripts/check_spares.py) and the spare options of the
  scan flush, clock-gating and floorplan checks;
* the release 1.1 findings: a saturation packet that catches the low-bit
  mutants of the compares, and the patched copy's unit and engine benches
  (``make eco1-unit-tests``);
* the hand-off of release 1.2 (``make handoff``), which adds the spare table
  to the views of release 1.0.

What was run on it
~~~~~~~~~~~~~~~~~~

A fresh clone of commit fbfa46d, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release`` in 82 minutes.
It synthesized both sources, rebuilt the 1.0 database, the ECO of 1.1 and the
spare stage of 1.2 (each final DEF byte for byte the working tree's), then
ran the three sign-offs two at a time at 7 threads, each followed by its own
checks. Memory peaked at 38 GB. For ldl_preprocessor_eco2:

::

   PASS  frozen       8 of 8 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 250 s
   PASS  lvs          7 of 7 items passed, 313 s
   PASS  faults       2 of 2 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1342 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check found no change to ports, pins, pin order, outline,
placement, clock tree or netlist beyond the spares, and counted 1,149 cells
added, none removed, resized or moved, and 67 nets rerouted, each exactly its
goal. Its faults check caught both planted faults: a spare input moved to a
net of the AHB registers (the spare check exited with 2) and a start cell
moved by one site (frozen:placement). On the 1.2 database and the patched
sources, the own checks gave:

::

   PASS start utilization      55.17% with the spares, 54.57% without (cells 7828.2, 1216 spare and tie cells 144.3, macros 5359.4, core 24166.9 um2)
   SPARES PASS: 67 groups of 1216 cells, exactly their masters, inputs on their own tie nets, outputs open, every placed cell within 19.79 um of a group
   IR SHARE PASS
   SLVT SHARE PASS: 2.07% of 57674 cells, limit 35%
   CLOCK GATING PASS: 96.21% of 8903 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   SCAN FLUSH PASS: 16 chains, 8761 scan flops, 134 spare flops off the chains, 700 shift cycles at 100 MHz
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/eco2/flow/6_final.odb, slow corner

The own checks of releases 1.0 and 1.1 passed on their databases with the
figures of their sections below, and ``make signoff`` exited 0. In the same
checkout ``make handoff`` built the 22 files of the release 1.2 hand-off
(manifest: release 1.2, commit fbfa46d, clean), and its read-back checks
passed:

::

   HANDOFF PASS: 22 files in build/eco2/flow/handoff
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.234 ps from the sign-off's setup slack at SS, same endpoint
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

The main figures of release 1.2 equal those of release 1.1: setup +24.1 ps
(func, SS) and +3.36 ns (shift), hold +25.2 ps (SS) and +9.5 ps (FF), the
same static drop and the same power shares. No hold figure moved at SS, TT or
FF in either mode. The run record Release 1.2: spare cells in the base layers
has the plan against the specification, the timing and power of both releases
and what failed on the way.

A first release run, of commit 84911b4, signed off three configurations side
by side at 5 threads each. At their peaks they needed more than the machine's
47 GB, and the kernel killed the sign-off of ldl_preprocessor, so make
signoff now runs two at a time.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

Those of release 1.1 hold. The frozen check compares no filler, so the
fillers that the stage takes out (5,390) and adds (813) are counted by the
stage alone. The cases of the spare review that need a used spare (its clock,
its hold and its place in a chain) run in release 1.3. The reach of the spare
groups is measured to a group's centre.

Release 1.1
-----------

Release 1.1 is commit 231decf. It adds the Gram saturation event to release
1.0: INT_STATUS[4] (gram_saturated) with its enable INT_ENABLE[4], ahb_irq
including it, and ID 0x4C444C02 (LDL preprocessor interface, section
Registers). It was built as a functional ECO on the routed database of
release 1.0, so the outline, pins, ports, budgets and every start cell's place
are those of 1.0.

Contents
~~~~~~~~

The commit holds release 1.0 unchanged, so make still rebuilds and signs off
the 1.0 database, and adds the change beside it:

* the patches in eco/ to the RTL, the model, the testbench with its two new
  runs (``saturation`` and ``saturation_resets``) and the vectors, which make
  applies to a copy of the sources under build/eco1/tree;
* the ECO stages (eco.mk and flow/eco_import.tcl, flow/eco_place.tcl,
  flow/eco_route.tcl, with the repair and final steps of 1.0) and the patch
  finder scripts/eco_patch.py;
* the sign-off configuration ldl_preprocessor_eco1, with its [frozen] table
  on the 1.0 database, the ECO's goals and two planted faults;
* the hand-off of release 1.1 from the ECO database (``make handoff``), whose
  views are those of the table under release 1.0, with power reports that
  lead with the whole block and the standard cells.

What was run on it
~~~~~~~~~~~~~~~~~~

A fresh clone of commit 231decf, with an empty build folder and the locked
limits beside it, ran ``make signoff SIGNOFF_FLAGS=--release``. It synthesized
both sources, rebuilt the 1.0 database (byte for byte the working tree's),
ran the ECO on it (also byte for byte), then signed off both configurations
with the release bars and ran the own checks on both databases:

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 228 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels

On the ECO database and the patched sources, the own checks gave:

::

   IR SHARE PASS
   SCAN FLUSH PASS: 16 chains, 8761 scan flops, 700 shift cycles at 100 MHz
   SLVT SHARE PASS: 2.11% of 56458 cells, limit 35%
   CLOCK GATING PASS: 97.69% of 8769 flops behind a clock gate, at least 90% required
   XCHECK PASS
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/eco1/flow/6_final.odb, slow corner

The own checks on the 1.0 database gave the figures of release 1.0 below.
The floorplan check and the clock tree report at every corner passed on both
databases, and ``make signoff`` exited 0. In the same checkout
``make handoff`` built the 21 files of the release 1.1 hand-off (manifest:
release 1.1, commit 231decf, clean), and its read-back checks passed:

::

   HANDOFF PASS: 21 files in build/eco1/flow/handoff
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.234 ps from the sign-off's setup slack at SS, same endpoint
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

``make handoff RELEASE=1.0`` built the release 1.0 views in the same
checkout, and ``make port-timing`` compared the two releases' Liberty views.

The main figures of release 1.1 are setup +24.1 ps (func, SS) and +3.36 ns
(shift), hold +25.2 ps (SS) and +9.5 ps (FF), 302 cells added with no start
cell moved and 1,114 nets rerouted, and the same static drop and power shares
as release 1.0. The run record Release 1.1: the Gram saturation ECO has the
cone, the stage figures, the timing of both releases and the worst paths
through the new logic. The integration notes (section Release 1.1) give the
port arcs of both releases' Liberty views.

Limits of the release
~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 hold. Some mutants of the new compare cannot be caught
by any input, because an off-diagonal Gram word at 0x8000 always comes with a
diagonal word at 0x7FFF, and none was drawn by the sign-off (README, section
Status). The planted fault that drops the 0x8000 bound is caught by the
sign-off's rtl check.

Release 1.0
-----------

Release 1.0 of the LDL preprocessor is commit 48cd9a1 (tag ``v1.0``). It is
the full-size block at LANES = 4, hardened flat on ASAP7 at 960 MHz inside
the L-shaped outline that was fixed at RTL freeze, and it is signed off.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

The RAMs have typical-only views, so every RAM-path timing figure, the RAMs'
power and the IR drop are estimates. One mutant of the lane's saturation
compare survives because no input can reach it (section Mutant survivors).
The router's LEF reader drops the abstract's OVERLAP outline, since the kit's
technology LEF has no OVERLAP layer. Capture-mode test patterns are not part
of the release.

Mutant survivors
----------------

The sign-off's mutant check draws its own mutants over the whole design. The
draws below are restricted to the units that a release changed, sixteen seeds
each, and every survivor has a case or the reason why no port can see it.

Every release
~~~~~~~~~~~~~

One mutant survives in every release's draw: bit 1 of the constant in the
lane's reciprocal saturation compare (``rtl/ldl_update_lane.sv``,
``rounded_re > 65535`` made ``> 65533``). It differs from the design only at
a formatted reciprocal of 65534, which no pivot can produce (exponent 6 needs
mantissa 32767, and an exhaustive run of the reciprocal unit gives none).

Accumulator (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~

The saturation run of release 1.1 holds a packet at shift 5 in which every
off-diagonal Gram word lies one bit from 0x7FFF (bits 0 to 5) or 0x8000 (bits
1 to 5) while no diagonal passes 0x7FFE. In sixteen draws restricted to the
accumulator, each such compare mutant that was drawn went from surviving to
caught, and so did 132 hand-made ones (one constant bit for each of the twelve
off-diagonal fields). Out of reach stay 0x8000 with bit 0 inverted, which
needs diagonals that round onto 0x7FFF, and a compare changed so that it can
no longer fire on its word, because an off-diagonal word at a bound always
comes with a diagonal at 0x7FFF and a diagonal is never negative.

The sixteen draws restricted to the accumulator (with the top's wiring, which
a draw cannot leave out) caught 456 of 480 and 310 of 320 mutants on the
release 1.0 bench, up from 432 and 277 (``make mutants-accumulator``, seeds 1
to 16, on commit 15af55b; 8 proved equivalent and 9 set aside were replaced
within their draws). The rule-breaks run gained a case with one kind of rule
break per packet, a first beat that waits for room in the Gram buffer, a pause
before a packet's last beat with the next entry queued, and last tones held in
the factor buffer. The core reset run checks the STATUS[4] window and
est_ready after a release, also with test_mode at 1, and the extremes run
holds one Gram word one LSB inside each bound. The 34 survivors change nothing
at the ports: samples of absent streams, the clear of config_loaded (read only
at a first beat), the per-packet loads of sum_streams and sum_shift,
take_config without cfg_request, the reset of gram_write, the negative clamp
of a diagonal, and clock gates whose extra loads nothing reads. The Gram
buffer on the falling clock edge only moves when a tone is admitted, which the
interface leaves free, and bit 18 of PACKETS needs 262,144 pulls.

AHB registers and configuration queue (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen draws restricted to the AHB registers and the configuration queue
that exports the queue level (with the top's wiring) caught 462 of 480 and
308 of 320 mutants on the 1.3 bench of commit 2c7879a (``make
mutants-queue-empty``; 15 proved equivalent and 6 set aside were replaced
within their draws). The register run and both reset runs now check that
ahb_hrdata changes only at the end of a read's address phase and is 0 after
every fabric_clk edge in fabric reset, and the register run sends one entry
from queue slot 0 and then from slot 1 with the same packet and compares the
factor beats, since no case's entry sets bits 4 or 21 of the noise term. With
these cases the draws caught 474 of 480 and 317 of 320, with 15 proved
equivalent and 6 set aside (seeds 1 to 7 and 9 to 13 on commit 43e5432, seeds
8 and 14 to 16 on commit 7a293f3, whose RTL and bench differ from 43e5432 only
in comments). Every former survivor of the read data, its read gate, its
reset value, the address decode and the two slot bits was caught.

Inverting core_clk at the synchronizer that gates est_ready and fac_valid
moves its release to the second falling edge after core_rst_n rises, which is
always ahead of the third rising edge, where the flop behind est_ready first
rises. fac_valid's flop stays low until a tone is done, and the assertion is
asynchronous either way, so both ports are equal in every cycle.

The queue's acknowledge and ready, when a reset no longer clears them or
ready rises after a reset without waiting for the request to fall, change
only how soon a pull that a fabric reset interrupted is taken again. During
that reset CONTROL.enable is 0 and the queue is empty, so no pull starts, and
an acknowledge that the reset meets has been high for a whole fabric_clk
cycle, so the core takes the entry either way. A request that waits is then
kept instead of withdrawn and raised again, so the retried pull can come a
few fabric_clk cycles sooner once firmware pushes and enables (worked from the
RTL, not measured). At a core reset the request falls first and the
acknowledge follows it while the fabric still sees the reset. The interface
bounds the pull's delay only from above (LDL preprocessor interface, section
Configuration queue), which a sooner pull keeps, and the same entry reaches
the same packet.

Two survivors drop a term from core_busy (STATUS[3]). Without engine_busy,
STATUS[3] falls four core cycles sooner after a four-stream packet and eight
after a two-stream one (seen in the rule-breaks run on the 1.3 copy of commit
7a293f3). The engine and the factor buffer's count both take a tone in the
cycle of its admission, and the count falls only when the tone's last set has
been sent, so engine_busy is 1 alone only in the engine's tail after that. The
interface gives no time between the last set and the fall of STATUS[3], so
both are correct. Without gram_holding, core_busy is 0 for about 30 core
cycles after the last Gram bank of a packet passes to an idle engine, until
the engine admits its first tone at a frame's end. With bit 3 added to the
check of the rule-breaks run's twelve STATUS reads after a paused last beat,
the mutant reads 0 in reads 4 to 11 and in the first three reads of a poll
that follows them, but the 1.3 RTL itself reads 0 in read 4 (the STATUS[3]
erratum, LDL preprocessor integration notes). The check is therefore in the
bench patch of release 2.0, which fixes the RTL, and on 1.3 it runs as a
listed miss (``make eco3-status-erratum``). The gram_holding survivor of the
1.3 draws stays with it.

Update engine on the grade (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen draws restricted to the update engine of the grade's copy (``make
grade1080-mutants-engine``) ran on the grade's bench of commit 9f2b511, seeds
1 to 3, 4 and 5 to 16 in three folders. The sign-off cannot keep the
sequencer, context file or packer apart from the lanes, so the draws take the
whole engine and stand in for draws restricted to the two units that the
grade's patches change. ``scripts/mutant_draws.py --seeds 16 --tally`` on the
three folders counts 841 mutants, by the file of the mutated line:

.. list-table:: Engine draws of the grade, seeds 1 to 16
   :header-rows: 1

   * - module
     - drawn
     - caught
     - equivalent
     - set aside
     - survived
   * - ldl_update_lane
     - 164
     - 144
     - 7
     - 1
     - 12
   * - ldl_recip_unit
     - 61
     - 57
     - 0
     - 0
     - 4
   * - ldl_recip_table_pkg (the seed table)
     - 16
     - 16
     - 0
     - 0
     - 0
   * - sequencer, context file, packer, clock gates, engine, top wiring
     - 600
     - 516
     - 17
     - 16
     - 51

Draws restricted to the AHB registers and the configuration queue on the
grade (``make grade1080-mutants-queue-empty``, seeds 1 to 16, same commit)
caught 474 of 480 and 318 of 320 mutants, with 8 and 7 proved equivalent and
6 set aside.

Each of the 75 survivors (67 of the engine, 8 of the registers and queue) was
made again by hand in a copy of the grade's RTL, one instance or bit where the
draw hit one, and survived all 12 runs of the bench. The bench patch of the
grade that follows the STATUS[3] and ID checks (``grade1080/bench_survivors.patch``)
adds three cases to existing runs. The rule-breaks run sends its four-stream
and two-stream packets back to back, so that two stream counts meet in the
engine. The mixed run sends its one-stream packet again with noise 0, where
the absent streams' diagonals are 0 and pivot_nonpositive must stay clear.
The extremes run adds the generated case lane_corners (test vectors README),
in which every sticky bit of the lanes' rounding decides a result once and an
entry read conjugated is -32768 at each lane's x port and at the c port of
lanes 1 to 3. With the patch, 12 survivors fail, on the hand-made mutant and
on the sign-off's mutated netlist of the draw alike:

* the index of lane 2 and of lane 0 reading the wrong tone age (rule-breaks run);
* the two-stream arm of the reciprocal's stream decode never taken, in two
  seeds (mixed run, INT_STATUS 0x00000004 where 0 is expected);
* bit 10 of lane 0's sticky OR (extremes run);
* the x clamps of lanes 0 to 3, in six mutants, and lane 1's c clamp
  (extremes run).

The other 63 change nothing at the ports, for these reasons (worked from the
RTL and the schedule tables, not measured beyond the 12 runs):

* An operation that runs for too few streams, for an age without a tone or in
  a cycle without an operation (18 mutants) writes only its own context word,
  lane entry or set field. No operation of that tone reads it, a field it
  writes is masked or its set is not sent, no other tone owns that slot, and
  no reciprocal runs, so no flag is raised.
* An enable that is widened into a reserved slot (16 mutants) loads or writes
  only what nothing reads. The two context words whose clock gate is inverted
  (18 and 36) are written only by the shift at a frame's end and read in
  cycle 9 or 26, and no word shifts out of them, so the capture half a cycle
  early is never seen.
* A reset that no longer acts (9 mutants): the core reset lasts at least two
  core_clk edges and every source of these flops is reset at the first, so a
  pulse reaches its readers only at the second, where they are still in
  reset. Operations in flight end within 9 cycles, before the first tone
  after the reset is admitted.
* Equivalent or unreachable (11 mutants): bit 0 forced in ``gram_streams >=
  2``; bits of the lanes' 32-bit clamps that cannot move a sum across
  -2\ :sup:`31` or 2\ :sup:`31` - 1, and a product sum that never falls
  below -2\ :sup:`31`; the reciprocal's result for a pivot at or below zero,
  never taken, since an exhaustive run of the unit gives mantissas 0x4001 to
  0x8000; lane 3 has no one-stream operation and lane 0 none at age 5; a
  busy term dropped while the only tone in flight, at age 3, is still counted
  by the factor buffer; and bank 0 of the Gram buffer dropped from STATUS[3],
  since a packet's last bank is always bank 1.
* Known from the releases before (9 mutants, sections above): core_clk
  inverted at the port reset synchronizer, engine_busy dropped from STATUS[3],
  and the queue's acknowledge and ready resets.

One weakness was found by reasoning and not drawn: no case reached the low
bits of the sticky OR of lane 3's imaginary part. Lane 3's only complex
multiply-adds are the deep updates of the fifth swap, its pivot updates have
no imaginary part, and a scaled set entry starts at bit 13 of the rounded
value. Tones 132 to 145 of lane_corners (test vectors README) now give every
one of the 14 bits, alone below a guard of 1 with an even floor, to the
imaginary part of the fifth swap's first entry update (commit c455f68). The
generator keeps a tone only where the model's sets change when that one
rounding goes down.

Hand-made mutants of that OR, in lane 3's imaginary part alone, were built in
copies of the grade's RTL and run at seed 1 and 925.926 ps, on all 12 runs of
the bench of commit 2f4ed20 and on the extremes run of the new bench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench of 2f4ed20
     - Extremes run of c455f68
   * - bit b dropped, for each b from 0 to 12
     - passes all 12 runs
     - fails at tone position 132 + b, set 3
   * - bit 13 dropped
     - fails the rule-breaks run (tone position 288, set 2) and the saturation run
     - fails at tone position 145, set 3
   * - the whole OR forced to 0
     - fails the extremes run (packet 0, tone position 6, set 2)
     - fails

The first error line of the bit 0 mutant on the new bench is ``ERROR factor
beat 531 (packet 0, tone position 132, set 3) differs (core cycle 40085,
37119.163 ns)``, and that of bit 12 is ``ERROR factor beat 579 (packet 0, tone
position 144, set 3) differs``. So the hole was bits 0 to 12, and it is
closed. Bit 13 and the whole OR were already caught through the set scaling,
which reaches bit 13 and the sticky bits above it.

The sign-off's bench on the grade's copy (``make grade1080-bench`` on
c455f68) passed 16 of 16 items, and its 12 runs took 46 s in all, against the
aim of 40 s that keeps the gate-level and mutant checks short. The same
check gave 52 s on commit 2f4ed20, and 42 s and 45 s in the grade's two
record sign-offs before the patch of 2f4ed20, so the grade's bench was over
that aim before that patch, which adds the two further packets of the
rule-breaks run and the two of lane_corners.
This is open. The draws were not run again on the new bench.

Register port at the fabric reset release (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sixteen draws restricted to the AHB registers of the 2.1 copy (``make
ahb-mutants``, with the top's wiring) ran on the bench of commit 09c691f,
seeds 1 to 10 and 11 to 16 in two folders. ``scripts/mutant_draws.py --seeds
16 --tally`` on the two folders counts 827 mutants. The draw over all
mutants caught 473, proved 9 equivalent, set 3 aside and left 7 survivors
(one of them in two seeds), and the control draw caught 319, proved 15
equivalent and left 1 survivor.

The draws of the same seeds on the bench of commit 047b95f, before the cases
of the held reads, the QUEUE write and the ID writes, left 35 and 23
survivors. The 8 that survive now, 7 distinct, change nothing at the ports:

* ``rst_n`` forced to 1 in ``data_phase_end`` (the one survivor of the
  control draw) lets a write take effect while fabric_rst_n is low, the only
  time at which a write can be pending with the hold flop clear and the
  registers in reset. Every register that the write reaches is then held in
  its synchronous reset, and a queue push loads only an entry flop without
  reset, which the next push after the release overwrites before any pull
  can read it, since the queue's level and pointers stay in reset.
* Bit 24 of ahb_hrdata forced to 0 and bit 21 of the read word forced to 0:
  of the registers, only PACKETS and TONES set these bits (the ID has
  neither), which needs 2\ :sup:`21` packets or tones, far beyond any bench
  run (the same holds for bit 18 of PACKETS, section AHB registers and
  configuration queue (release 1.3)).
* scan_en inverted at the factor buffer's pin opens every clock gate of the
  factor buffer and its RAMs in every cycle. The flags of its tone slots have
  enables of their own, the RAMs have their own write and read enables, and
  each of its staging registers is read only in the cycle after the load
  that its gate would have let through, so the ports are equal in every
  cycle, and only the clock power changes.
* Known from the releases before (sections above): core_clk inverted at the
  port reset synchronizer, engine_busy dropped from STATUS[3], and bank 0 of
  the Gram buffer dropped from STATUS[3] (``bank_writable[0]`` forced to 1).

These reasons are worked from the RTL, not measured beyond the 12 runs of
the bench.
