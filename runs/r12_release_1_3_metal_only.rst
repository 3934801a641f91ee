Release 1.3: queue-empty interrupt in metal only
================================================

Release 1.3 builds INT_STATUS[5] and INT_ENABLE[5] from the spare cells of
the release 1.2 routed database (build/eco2/flow/6_final.odb) by changing
metal and vias alone. This record covers the stage from the first mapping to
the signed-off layout: runs in the working tree on the sources of commits
e0e9693 to 89850f9, whose build folder was lost with its machine, so their
logs no longer exist and the figures below are those printed at the time.
The clean-checkout release run on commit 15af55b rebuilds every one of them
(last section). Every run started from the same 1.2
database and ran at 8 threads. From the gate list to GDS the stage takes
about five minutes: 5 s to map, a minute to connect, about 50 s for the two
route tries with their checks, and the rest in the final step and the GDS
merge.

The mapping against the plan
----------------------------

The gate list (eco3/spare_gates.csv) has 20 gates and 2 flops, and
``metal_map.py`` put them on 22 spares of three groups. Equivalence of the
mapped layout against the synthesis of the 1.3 RTL passed at the first try,
in 83 s.

.. list-table:: Plan and layout
   :header-rows: 1

   * - figure
     - architecture
     - plan (specification)
     - layout
   * - gates and flops
     - about 19 to 30 gates, 2 flops
     - 20 and 2
     - 20 and 2
   * - groups
     - three or four near the registers
     - g01, g02, g07 (10, 6 and 6 cells)
     - the same
   * - changed nets
     - about 45
     - 45 (22 new, 9 routed again, 14 with a branch)
     - 45 (frozen check)
   * - farthest pin of a used spare's nets
     - about 20 um
     - 21.9 um
     - \-
   * - wire added
     - \-
     - \-
     - 298.2 um: 161.9 on new nets, 121.8 of branches, 14.5 on nets routed again
   * - top routing layer
     - the lowest that closes
     - M3
     - M3
   * - hold at FF on the INT_STATUS leaf
     - a few ps lost
     - 12.1 ps (estimate)
     - 12.3 ps

Two changes came in while the list was written. The INT_STATUS gate's
enable gained the event, because the core-reset flush raises it without a
pull (design review, the note after DR-23). And the read select of
INT_ENABLE was first built with a spare AND2 from two nets of the 1.1 ECO;
the 1.0 logic already has that select as one net (u_ahb_regs._088_), which
saves an AND2, the scarce master, and a pin that had no access point (below).

What failed on the way
----------------------

The first route held every other net as special wiring, as release 1.2 did,
and routed the nets that gain a pin in full. It stopped at pin access:

::

   [ERROR DRT-0073] No access point for u_ahb_regs.eco1_272_/B2 (AO332x1_ASAP7_75t_R). 1 pins have
   none (AO332x1_ASAP7_75t_R/B2 N: 1). Fixed metal, fill, blockages, neighbours or the die's edge
   shut them in.

With its own via gone, the pin's only access point lay within spacing of the
held wires of its neighbours, which 1.1 had routed around that via. Keeping
the net's old wiring, as special wiring of the same net, with all its pins
on the net did not help: the router does not count that wiring as
connecting the pins, and seven pins of the 14 nets then had no access point
at all. So a net that gains a pin keeps its wiring and, in the scratch
session only, keeps just the existing pin nearest to the new ones, from
which the router draws a branch. The other old pins are off the net in that
session, so the scratch route reports markers where the held wiring touches
them (226 to 238 in the tries), none of which exists in the real design. The
router's check therefore runs on the spliced database, and that check
decides.

On the spliced database of the first try, the branch of eco1_net_37 from
u_ahb_regs.eco1_249_/B left three markers, an end-of-line spacing to the
held eco1_net_36 on M2:

::

   violation type: Lef58SpacingEndOfLine
   	srcs: net:eco1_net_36 net:eco1_net_37
   	bbox = (8.0870, 102.6720) - (8.1130, 102.6900) on Layer M2

The route rule takes such an anchor off the list and branches the net from
its next existing pin (``metal_anchor.py``). The second try, from the
driver's output u_ahb_regs.eco1_248_/Y, checked clean with M3 as the top
layer, so M4 and M5 were not tried.

The frozen check and the masks
------------------------------

The frozen check kept ports, pins, pin order, outline, placement, base
layers and the layers V4 to M7, and counted 0 cells added, removed, resized
or moved and 45 nets rerouted, each exactly its goal. The frozen check counts
the 22 new nets as rerouted, as it counted the new tie nets of release 1.2.
Its faults check caught both planted faults: the INT_STATUS[5] spare moved by
one site (frozen:base_layers), and the same flop clocked from the read gate's
leaf (equiv).

