Release 2.0: work list and first full pass of the 1,080 MHz grade
==================================================================

The grade runs core_clk at 925.926 ps with the function of release 1.3. This
record covers the work list, the RTL changes judged at placement, the
floorplan check, and the first full pass to GDS and sign-off. Every layout ran
the 1.0 stages with the grade's settings (flow/config_1080.mk) at 4 threads
beside a release run of 1.0 to 1.3, so their times are longer than alone.

Work list
---------

``make grade1080-worklist`` times the 1.0 routed database as the route stage
wrote it (before the repair and leakage stages) at SS with the grade's
constraints, on the sources of commit 060a8c0. The shift mode is clean. In
func, 564 endpoints miss:

::

   func: 564 endpoints below the margin, worst -85.298 ps, total -23748.466 ps
   unit                                      register     from                        count    worst
   u_gram_accumulator.g_multiply.g_product   registered   u_gram_accumulator.straight    69    -85.3
   u_engine.u_recip                          refined      scale_seed                     10    -82.8
   u_engine.g_lane.u_lane                    partial      factor_b                       38    -82.4
   u_engine.g_lane.u_lane                    partial      factor_a                      187    -81.5
   u_engine.g_lane.u_lane                    result       round_exponent                109    -77.5

The specification (section Release 2.0, Work list) sorts them into seven
classes. That netlist was sized for 1,041.7 ps, so a class can close once
synthesis sizes the same RTL for the shorter period. The first trial
therefore placed the unchanged 1.3 RTL synthesized at the grade's
constraints (51,009 cells, 12,452.4 um²).

Placement trials
----------------

Placed timing is at SS with scan flops, clock gates, 5% OCV and the 30 ps
uncertainty, ideal clocks and estimated wires (``make
grade1080-placed-timing``). The plan allows about -46 ps here.

.. list-table:: Placed timing, func at SS
   :header-rows: 1

   * - netlist and floorplan
     - worst
     - total
     - failing
     - where
   * - 1.3 RTL, pins spread by the 1.0 floorplan (43f97c4)
     - -61.7 ps
     - -541.4 ps
     - 26
     - lane multiply and round stages
   * - 1.3 RTL, pins of release 1.x (85cae38)
     - -19.0 ps
     - -279.0 ps
     - 16
     - lane round stage (result from total_im), multiply
   * - grade RTL with both engine patches, pins of 1.x (b933f69)
     - -72.6 ps
     - -866.5 ps
     - 25
     - lane 1 multiply, all from one flop (factor_b[0][2])

Placement runs no timing repair, so a single small flop that drives a wide
load stays as synthesis left it until the tree stage repairs it. The -61.7 ps
of the first trial came from one SDFHx1 (lane 2, factor_a[3][2]) that drove
23.7 fF at a slew of 261 ps, and every one of the 25 endpoints of the last
trial starts at lane 1's factor_b[0][2]. In the 1.3 RTL the accumulator, the
reciprocal unit and the sequencer placed with 18 ps or more to spare. Neither
figure says much about the RTL beyond that flop, and the figures after the
tree stage below are the ones the changes are judged by.

The first trial also showed that the 1.0 floorplan spreads the left and
bottom pins by the netlist, so the grade's pins did not match those of 1.x (the
sign-off's frozen check found 370 pins moved and 359 out of order). The
grade's floorplan (flow/floorplan_1080.tcl) now runs that of 1.0 and then
puts every signal pin at the layer, centre and size of release 1.3, from the
table flow/pins_1x.csv that scripts/pin_places.py writes from the 1.3 routed
DEF.

The RTL changes
---------------

Two patches change the engine (specification, section Release 2.0,
Changes). Both keep every cycle, so the schedule and the bench figures stay
as they are, and both shrink the netlist.

.. list-table:: Synthesis at the grade's constraints
   :header-rows: 1

   * - sources
     - cells
     - registers
     - area (um²)
   * - release 1.3 at 960 MHz (``make eco3-synth``)
     - 50,088
     - 8,771
     - 12,353.6
   * - release 1.3 at 1,080 MHz
     - 51,009
     - 8,771
     - 12,452.4
   * - with the lane patch
     - 49,718
     - 8,771
     - 12,346.4
   * - with the lane and reciprocal patches (``make grade1080-synth``, ed4c9dc)
     - 48,868
     - 8,748
     - 12,234.2

