Runs
====

One row for each run that decided something, named by the title of its
record in this folder. Figures are setup slack at SS
with 5% OCV and the locked uncertainty, unless a row says otherwise. A dash
means the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um²)
   * - First synthesis and the lane count
     - 87a2dce
     - synthesis, LANES 3 to 6
     - -12 (estimate)
     - -
     - -
     - -
     - -
     - -
   * - First placement on the notched outline
     - de8537c
     - global placement, ideal clocks
     - +7.9
     - 0
     - -
     - -
     - -
     - 7,651 (before placement)
   * - Raw resets reaching the core registers
     - 936339c
     - global placement, ideal clocks
     - +33.3
     - 0
     - -
     - -
     - -
     - 8,047
   * - First full pass to GDS and sign-off
     - d77772b
     - sign-off, every stage to GDS
     - +33.9
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,207
   * - Static drop and the M7 strap pitch
     - 471b8c8
     - sign-off, every stage to GDS (SIGNOFF PASS, recorded)
     - +31.0
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 8,195
   * - Sign-off from a clean checkout
     - 127d7af
     - make signoff, clean checkout (SIGNOFF PASS, own checks pass)
     - +31.0
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 8,195
   * - Hand-off views and the trial top
     - d425cd2 (uncommitted scripts)
     - views and trial top on the layout of 471b8c8, no layout stage
     - +31.0 (views' own session)
     - 0
     - -
     - 0 (trial top)
     - 0 (trial top)
     - -
   * - Leakage recovery by threshold swaps
     - 46d2295 (stage on the layout of 471b8c8)
     - leakage stage and final, sign-off slack, power, electrical, clocks
     - +24.7
     - 0
     - +8.8 (FF)
     - -
     - -
     - 8,195
   * - Closure sign-off and release (candidate)
     - 46d2295
     - make signoff with --record (routing failed on one marker)
     - +23.9
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,318
   * - Closure sign-off and release
     - 48cd9a1
     - make signoff --release, clean checkout
     - +23.9
     - 0
     - +9.5
     - 0
     - 0
     - 8,318
   * - Release 1.1: the Gram saturation ECO
     - a667fb8 (ECO scripts of 32c48c7)
     - ECO on the 1.0 database to GDS, make eco1-signoff with --record
     - +24.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,342
   * - Release 1.1: the Gram saturation ECO (release run)
     - 231decf
     - make signoff --release, clean checkout, both configurations
     - +24.1 (1.1), +23.9 (1.0)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,342
   * - Release 1.2: spare cells in the base layers
     - 5c713fe (stage scripts of cbf0929)
     - spare stage on the 1.1 database to GDS, signoff of ldl_preprocessor_eco2 with --record, make eco2-checks
     - +24.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,487
   * - Release 1.2: spare cells in the base layers (first release run)
     - 84911b4
     - make signoff --release, clean checkout, three sign-offs side by side; the 1.0 sign-off was killed for lack of memory
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,487
   * - Release 1.2: spare cells in the base layers (release run)
     - fbfa46d
     - make signoff --release, clean checkout, three configurations two at a time
     - +24.1 (1.2 and 1.1), +23.9 (1.0)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 8,487
   * - Release 1.3: queue-empty interrupt in metal only
     - working tree on the sources of 89850f9 (stage scripts of e0e9693)
     - metal-only stage on the 1.2 database to GDS, signoff of ldl_preprocessor_eco3 with --record (SIGNOFF PASS), make eco3-checks (floorplan check failed on the used spare flops, fixed in f985c0d)
     - +24.1
     - 0
     - +9.47 (FF)
     - 0
     - 0
     - 8,487
   * - Release 1.3: queue-empty interrupt in metal only (release run)
     - 15af55b
     - make signoff --release, clean checkout, four configurations two at a time; stopped with the session before the 1.2 and 1.3 sign-offs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Release 1.3: queue-empty interrupt in metal only (release run)
     - 97c3f94
     - make signoff --release, clean checkout: SIGNOFF PASS for 1.0, 1.1 and 1.2; 1.3 failed size, equiv, gatesim, faults and record, its synthesis never built (fixed in 9d909bf)
     - +24.1 (1.3)
     - 0
     - +9.47 (FF)
     - 0
     - 0
     - 8,487
   * - Release 1.3: queue-empty interrupt in metal only (release run)
     - 9d909bf
     - make signoff --release, clean checkout: SIGNOFF PASS for 1.0 and 1.1; 1.2 running and 1.3 not started when the session ended
     - +23.9 (1.0)
     - 0
     - +9.47 (FF, 1.0)
     - 0
     - 0
     - 8,318 (1.0)
   * - Release 1.3: queue-empty interrupt in metal only (release run)
     - 8d7d414
     - make signoff --release, clean checkout, alone: SIGNOFF PASS for 1.0, 1.1, 1.2 and 1.3 and every own check; the endpoint hold compare of 1.3 run in the same checkout after a make fault (fixed in 9f2b511); make handoff and its read-back checks pass
     - +24.1 (1.3)
     - 0
     - +9.47 (FF)
     - 0
     - 0
     - 8,487
   * - Release 2.0: work list and first full pass (work list)
     - 060a8c0
     - 1.0 route-stage database timed at SS with the grade's SDC (make grade1080-worklist), 564 failing endpoints
     - -85.3
     - -23,748
     - \-
     - \-
     - \-
     - \-
   * - Release 2.0: work list and first full pass (1.3 RTL placed)
     - 85cae38
     - grade placement of the unchanged 1.3 RTL with the 1.x pins, ideal clocks, estimated wires
     - -19.0
     - -279.0
     - \-
     - \-
     - \-
     - \-
   * - Release 2.0: work list and first full pass (1.3 RTL, full pass)
     - aa26e28
     - unchanged 1.3 RTL to GDS with spares, signoff of ldl_preprocessor_1080: 28 checks pass, record fails (no row yet)
     - +24.2
     - 0
     - +8.9 (FF)
     - 0
     - 0
     - 8,589
   * - Release 2.0: work list and first full pass (grade RTL placed)
     - b933f69
     - grade placement with the lane and reciprocal patches, ideal clocks, estimated wires; one unrepaired flop
     - -72.6
     - -866.5
     - \-
     - \-
     - \-
     - \-
   * - Release 2.0: work list and first full pass (grade RTL, full pass)
     - b933f69
     - grade RTL to GDS with spares (make grade1080), by the router's extraction; sign-off not run
     - +19.0
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 8,214
   * - Release 2.0: work list and first full pass (second full pass)
     - 9f2b511 (design description of aa3900b)
     - grade RTL with the STATUS[3] fix to GDS with spares, signoff of ldl_preprocessor_1080 with --record, make grade1080-checks (all own checks pass)
     - +22.7
     - 0
     - +9.07 (FF)
     - 0
     - 0
     - 8,347
   * - Release 2.0: work list and first full pass (record sign-off to the end)
     - layout of 9f2b511, sign-off on 8526326
     - the same layout, signoff of ldl_preprocessor_1080 with --record to the end: 30 checks passed, faults 5 of 5, record failed only on its pending row (removed in 1b5eacc); hand-off tried
     - +22.7
     - 0
     - +9.07 (FF)
     - 0
     - 0
     - 8,347
   * - Release 2.0: the five-level release run
     - c455f68
     - clean-checkout ``make signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3 and 2.0, every own check passing; hand-off 2.0 built and read back (figures of the grade)
     - +22.7
     - 0
     - +9.07 (FF)
     - 0
     - 0
     - 8,347
   * - Release 2.1: the register port at the fabric reset release (record sign-off)
     - ce32d27
     - new layout of the grade's flow and spare stage on the 2.1 netlist, signoff of ldl_preprocessor_1080_ahb with --record: SIGNOFF PASS, every own check passing
     - +24.2
     - 0
     - +9.44 (FF)
     - 0
     - 0
     - 8,397
   * - Release 2.1: the register port at the fabric reset release (release run of the level)
     - 09c691f
     - clean-checkout ``make ahb-signoff SIGNOFF_FLAGS=--release``: SIGNOFF PASS, every own check passing; hand-off 2.1 built and read back; erratum of 1.0 to 2.0 failing as listed
     - +24.2
     - 0
     - +9.44 (FF)
     - 0
     - 0
     - 8,397