``make eco3-check-masks`` compared the 1.2 and 1.3 GDS in 96 s:

::

   M1 drawing         19/0      1561380   1561417  same
   M2 drawing         20/0       822882    823314  differs, XOR 2.39814 um2
   V1 drawing         21/0      2243999   2244036  differs, XOR 0.039204 um2
   V2 drawing         25/0       326128    326376  differs, XOR 0.131544 um2
   M3 drawing         30/0       607767    608113  differs, XOR 4.51885 um2
   V3 drawing         35/0       130505    130487  differs, XOR 0.007776 um2
   M4 drawing         40/0       245518    245491  differs, XOR 0.298944 um2
   V4 drawing         45/0        94866     94866  same
   changed masks: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing
   GDS COMPARE PASS: the layers of 22 unchanged patterns are identical, 6 of 38 layers differ

M1 holds 37 more shapes, the router's patches at the new pins, but they lie
inside the cells' own M1, so the mask is the same. V3 and M4 change only by
removal: the nets routed again in full had M4 segments in 1.2 and are now on
M2 and M3.

Picture
-------

.. image:: ../doc/images/eco3.png

``make eco3-picture`` drew it from the 1.3 database of the record run: the
area x 0 to 40 um, y 82 to 123 um, with the 22 used spares (+), the new and
fully rerouted nets (yellow) and the nets that gained a branch, drawn whole
(red). The picture is generated; flow/metal_picture.tcl is its generator.

Hold of the change
------------------

Before the route, ``make eco3-hold-estimate`` timed each net that gains a pin
and the flops on both leaves. After it, ``make eco3-hold-check`` timed the
same paths on the 1.3 database with its extraction (func mode; shift mode is
the same but for the reset):

.. list-table:: Hold at FF of the paths on the changed leaves and nets (ps)
   :header-rows: 1

   * - net or leaf
     - 1.2
     - estimate
     - 1.3, same path
     - 1.3, worst path
   * - INT_STATUS gate leaf (_049_)
     - 16.86
     - 12.12
     - 12.28
     - 12.28
   * - setup gate leaf (_050_)
     - 15.79
     - 14.22
     - 14.10
     - 14.10
   * - ahb_hwdata[5] (net5393)
     - 17.54
     - 17.54
     - 49.56
     - 49.56
   * - read select of ID (eco1_net_37)
     - 58.11
     - 58.11
     - 61.19
     - 53.43
   * - reset (_1369_)
     - 82.25
     - 82.25
     - 96.21
     - 93.45

A pin on a data net only adds load and delays its paths, which helps hold.
The leaves lose what the estimate said, within 0.15 ps. At SS the leaves go
from 57.2 to 46.7 ps and from 51.8 to 48.1 ps. No path needed a spare
HB4xp67.

The endpoint compare then timed all 19,221 endpoints of each mode at SS and
FF on both databases. The first compare counted only the fan-out of the 45
changed nets and the leaves as reached, and found 1,784 other endpoints at FF
that had moved, by up to +1.1 and -0.16 ps. The flow's extraction lumps the
fringe to neighbouring wires into each net's own capacitance, so a new wire
changes the parasitics of the nets beside it, fabric clock nets among them.
``spef_changed_nets.py`` found 841 nets whose extraction differs (22 of them
new). With their fan-out counted too, 3,083 endpoints are reached, every one
with positive hold, and the other 35,364 are within 0.011 ps at FF and
0.036 ps at SS, the rounding of the parasitics files:

::

   fast: 35364 endpoints not reached by the change, largest change 0.011 ps (tolerance 0.05 ps); 3083 reached or new, worst 11.426 ps
   slow: 35364 endpoints not reached by the change, largest change 0.036 ps (tolerance 0.05 ps); 3083 reached or new, worst 35.886 ps

The tolerance of 0.05 ps was set after that first compare, once the cause was
known. The worst reached endpoint at FF is u_config_queue.entry_zero[10]/D at
11.43 ps, 1.10 ps better than in 1.2, and the worst that lost hold is
INT_STATUS[0]/SI on the INT_STATUS leaf, from 16.86 to 12.28 ps.

Setup and hold, 1.2 against 1.3
-------------------------------

``make eco3-timing-table``, on the router's extraction of each database:

.. list-table:: Worst slack (ps), func and shift
   :header-rows: 1

   * - corner
     - setup 1.2
     - setup 1.3
     - hold 1.2
     - hold 1.3
   * - SS
     - 17.2 / 3307.1
     - 17.2 / 3307.1
     - 26.0 / 26.0
     - 26.0 / 26.0
   * - TT
     - 265.9 / 3510.0
     - 265.8 / 3510.0
     - 16.2 / 16.2
     - 16.2 / 16.2
   * - FF
     - 333.3 / 3621.1
     - 333.3 / 3621.1
     - 9.8 / 9.8
     - 9.8 / 9.8