Changes that were tried and taken out again are listed in the
specification. The accumulator's flag copies, operand copies, Booth recoding
and two-stage multiply bought nothing that sizing did not give for less
area.

Floorplan check
---------------

``make grade1080-check-floorplan`` runs the floorplan check of 1.x on the
grade's placed layout and adds the planned spare and tie cells of the release
1.2 plan (67 groups, 1,216 cells, 144.3 um²), since the spare stage only runs
after routing.

::

   1.3 RTL:    FAIL start utilization  55.72% with the planned spares, 55.12% without
   grade RTL:  PASS start utilization  54.81% with the planned spares, 54.21% without (cells 7741.1,
               1216 planned spare and tie cells 144.3, macros 5359.4, core 24166.9 um2)

The engine patches give back the 133 um² by which synthesis at the shorter
period had grown the unchanged RTL, and 88 um² more. Pins, notch, keep-outs,
macros (R0 or MY), 16 chains of 214 to 569 flops and routing layers M2 to M7
pass in both.

First full pass, release 1.3 RTL
--------------------------------

The first pass to GDS ran on the unchanged 1.3 RTL (commits 7913b5d to
aa26e28 of the flow), with the pins of 1.x. Each stage saved its database.

.. list-table:: Stages, func setup at SS and hold at FF by the router's extraction
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - clock tree
     - +26.6 ps
     - +6.1 ps
     -
   * - global route
     - +24.4 ps
     - +10.1 ps
     -
   * - repair after route
     - +31.4 ps
     - +9.0 ps
     - 17 cells changed
   * - leakage
     - +20.0 ps
     - +9.0 ps
     - SLVT 12.2% to 3.1%, 266 swaps taken back
   * - final with the release 1.2 spare stage, GDS
     - +18.9 ps
     - +9.0 ps
     - 58,248 cells, 0 router violations, 0 DRC markers

The leakage floors of 1.0 (20 ps setup, 10 ps hold) stand at the grade's
period, because every term of them is in picoseconds (flow/config_1080.mk).
The layout took 31 minutes, 20 of them in the leakage stage.

``signoff run signoff/ldl_preprocessor_1080.toml -j 7`` on that layout gave
SIGNOFF FAIL with 28 checks passed and one failed, record, because the grade
has no row in runs/signoff.csv yet. Its main figures:

::

   setup_slack_ns=0.024186 hold_slack_ns=0.008899 (FF) period_ns=0.925926
   bench_tone_interval_cycles=32 bench_eighth_cycles=17065
   cell_area_um2=8589.3 placed_cells=58248 ir_drop_pct=0.472 power_mw=52.575
   router_violations=0 drc_violations=0 clock_skew_ns=0.0398 port_skew_ns=0.0235

The frozen check passed against the 1.3 routed DEF of the release run on
97c3f94 (ports, pins, pin order and outline). The static drop of 0.472% with
the RAMs at the scaled figures is the one that the specification estimated
at about 0.48%. Of the project's own checks on that layout, the SLVT share
(3.01%) and the clock-gating share (96.13%) passed. The scan flush, the
four-state run, the power shares, the IR share and the clock-tree report were
not run.

What failed on the way: the first sign-off (pins spread by the netlist)
failed frozen on the pins and electrical on three hold buffers at 0.323 ns
slew against 0.32 ns; with the 1.x pins both passed. The spare stage on the
grade planned 71 groups (56 from the grid, 15 for reach) against the 67 of
release 1.2, 1,288 cells and 152.7 um², so the spare check fails on the group
count, and one cell lay 20.22 um from its nearest group against the reach of
20 um.

Full pass with the grade's RTL
------------------------------

``make grade1080`` on commit b933f69 (both engine patches, pins of 1.x) ran
every stage to GDS at 4 threads. The figures are those the stages print, by
the router's extraction.

