Release 2.0: the five-level release run
=======================================

Release 2.0 is signed off by one run of ``make signoff SIGNOFF_FLAGS=--release``
on a fresh clone of commit c455f68, with an empty build folder and the locked
limits beside it. It rebuilt the layouts of releases 1.0 to 1.3 and of the
grade, then ran the five sign-offs two at a time at 7 threads, each followed
by its own checks. Nothing else ran on the machine in the layout phase. The
grade's hand-off and its read-back checks ran beside the last two sign-offs
(releases 1.2 and 1.3), once the grade's own checks had ended, because they
read only the grade's files.

Sign-off
--------

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_1080: 31 passed; not applicable: antenna, rebuilt, levels

Every level's record check passed (19 of 19 items for the grade), so every
figure equals its row in runs/signoff.csv. The grade repeated its record
sign-off exactly: setup +22.709 ps (func, SS) and +3.368 ns (shift), hold
+26.9 ps (SS) and +9.073 ps (FF), 8,346.6 um² of cells, 48,816 cells after
synthesis, a static drop of 0.471%, and a bench eighth of 17,065 cycles at a
tone interval of 32. Its five faults were each caught (faults 5 of 5, 5,701 s).
The grade's bench note read "the runs took 44 s in all" against the aim of
40 s, with the 1.0 sign-off running beside it.

Own checks of the grade:

::

   SPARES PASS: 69 groups of 1253 cells, exactly their masters, inputs on their own tie nets, outputs open, every placed cell within 19.95 um of a group
   PASS start utilization      54.81% with the spares, 54.20% without (cells 7738.3, 1253 spare and tie cells 148.8, macros 5359.4, core 24166.9 um2)
   PASS pins                   269 bottom, 125 left, 48 notch floor, 64 notch side
   PASS scan chains            16 chains of 214 to 569 flops, 8740 flops, 138 spare flops off the chains
   LANES 4: II 32, latency 147, S 5, lanes 78% busy, reciprocal 50% busy, worst pivot recurrence 15, ...
   IR SHARE PASS (VDD 0.421 %, VSS 0.471 %, block share 1.5 %)
   SCAN FLUSH PASS: 16 chains, 8740 scan flops, 138 spare flops off the chains, 697 shift cycles at 100 MHz
   SLVT SHARE PASS: 3.53% of 56170 cells, limit 35%
   CLOCK GATING PASS: 96.16% of 8886 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   Bench runs at a core_clk period of 0.926 ns.
   POWER FIGURES PASS: idle 12.7% (standard cells), two-stream 30.6% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/grade1080/spares/flow/6_final.odb (slow, typical and fast corner)

Own checks of release 1.3, which the run of 8d7d414 could not finish in its
make (the compare's fault, fixed in 9f2b511), now ran inside ``make
signoff``:

::

   PASS start utilization      55.17% with the spares, 54.57% without
   SPARES PASS: 67 groups of 1216 cells, exactly their masters, 22 used spares with a live input and a load, ...
   METAL TIMING PASS: 56 rows, every hold slack positive
   GDS COMPARE PASS: the layers of 22 unchanged patterns are identical, 6 of 38 layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing)
   IR SHARE PASS
   SCAN FLUSH PASS: 16 chains, 8763 scan flops, 2 used spare flops on the chains, 132 free spare flops off the chains, 700 shift cycles at 100 MHz
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   slow: 33370 endpoints not reached by the change, largest change 0.001 ps (tolerance 0.018 ps); 5077 reached or new, worst 29.207 ps
   HOLD COMPARE PASS
   fast: 33370 endpoints not reached by the change, largest change 0.002 ps (tolerance 0.018 ps); 5077 reached or new, worst 10.497 ps
   HOLD COMPARE PASS

``make signoff`` exited 0. The STATUS[3] erratum of 1.x is not part of
``make signoff``; ``make eco3-status-erratum`` in the same checkout after the
run gave the listed miss as expected:

::

   LISTED MISS eco3-status-busy-handover: ERROR STATUS 0x00000001 in read 4 after the last beat of a packet, with no beat behind it (core cycle 84404, 87949.053 ns)

The own checks of 1.0, 1.1 and 1.2 passed with the figures of their releases.

Wall times
----------

.. list-table:: Wall time of the release run of c455f68
   :header-rows: 1

   * - Step
     - Start
     - End
     - Wall time
   * - synthesis and layout of 1.0 to GDS
     - 15:43
     - 16:05
     - 22 min
   * - release 1.1 copy, synthesis and ECO stages
     - 16:05
     - 16:08
     - 2.5 min
   * - release 1.2 spare stage
     - 16:08
     - 16:10
     - 2 min
   * - release 1.3 metal-only stage
     - 16:10
     - 16:12
     - 2.5 min
   * - grade: copy, synthesis, layout and spares to GDS
     - 16:12
     - 16:46
     - 33 min
   * - sign-off of 1.0 and its own checks
     - 16:46
     - 17:41
     - 55 min
   * - sign-off of the grade and its own checks
     - 16:46
     - 19:34
     - 2 h 48 min (sign-off 2 h 28 min, of which faults 1 h 35 min)
   * - sign-off of 1.1 and its own checks
     - 17:41
     - 19:14
     - 1 h 33 min
   * - sign-off of 1.2 and its own checks
     - 19:14
     - 20:28
     - 1 h 14 min (sign-off 55 min)
   * - sign-off of 1.3 and its own checks
     - 19:34
     - 20:54
     - 1 h 20 min (sign-off 57 min)
   * - the whole run
     - 15:43
     - 20:54
     - 5 h 10 min (18,610 s)

The layout phase takes 63 minutes, half of it the grade. The sign-offs run
two at a time, so the grade's 2 h 48 min sets the floor of the sign-off
phase, and the three 1.x sign-offs follow one another beside it. A later
release that adds a sixth level adds at least its own sign-off to the second
slot.

Hand-off
--------

``make handoff RELEASE=2.0`` in the same checkout (114 s) and ``make
check-views check-views-faults RELEASE=2.0``:

::

   HANDOFF PASS: 22 files in build/grade1080/spares/flow/handoff
   Commit: c455f68ccb62c0bd45d4e24c3ada8ca6bff73785 (clean)
   Sign-off report: build/signoff/ldl_preprocessor_1080/report.json, version 1.6d, verdict PASS, made on this layout
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS TIMING PASS: -0.096 ps from the sign-off's setup slack at SS, the sign-off's endpoint +0.071 ps
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

Power at TT from the hand-off's reports, with the bench at 925.926 ps:

.. list-table:: Power of release 2.0 at TT, in mW
   :header-rows: 1

   * - Run
     - Whole block
     - Standard cells
     - Whole block against full load
     - Standard cells against full load
   * - idle
     - 3.379
     - 2.090
     - 16.4%
     - 12.7% (at most 15%)
   * - two-stream
     - 7.864
     - 5.035
     - 38.1% (at most 45%)
     - 30.6% (at most 45%)
   * - full load
     - 20.636
     - 16.435
     - 100%
     - 100%

Not run and still open
----------------------

The mutant draws were not run again on the bench of c455f68. The grade's
bench runs take 44 to 46 s against the aim of 40 s. The RAMs have
typical-only views, so RAM-path timing, RAM power and the static drop are
estimates.