The sign-off's own slack on 1.3 is +24.1 ps setup at SS and +9.47 ps hold at
FF, as on 1.2.

Sign-off and own checks
-----------------------

``make eco3-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on the working
tree with the sources of commit 89850f9 gave SIGNOFF PASS for
ldl_preprocessor_eco3, 30 checks passed; its figures are the
ldl_preprocessor_eco3 rows of runs/signoff.csv (setup +24.1 ps at SS, hold
+9.47 ps at FF, 46.47 mW, 50,078 cells in the synthesis of the 1.3
patched copy, 38,534 timed endpoints, 371,598 um of wire), against 46.47 mW, 50,060
cells, 38,526 endpoints and 371,300 um in the 1.2 rows. The own checks of the
same target on that database:

.. list-table:: Own checks on the 1.3 database (record run, sources of 89850f9)
   :header-rows: 1

   * - check
     - result
   * - scan flush
     - PASS: 16 chains, 8,763 flops; chain 15 (fabric_clk) has 214 flops with
       the two used spares, and the 132 free spare flops stay off the chains
   * - clock gating
     - PASS: 96.24% of flops gated, the two used spares counted as gated
   * - SLVT share
     - PASS: 2.07%
   * - four-state check
     - PASS
   * - clock tree
     - PASS
   * - spare check
     - PASS: 22 used spares off their tie nets, the free ones on them
   * - GDS layer compare
     - PASS (above)
   * - hold estimate and endpoint compare
     - PASS (above)
   * - floorplan check
     - FAIL: "chain 15 holds the spare flop spare_g01_sdfh_0; 122 scan flops
       in no chain". The check knew only free spare flops and stopped the
       fabric chain at the first used one. Commit f985c0d gives it the 1.3
       spare table (``--used``), with tests that a used flop left off its
       chain and a spliced flop marked free both fail. On the 1.3 database
       that the release run rebuilt from the clean checkout (below),
       ``make eco3-check-floorplan`` passed: 16 chains of 214 to 572 flops,
       8,763 flops, 132 free spare flops off the chains, 2 used spare flops
       on them, all nine checks passed.
   * - power figures and IR share
     - their results were not read before the build folder was lost; they
       are not claimed here

Clean-checkout release runs
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout rebuilds 1.0 to
1.3 from the committed files and signs off all four with their own checks,
two at a time at 7 threads. Three runs were started.

The first, on commit 15af55b (moved forward to 80b293c for the record rows
of ldl_preprocessor_eco3), rebuilt the four layouts in 31 minutes, with the
same 22 spares and the M3 route at try 2 as the record run. It ended with its
session while 1.0 and 1.1 were being signed off, with every check reported
until then passing.

The second, on commit 97c3f94 (the lock of 41 files copied in), started at
18:45 UTC on 2026-12-22 and ran beside other layouts and sign-offs. Its
layouts were again those of the record run (the 1.3 stage mapped the same 22
spares, routed clean at M3, and its floorplan check and spare check passed).
Releases 1.0, 1.1 and 1.2 gave SIGNOFF PASS with the release bars, and 1.3
failed:

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco3/synth/ldl_preprocessor.v
   SIGNOFF FAIL ldl_preprocessor_eco3 (not signed off): 26 passed; failed: gatesim, size, equiv, faults, record; not applicable: antenna, rebuilt, levels

``make signoff`` built the layouts of all four releases and the patched
copies, but not the synthesis of the 1.3 copy, which the configuration names
as files.synth and which equivalence, the gate-level bench, the size check and
the fault that equivalence must catch all read. The record run had it because
``make eco3-synth`` had been run by hand in that working tree. Commit 9d909bf
makes the synthesis a prerequisite of ``eco3-signoff`` and of ``signoff``. The
other 26 checks of 1.3 passed, among them bench, frozen, goals, slack, ir and
drc, with setup +24.1 ps, hold +9.47 ps at FF and the same cell area
(8,486.6 um²) as the record run. Its own checks passed as far as they ran:
spares, floorplan (2 used spare flops on chain 15, 132 free off the chains),
hold estimate, GDS layer compare (M2, V1, V2, M3, V3 and M4 differ), IR share
(0.377% on VDD, 0.423% on VSS), SLVT share 2.07% of 57,674 cells, clock
gating 96.24% of 8,903 flops with the free spare flops counted as ungated,
four-state run, scan flush of 16 chains and 8,763 flops with the 2 used spare
flops, and the clock-tree report at SS, TT and FF. The run was stopped during
the power figures and the endpoint hold compare of 1.3, once the third run
had started, so these two are not read from it.