.. list-table:: Stages, grade RTL, func at SS and hold at FF
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cell area (um²)
     - SLVT
   * - clock tree
     - +32.0 ps
     - +10.0 ps
     - 8,130.9
     - 11.5%
   * - global route
     - +27.3 ps
     - +10.1 ps
     - 8,213.6
     - 11.2%
   * - repair after route (before it)
     - +33.4 ps
     - +8.8 ps
     - 8,213.6
     - 11.2%
   * - leakage (4,581 cells to LVT, 1,004 refused)
     - +20.0 ps
     - +9.7 ps
     - 8,214.2
     - 3.1%
   * - final, no spares
     - +20.0 ps
     - +9.7 ps
     - 8,214.2
     - 3.1%
   * - spare stage and GDS
     - +19.0 ps
     - +9.7 ps
     - \-
     - 3.0%

Against the first pass on the 1.3 RTL, the cells at the tree stage are
375 um² smaller and setup after the tree is 5 ps better. The router left no
violation. ``make grade1080-check-spares`` on the spared layout:

::

   PASS start utilization      54.83% with the spares, 54.21% without (cells 7741.1, 1257 spare and tie cells 149.8, macros 5359.4, core 24166.9 um2)
   PASS scan chains            16 chains of 214 to 569 flops, 8740 flops, 138 spare flops off the chains
   reach: 54929 placed standard cells, farthest u_engine.g_lane\[2\].u_lane._05940_ at (140.13, 1.76) is 19.82 um from group g34, limit 20 um
   SPARES FAIL: 69 groups, 67 planned

The plan of the grade's free rows takes 69 groups (54 from the grid, 15 in
the dense regions, the tone scheduler 7 of them) to keep every cell within
20 um, while the check holds the 67 of release 1.2. The count is open in
signoff/pending until the specification states the grade's own plan.

The sign-off of this layout was not run in this pass, because the machine
was taken by the clean-checkout release run of 1.0 to 1.3. Not run either:
the scan flush, the four-state run, the power shares, the IR share and the
clock-tree report on the grade, and faults special to the grade, one for each
class of change, which signoff/ldl_preprocessor_1080.toml does not have yet.

.. image:: ../doc/images/grade1080.png
   :alt: Routed layout of the 1,080 MHz grade with its spares

Second full pass, with the STATUS[3] fix
----------------------------------------

The grade's copy gained the STATUS[3] fix and the ID 0x4C444C04, with their
bench checks. Synthesis gives 48,826 cells (8,748 registers) and 12,231.4 um²,
against 48,868 and 12,234.2 um² before. ``make grade1080`` ran every stage to
GDS at 8 threads on the sources of commit 9f2b511, alone but for mutant draws:

.. list-table:: Stages of the second pass, func at SS and hold at FF, by the router's extraction
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cell area (um²)
     - SLVT
   * - placement (ideal clocks)
     - -4.6 ps
     - \-
     - 7,939.1
     - \-
   * - clock tree
     - +14.9 ps
     - +10.0 ps
     - 8,125.1
     - 12.9%
   * - repair after route (before it)
     - +23.3 ps
     - +9.8 ps
     - 8,195.6
     - 14.4%
   * - leakage and final (12,408 cells to higher thresholds)
     - +20.0 ps
     - +9.8 ps
     - 8,197.8
     - 3.6%
   * - spare stage and GDS
     - +19.9 ps
     - +9.9 ps
     - 8,346.6
     - 3.5%

The spare stage planned 69 groups on the grade's rows, 57 from the grids and
12 for reach, with 3 in the tone scheduler, and every placed cell lies within
19.95 um of a group. The specification (section Release 2.0, Spare plan of
the grade) now states this plan, and the spare check holds it.

What failed on the way: the grade's design description had been copied from
the 1.3 copy and named the 1.3 copy's sources, so every sign-off bench,
mutant and RTL check of ldl_preprocessor_1080 before commit aa3900b read the
1.3 RTL and bench, while synthesis read the grade's. The first draws
restricted to the engine showed it (their mutants were in build/eco3/tree).
The figures of the earlier sections that come from the sign-off's bench of
the grade are therefore those of the 1.3 RTL at the grade's period. Draws
restricted to the lanes and the reciprocal unit alone did not build, because
the sign-off keeps a module as an instance and the bench does not build where
that module has array ports, as every other child of the engine has; the
draws take the whole engine instead.

