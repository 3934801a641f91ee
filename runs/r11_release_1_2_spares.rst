Release 1.2: spare cells in the base layers
===========================================

Release 1.2 adds 67 groups of spare cells to the routed database of release
1.1 (build/eco1/flow/6_final.odb). This record covers the spare stage from the
first plan to the signed-off layout, at commit 5c713fe and the runs before it
in the working tree. Every run started from the same 1.1 database, ran at 8
threads and took about 2.5 minutes from plan to GDS: 15 s for the plan, 6 s
to place, 30 s to route the tie nets and read the result back, and the rest
in the final step's extraction and the GDS merge.

The plan against the specification
----------------------------------

The groups come from a query of the free rows: runs of abutting fillers, cut
at the keep-outs and aligned to the site grid. A 20 um grid and the 10 um
grids of the four dense regions gave 56 groups, and 11 more were added at the
farthest cell until every placed cell had a group within 20 um.

.. list-table:: Spare groups, planned and placed
   :header-rows: 1

   * - figure
     - first estimate
     - plan (specification)
     - layout
   * - groups
     - about 60
     - 67
     - 67
   * - groups by region (AHB registers, status crossing, tone scheduler, output stage)
     - denser
     - 1, 1, 2, 6
     - 1, 1, 2, 6
   * - spare and tie cells
     - 1,000 to 1,100
     - 1,216
     - 1,216
   * - spare area
     - about 100 um\ :sup:`2`
     - 144.3 um\ :sup:`2`
     - 144.3 um\ :sup:`2`
   * - farthest placed cell from a group
     - about 20 um
     - 19.93 um
     - 19.79 um (spare check)
   * - fillers taken out, fillers added (SPAREFILL\_)
     - \-
     - \-
     - 5,390 and 813

The spare check measures the reach from each cell's centre to the centre of
the box around each group, as the plan does. Its 19.79 um is below the plan's
19.93 um because the check places the group at the box of the placed cells
and the plan at the box of the cells' lower-left corners.

What failed on the way
----------------------

The first plans never reached the router. The keep-out around every block pin
also took the supply pins, which are M7 straps across the whole block, so no
free run was left. With supply pins left out, 47 spares were off the site
grid, because the keep-outs cut the runs at arbitrary x. The runs are now
aligned to the sites after the cut. The place step then stopped on ODB-0369,
because a dont_touch cell cannot be connected, so dont_touch is now set
after the tie nets are joined.

The first tie-net route stopped at pin access:

::

   [ERROR DRT-0073] No access point for spare_g22_nor2_0/A (NOR2x1_ASAP7_75t_R). 12 pins have none
   (...). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The held 1.1 wires on M2 covered every track over those pins. The plan now
reads the 1.1 wires on M1 and M2 and refuses a site where a wire passes near
the spare's own M1 and M2 shapes, or where an input pin has no M2 track free
around its via. With clearances of 36 nm and 45 nm the route closed at 16
violations: end-of-line and corner spacing at the flops' M2 pins (D, SI and SE
are drawn in M2 in SDFHx1) and four shorts where a tie net had no clean way
off its pin. At 90 nm and 100 nm the router reached 0 violations in its third
pass (60, 4, then 0), with 971 um of tie wire and 4,005 vias, nearly all on
M1 to M3.

The first frozen check failed on its own except list:

::

   FAIL  frozen       7 of 8 items passed, 108 s
           fail listed: 2 frozen.except names that match no change: FILLER_*, SPAREFILL_*
   FAIL  goals        5 of 10 items passed, 0 s
           fail cells_added/min: 1149 (at least 1216)