The third, on commit 9d909bf, started at 21:54 UTC. It rebuilt the four
layouts and gave SIGNOFF PASS for ldl_preprocessor at 23:31 UTC and for
ldl_preprocessor_eco1 (31 checks) at about 00:05 UTC; the sign-off of 1.2
was running and that of 1.3 had not started when
this record was committed at the end of its session, which also ends the
run. Release 1.3 is therefore still not released. The release run of 1.2,
with three releases and nothing beside it, took 82 minutes, so a run of all
four alone should take about two hours. Beside the release 2.0 layouts and
sign-offs of the same session, the 1.0 sign-off and its own checks took 73
minutes in the third run.

The fourth, on commit 8d7d414 (the lock of 43 files, with the 1.3 bench and
test patches), started at 01:26 UTC on 2026-12-23 as the session's first long
command, with nothing heavy beside it. It rebuilt the four layouts in 26
minutes (again the 22 spares and the M3 route of the record run) and signed
off all four with the release bars:

::

   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ldl_preprocessor_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ldl_preprocessor_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  frozen       12 of 12 items passed, 431 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 458 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldl_preprocessor_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Every figure of 1.3 equals its row in runs/signoff.csv (setup +24.1 ps,
hold +9.47 ps at FF, cell area 8,486.6 um², 45 nets rerouted, bench eighth
17,041 cycles), so no record run followed. The own checks of 1.3:

::

   PASS start utilization      55.17% with the spares, 54.57% without (cells 7828.2, 1216 spare and tie cells 144.3, macros 5359.4, core 24166.9 um2)
   PASS scan chains            16 chains of 214 to 572 flops, 8763 flops, 132 spare flops off the chains, 2 used spare flops on them
   SPARES PASS: 67 groups of 1216 cells, exactly their masters, 22 used spares with a live input and a load, ...
   METAL TIMING PASS: 56 rows, every hold slack positive
   GDS COMPARE PASS: the layers of 22 unchanged patterns are identical, 6 of 38 layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing)
   IR SHARE PASS (VDD 0.377 %, VSS 0.423 %)
   SLVT SHARE PASS: 2.07% of 57674 cells, limit 35%
   CLOCK GATING PASS: 96.24% of 8903 flops behind a clock gate, free spare flops counted as ungated, at least 90% required
   XCHECK PASS
   SCAN FLUSH PASS: 16 chains, 8763 scan flops, 2 used spare flops on the chains, 132 free spare flops off the chains, 700 shift cycles at 100 MHz
   CLOCK TREE PASS: 2 clocks with a built tree in build/eco3/flow/6_final.odb (slow, typical and fast corner)
   POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load

The power of 1.3 at TT is that of 1.2 to the microwatt: full load 14.585 mW of
standard cells and 18.468 mW for the whole block, two-stream 4.378 and 7.038 mW,
idle 1.729 and 3.018 mW. The own checks of 1.0, 1.1 and 1.2 passed with the
figures of their releases.

One own check did not run, and ``make signoff`` exited 2. The own checks of 1.3
run in a make whose RESULTS_DIR names the 1.3 layout folder, and the endpoint
hold compare ran in that make too. Its prerequisite build/eco3/flow/6_final.odb
then matched the rule of the 1.0 final stage, so make started to rebuild
release 1.0 into the 1.3 folder (floorplan to the leakage stage, 04:12 to
04:17 UTC, and the 1.1 patch against the 1.3 netlist, which failed). The
rebuild was stopped in the leakage stage, before the final stage; the 1.3
final files (6_final.odb, .def, .v, .spef, .gds, written at 01:50) were not
touched, and the stray stage files were removed. Commit 9f2b511 runs the hold
compare in a make of its own, as its own target does. Run that way in the
same checkout, with the 1.3 database marked as up to date (``make -o
build/eco3/flow/6_final.odb eco3-hold-check``, the recipe of 8d7d414 unchanged
by the fix):

::

   SPEF: 864 of 61496 nets differ, 22 of them new
   slow: 33370 endpoints not reached by the change, largest change 0.001 ps (tolerance 0.018 ps); 5077 reached or new, worst 29.207 ps
   HOLD COMPARE PASS
   fast: 33370 endpoints not reached by the change, largest change 0.002 ps (tolerance 0.018 ps); 5077 reached or new, worst 10.497 ps
   HOLD COMPARE PASS

The run took 3 hours 2 minutes to the end of the power runs. Release 1.3 is
named on commit 8d7d414 with this run. A release run of commit 9f2b511 or
later, which ``make signoff`` of release 2.0 is, repeats 1.0 to 1.3 with the
fixed target.

Not checked
-----------

The change routes its nets with every other wire held, so no net outside the
45 moves, but the extraction of 841 nets changes through the fringe of the new
wires, and the endpoint compare is the only check of what that does. Capture
patterns are not generated, as for every release. Spare flops that are still
free are not simulated.