``signoff run signoff/ldl_preprocessor_1080.toml -j 8 --record`` on that
layout:

::

   PASS  lock, size, structure, design, grid, placement, equiv, frozen (ports, pins, pin order, outline against the 1.3 release DEF)
   PASS  parasitics, electrical, slack (45 of 45), crossings, corners, lvs, macros, routing, exceptions, constrained, clocks, sdc
   PASS  bench        16 of 16 items passed (eighth 17,065 cycles, tone interval 32)
   PASS  coverage, power, rtl, ir (VDD 0.42 %, VSS 0.47 %), drc, gatesim (24 of 24), mutants, goals

   setup +22.7 ps (func, SS), +3.37 ns (shift); hold +26.9 ps (SS), +9.07 ps (FF)

The faults check was still running when the session had to land: of the
five faults of the grade, lane_round_carry, recip_newton_error and
status_busy_fix failed the bench, pin_moved failed frozen on pins and pin
order, and sdc_period failed sdc (period 1.04167 ns against at most
0.92593 ns), each as its entry says, while the clean copy's sdc run had not
ended. The record check therefore has not run, runs/signoff.csv has no row
of the grade, and the pending row stays. The IR share of the own checks reads
the run's report.json, which is written at the end, so it has not run either.

Worst setup paths at SS in func, by class, from the sign-off's timing of the
final layout:

.. list-table:: Worst path of each class, func at SS
   :header-rows: 1

   * - class
     - slack
     - path
   * - accumulator
     - +22.7 ps
     - product_first to sum[4][15] (the 27-bit accumulation)
   * - lane
     - +24.5 ps
     - lane 2 factor_a[1][0] to partial[1][32] (the multiply tree)
   * - reciprocal unit
     - +26.3 ps
     - fraction[2] to bend_top[12] (the seed's first multiply)
   * - factor buffer
     - +28.8 ps
     - send_tone[5] to send_tone[8]
   * - sequencer
     - +35.0 ps
     - ring[27] to recip_held[9]
   * - ports
     - +39.8 ps
     - fac_ready to the output skid's tone_sent
   * - crossings
     - +237.8 ps
     - the status batch's tone count to ahb_hrdata[31] (fabric side); the
       core-to-fabric bounds keep 753 ps and more

If the grade had to go faster, the accumulator comes first: the
product-select flag still fans out to sixteen sums before a 27-bit ripple, so
a carry-save accumulation with the final add in the stage after the last beat
is the next step (about 430 flops, off the recurrence). The lane's multiply
tree and the reciprocal's seed multiply follow within 4 ps of it, so the next
5 ps need all three, and the lane's is on the pivot recurrence, which has one
cycle left (15 of 16).

Own checks on the spared layout (``make grade1080-checks``):

::

   PASS start utilization      54.81% with the spares, 54.20% without (cells 7738.3, 1253 spare and tie cells 148.8, macros 5359.4, core 24166.9 um2)
   PASS scan chains            16 chains of 214 to 569 flops, 8740 flops, 138 spare flops off the chains
   SPARES PASS: 69 groups of 1253 cells, exactly their masters, inputs on their own tie nets, outputs open, every placed cell within 19.95 um of a group
   LANES 4: II 32, latency 147, S 5, ... worst pivot recurrence 15 (the generator's package equals the copy's)
   SCAN FLUSH PASS: 16 chains, 8740 scan flops, 138 spare flops off the chains, 697 shift cycles at 100 MHz
   SLVT SHARE PASS: 3.53% of 56170 cells, limit 35%
   CLOCK GATING PASS: 96.16% of 8886 flops behind a clock gate, spare flops counted as ungated, at least 90% required
   XCHECK PASS
   Bench runs at a core_clk period of 0.926 ns.
   full_load      52.136    31.500   20.636    4.201   16.435    1.289    0.045    3.078    100.0%      100.0%
   two_stream     39.364    31.500    7.864    2.829    5.035    1.289    0.052    2.055     30.6%       38.1%
   idle           34.879    31.500    3.379    1.289    2.090    1.289    0.059    1.634     12.7%       16.4%
   POWER FIGURES PASS: idle 12.7% (standard cells), two-stream 30.6% (standard cells) and 38.1% (whole block) of full load
   CLOCK TREE PASS: 2 clocks with a built tree in build/grade1080/spares/flow/6_final.odb (slow, typical and fast corner)

Mutant draws restricted to the engine (``make grade1080-mutants-engine``)
ran four of the sixteen seeds before the session's time ran out (seeds 1 to 3
in build/grade1080/mutant_draws, seed 4 with MUTANT_DRAW_FIRST=4). Their
survivors are listed, with no better case yet, in doc/release.rst, section
Mutant survivors. The draws restricted to the registers and
the queue on the grade have not run.