The check compares no filler, so the fillers that the stage takes out and
adds are not listed any more, and the stage counts them itself. It counts
1,149 added cells, the 1,216 spares and ties less the 67 TIEHI cells, whose
only pin is open. The specification states the target as that count. A fault
that moves one spare input from its tie net to a net of the AHB registers
passed the netlist keep, since the changed pin belongs to an excepted spare
cell. The spare check catches it (``SPARES FAIL: spare_g01_nand2_0 A is on
net u_ahb_regs._001_, not on its group's tie net spare_g01_tie_lo``), so the
configuration's fault runs that check. A second fault moves one start cell by
a site, and the placement keep catches it.

Sign-off and own checks
-----------------------

``signoff run signoff/ldl_preprocessor_eco2.toml -j 8 --record`` on that
layout:

::

   PASS  frozen       8 of 8 items passed, 201 s
           note: clock_tree: frozen.except allows 144 changes
           note: netlist: frozen.except allows 1149 changes
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 212 s
   SIGNOFF PASS ldl_preprocessor_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen figures are cells_added 1,149, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 67, each exactly its target. The 144 clock
tree changes are the 134 spare flops and 10 spare clock gates, whose clock
pins are on tie nets.

``make eco2-checks`` on the same layout passed every own check:

::

   PASS start utilization      55.17% with the spares, 54.57% without (cells 7828.2, 1216 spare and tie cells 144.3, macros 5359.4, core 24166.9 um2)
   PASS scan chains            16 chains of 212 to 572 flops, 8761 flops, 134 spare flops off the chains
   SPARES PASS: 67 groups of 1216 cells, exactly their masters, inputs on their own tie nets, outputs open, every placed cell within 19.79 um of a group
   IR SHARE PASS
   SCAN FLUSH PASS: 16 chains, 8761 scan flops, 134 spare flops off the chains, 700 shift cycles at 100 MHz
   SLVT SHARE PASS: 2.07% of 57674 cells, limit 35%
   CLOCK GATING PASS: 96.21% of 8903 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/eco2/flow/6_final.odb, fast corner

Without the spare flops the clock-gating share is 97.69% of 8,769 flops, as
in release 1.1. The start utilization of the floorplan check counts the
standard cells of the scan netlist and the macros against the core (54.57%),
and the spares add 0.60 points. The final stage's figure, which counts taps
and every placed cell, goes from 57.14% to 57.73%.

Timing and power, 1.1 against 1.2
---------------------------------

Setup and hold from the sign-off reports of both configurations, each with
its own extraction of its own layout. The 1.1 figures come from the working
tree's sign-off of ldl_preprocessor_eco1 on the same 1.1 layout (its DEF has
the checksum that the report lists).

.. list-table:: Worst slack in ps, release 1.1 / release 1.2
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func SS
     - 24.12 / 24.12
     - 25.16 / 25.16
   * - func TT
     - 266.6 / 267.0
     - 15.78 / 15.78
   * - func FF
     - 338.3 / 336.8
     - 9.47 / 9.47
   * - shift SS
     - 5,984 / 5,985
     - 25.16 / 25.16
   * - shift TT
     - 6,293 / 6,293
     - 15.78 / 15.78
   * - shift FF
     - 6,460 / 6,459
     - 9.47 / 9.47

Hold does not move at any corner, and every worst path is the same path in
both releases. Setup at TT and FF moves by 1.5 ps at most, on the path from
fac_ready to the enable of the output skid's spare-entry clock gate, whose
cause was not traced further. ``make eco2-timing-table`` gives the same
picture on the router's own extraction of both databases, every figure within
0.1 ps.

.. list-table:: Power at TT in mW, release 1.1 / release 1.2
   :header-rows: 1

   * - run
     - whole block
     - standard cells
     - standard-cell leakage
     - share judged
   * - full load
     - 18.466 / 18.468
     - 14.583 / 14.585
     - 0.037 / 0.037
     - \-
   * - two-stream
     - 7.038 / 7.038
     - 4.377 / 4.378
     - 0.042 / 0.042
     - 30.0% / 30.0% (cells), 38.1% / 38.1% (block)
   * - idle
     - 3.018 / 3.018
     - 1.729 / 1.729
     - 0.047 / 0.047
     - 11.9% / 11.9% (cells)

The spares are RVT with their inputs tied, so they add only their leakage,
about 2 uW at TT, and no clock power. IR drop stays at 0.377% on VDD and
0.423% on VSS.

Not checked
-----------

Nothing that the release 1.3 review cases need (a spare flop clocked and
spliced into a chain, hold with the HB4xp67 cells) can be run until release
1.3 uses a spare. The reach is measured to a group's centre, not to the
nearest spare of a given master, and the M1 and M2 clearances of the plan are
the smallest with which the router closed here, not values derived from the
kit's rules.

Release run
-----------

A clean checkout of commit fbfa46d ran ``make signoff SIGNOFF_FLAGS=--release``
in 82 minutes and rebuilt every database byte for byte, the spare table too.
All three configurations gave SIGNOFF PASS (ldl_preprocessor_eco2 with 31
checks, its record within 2% of this run's), and every own check passed with
the figures above. The release note (section Release 1.2) quotes the run. The
first release run, of commit 84911b4, signed off the three configurations
side by side at 5 threads each, and the kernel killed the sign-off of
ldl_preprocessor when memory ran out (``Out of memory: Killed process 20846
(python3)``, 6.5 GB resident). Two at a time at 7 threads peaked at 38 GB of
the machine's 47 GB.