Record sign-off to the end
--------------------------

``signoff run signoff/ldl_preprocessor_1080.toml -j 8 --record`` ran again on
the same layout (the grade's sources had not changed since 9f2b511), in the
checkout of commit 8526326, beside the mutant draws at 4 and 3 threads. It
took 3 h 50 min, 70 min of it in faults:

::

   PASS  faults       5 of 5 items passed, 4172 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ldl_preprocessor_1080:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ldl_preprocessor_1080 (not signed off): 30 passed; failed: record

Every fault failed its named check:

.. list-table:: Faults of the grade
   :header-rows: 1

   * - fault
     - caught by
     - first line
   * - pin_moved
     - frozen, pins
     - fac_valid moved from 179.04 to 179.328 um on M5
   * - lane_round_carry
     - bench, workload run
     - factor beat 1 (packet 0, tone position 0, set 1) differs
   * - recip_newton_error
     - bench, workload run
     - factor beat 0 (packet 0, tone position 0, set 0) differs
   * - status_busy_fix
     - bench, rule-breaks run
     - STATUS 0x00000001 in read 4 after the last beat of a packet
   * - sdc_period
     - sdc, period of func
     - core_clk 1.04167 ns, at most 0.92593

The record failed only because the pending row that waited for it still
stood, and the row was then removed (commit 1b5eacc). The grade's 17 figures
are in runs/signoff.csv: setup +22.709 ps, hold +9.073 ps at FF, 8,346.6 um²
of cells, 48,816 cells at synthesis by the sign-off's count, 52.1 mW in the
sign-off's power total. The IR share check on the run's report:

::

   drop/VDD      0.421 %  (ok, block share 1.5 %)
   drop/VSS      0.471 %  (ok, block share 1.5 %)
   IR SHARE PASS

With this, every own check of the grade has passed on this layout.

Hand-off try
------------

``make handoff RELEASE=2.0`` on the layout and this sign-off gave HANDOFF
PASS with 22 files (GDS, abstract, Liberty at SS, TT and FF written one
corner a session, the sign-off's SPEF, netlists, the SDC of func and shift at
the grade's period, the spare table of the grade's plan and the three power
runs at 925.926 ps). Its manifest names a checkout with uncommitted changes,
so it is a try, not the release's hand-off.

The view timing check failed at first. The hand-off's worst endpoint was
sum[10][26] at +22.613 ps, the sign-off's sum[4][15] at +22.709 ps, and the
check compared endpoints by name. Two endpoints that close may trade places
between two timers, so the check now also reads the sign-off's endpoint
among the 200 worst and holds its slack to the tolerance (commit e63b5ae):

::

   hand-off     22.613 ps  from u_gram_accumulator.product_first$_SDFF_PP0_/QN to u_gram_accumulator.sum[10][26]$_DFF_P_/D
   at the sign-off's endpoint    22.780 ps
   VIEWS TIMING PASS: -0.096 ps from the sign-off's setup slack at SS, the sign-off's endpoint +0.071 ps
   TRIAL TOP PASS: fakeram7_64x256 in the notch, 10 nets routed to the est_ pins without violations
   VIEWS GDS PASS: outline, 597 pin shapes and 508 labels agree; the notch is empty
   VIEWS FAULTS PASS: every check failed its broken input

With the flow's SPEF the check still fails, by -2.828 ps on the worst path
and -2.407 ps at the sign-off's endpoint.

The mutant draws of the grade and the cases that followed them are in the
release note, section Mutant survivors.
