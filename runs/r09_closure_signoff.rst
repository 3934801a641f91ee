Closure sign-off and release
============================

This record covers the layouts that followed the signed-off first layout
(commit 471b8c8): the gated RAM clocks, the notch pockets for the router,
the test_mode port buffers, the leakage-recovery stage and the guards beside
the est\_ pins, up to the clean-checkout release run. Every layout here was
built at 8 threads, and the flow took 4 minutes without the leakage stage
and 20 with it.

Gated RAM clocks
----------------

The eighteen RAM clock pins took every core_clk edge, and at 1.345 pJ an
edge they drew most of the RAMs' Liberty power in every run, idle included.
Each pin now has its own clock gate in the RAM's wrapper (commit bb6ed7c).
The clock tree stage takes the gates off the tree and, once the tree stands,
moves each one beside its RAM's clock pin and feeds it from a nearby ungated
tree net (commit 86ef659).

The first try used ICGx4 and the old tap rule, which had been tuned for a
BUFx12f of about 20 ps. An ICGx4 into the pin's 25 fF takes about 75 ps at
SS, and eight gates on one leaf net slowed that net for its registers too.
The RAM clocks then arrived from 10 ps before to 86 ps after the registers'
mean, against a target of 60 ps before it, and hold repair added 1,223 delay
cells on the RAM inputs. With ICGx8DC (about 48 ps), a tap cost that counts
1.5 ps/um of wire to the gate, and at most two gates on a tree net, the
arrivals span 91 ps before to 45 ps after the mean. Timing closes that way,
and the flow's hold repair carries the rest. The arrivals are listed in the
clock tree stage's log.

.. list-table:: Power at TT, in mW, before and after (check-power)
   :header-rows: 1

   * - run
     - 471b8c8: whole block
     - 471b8c8: standard cells
     - gated RAM clocks: whole block
     - gated RAM clocks: standard cells
     - with leakage recovery: whole block
     - with leakage recovery: standard cells
   * - full load
     - 63.07
     - 15.27
     - 18.67
     - 14.78
     - 18.46
     - 14.57
   * - two-stream
     - 52.66 (83.5%)
     - 4.88 (31.9%)
     - 7.09 (38.0%)
     - 4.43 (29.9%)
     - 7.03 (38.1%)
     - 4.37 (30.0%)
   * - idle
     - 49.92 (79.2%)
     - 2.17 (14.2%)
     - 3.05 (16.4%)
     - 1.77 (11.9%)
     - 3.01 (16.3%)
     - 1.72 (11.8%)

Whole block is standard cells plus the RAMs at their Liberty power. The
sign-off's own total adds the limits' static-drop allowance of 28 mW to every
run, so on its figures the two-stream share read 88.6% before and 75.4%
after. The specification gives that allowance for the static drop only,
which is why the power check leaves it out of the shares and prints it
beside them. The idle margin of 3.2 points comes from the gated RAM clocks,
which took the RAM clock buffers and their pins out of the idle tree.

Notch and the router
--------------------

The router takes everything outside the die polygon for an obstruction. That
obstruction touched each of the 112 est\_ pins, which gave a short and an
end-of-line marker at every pin (224 in all), though the sign-off's checker
counted none of them. While the router works, the die is now its bounding
box and the notch is blocked by the flow's own obstructions, with a pocket in
front of each pin. The first pockets, 60 nm wider than the pin, gave 224
spacing markers, because the router treats an obstruction as wide metal,
which needs 72 nm on M4 and M5. With 100 nm the router finished clean.

The candidate sign-off of commit 46d2295 then failed its routing check on one
marker::

   FAIL  routing      4 of 5 items passed, 1110 s
         fail rules/Metal_Spacing/M4: 1 ... obstruction: and
         u_engine.g_lane[1].u_lane._00307_ at 135.668 78.348 um

Another net's M4 wire ended 34 nm from the notch edge inside the open side of
a pin's pocket, where the router saw no obstruction and the sign-off's
checker sees the notch. Two guards inside the die now flank each pin, 72 nm
from it, while the router works (commit 48cd9a1), and the route, the ECO and
the final check report 0 markers.

test_mode port buffers
----------------------

The full sign-off of the first gated layout failed electrical::

   fail slew/func/SS: 7 pins over; worst u_core_reset.u_bypass/A2 0.5826 ns (at most 0.32)

test_mode is held by case analysis in both modes, so no repair times its
net, and the resizer had shrunk its second port buffer to HB1xp67, which then
drove every reset bypass. Both buffers are now dont_touch (commit ae08724),
the net is back on BUFx4, and electrical passes.

Leakage recovery
----------------

The leakage stage (run record Leakage recovery by threshold swaps) ran on
this layout as follows. Its own figures are at TT with the timer's default
activity::

   Leakage: SL to L, 2770 swapped, 669 refused, 243 without slack or twin
   Leakage: L to R, 5900 swapped, 5746 refused, 1420 without slack or twin
   Leakage: 154 swaps taken back for endpoints under their floor
   setup_wns_func_slow_ps               30.4         20.0
   hold_wns_func_fast_ps                 9.4          9.8

.. list-table:: Standard-cell leakage at TT in the idle power run, in uW (scripts/leakage_report.py)
   :header-rows: 1

   * - flavour
     - 471b8c8
     - gated RAM clocks
     - with leakage recovery
   * - RVT
     - 5.67
     - 5.89
     - 6.93
   * - LVT
     - 18.51
     - 18.00
     - 12.98
   * - SLVT
     - 77.36
     - 68.73
     - 26.50
   * - total
     - 101.54
     - 92.62
     - 46.41

The SLVT share fell from 6.9% to 2.1% of cells, and the sign-off's setup
slack at SS from +38.1 ps (commit ae08724, partial run) to +23.9 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - what was run
     - setup SS (ps)
     - hold FF (ps)
     - result
   * - gated RAM clocks, ICGx8DC taps (86ef659)
     - full sign-off from a copy of the layout
     - +38.3
     - +7.4
     - electrical failed (test_mode), record (power moved)
   * - test_mode buffers kept (ae08724)
     - sign-off electrical, slack, clocks
     - +38.1
     - +9.1
     - pass
   * - leakage recovery (46d2295)
     - make signoff with --record, own checks
     - +23.9
     - +9.5
     - routing failed (one marker), every own check passed
   * - guards beside the pins (48cd9a1)
     - sign-off routing on the flow's layout, then the release run
     - +23.9
     - +9.5
     - SIGNOFF PASS with --release, every own check passed

The release run
---------------

A fresh clone of commit 48cd9a1 ran ``make signoff SIGNOFF_FLAGS=--release``
from an empty build folder: SIGNOFF PASS with the release bars (29 checks
pass; frozen, antenna, rebuilt, levels and faults have nothing to judge), and
every own check passed. Its DEF and netlist are byte for byte those of the
working tree's build, so the layout repeats at 8 threads. doc/release.rst
quotes the sign-off's lines.

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - PASS (start utilization 54.57%, 16 chains of 210 to 570 flops, M2 to M7)
   * - IR share
     - PASS (VDD 0.377%, VSS 0.423% against 1.5%)
   * - scan flush
     - PASS (16 chains, 8,756 scan flops, 698 shift cycles)
   * - SLVT share
     - PASS (2.09% of 56,210 cells)
   * - clock gating
     - PASS (97.71% of 8,764 flops)
   * - four-state reset check
     - PASS (1,255 core cycles, no unknown output)
   * - power figures
     - PASS (idle 11.8%, two-stream 30.0% of standard cells and 38.1% of the
       whole block)
   * - clock tree
     - PASS (both clocks built, at SS, TT and FF, after the tree and final)

Worst paths
-----------

The five worst setup paths of func at SS, from the sign-off's report
(timing/func/SS/setup.rpt). Wires on these paths are short: no net on them
adds more than 2 ps.

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
     - what dominates
   * - +23.9
     - u_gram_accumulator.product_first
     - u_gram_accumulator.sum[9][26]
     - 27 cells; full adders 406 ps, two rebuffers 81 ps, MAJ 78 ps
   * - +24.2
     - u_gram_accumulator.product_first
     - u_gram_accumulator.sum[9][25]
     - 27 cells; full adders 428 ps, rebuffers 81 ps, MAJ 78 ps
   * - +25.3
     - u_gram_accumulator.g_multiply[11].g_product.registered[0]
     - u_gram_accumulator.sum[11][26]
     - 26 cells; full adders 572 ps, OAI21 118 ps
   * - +25.7
     - u_engine.g_lane[0].u_lane.factor_a[3][2]
     - u_engine.g_lane[0].u_lane.partial[3][23]
     - 24 cells; full adders 322 ps, AO21 115 ps
   * - +25.7
     - u_gram_accumulator.product_first
     - u_gram_accumulator.sum[12][26]
     - 31 cells; full adders 389 ps, inverters 121 ps

The first path, cut short::

   0.2546 ^ u_gram_accumulator.product_first$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
   0.3085 v u_gram_accumulator.product_first$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
   0.3468 v rebuffer2211/Y (BUFx3_ASAP7_75t_L)
   0.3893 v rebuffer2179/Y (BUFx2_ASAP7_75t_L)
   0.4557 v u_gram_accumulator._15467_/Y (OA211x2_ASAP7_75t_R)
   0.5425 ^ u_gram_accumulator._15469_/CON (FAx1_ASAP7_75t_R)
   ...      (16 more full adders and carry cells)
   1.2026 v u_gram_accumulator.sum[9][26]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.2265   data required time
   0.0239   slack (MET)

All five are the 27-bit accumulations, in which the product-select flag
fans out to sixteen sums and the add then ripples. The next step would be a
carry-save form of the accumulate, or the flag registered once per sum,
which would also give the leakage stage more room.

Hold at FF, from the sign-off's slack items: func +9.5 ps and shift
+9.5 ps, both on u_engine.g_lane[3].u_lane.total_re[29] to the scan input
of total_re[5], a chain hop of one flop's clock-to-output with no cell
between. It sits at the flow's hold repair margin of 10 ps. Next, if a top
with more clock uncertainty needs it: a larger hold margin on the chain hops
alone.

Port interfaces at SS, from ``make report-ports`` on the final netlist with
the sign-off's SS parasitics (the sign-off reports only the worst output,
fac_valid at +175.1 ps, which this session puts at +145.7 ps, since it takes
the final SDC's fixed clock references):

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - slack (ps)
     - worst path
     - next step
   * - est\_ inputs
     - 417 ps in
     - +292.4
     - est_valid to the input skid's clock gate enable
     - none needed
   * - est_ready
     - 417 ps out
     - +289.2
     - core port reset synchronizer to est_ready
     - none needed
   * - fac_ready
     - 469 ps in
     - +132.0
     - fac_ready to u_factor_buffer.outstanding[1]
     - move the outstanding count next to the fac\_ pins
   * - fac\_ outputs
     - 469 ps out
     - +145.7
     - core port reset synchronizer to fac_valid
     - place the port reset's AND gate at the bottom edge
   * - ahb\_ inputs
     - 1.25 ns in
     - +627.1
     - ahb_haddr[10] to ahb_hrdata[4]
     - none needed
   * - ahb\_ outputs
     - 1.25 ns out
     - +883.1
     - fabric reset synchronizer to ahb_hreadyout
     - none needed

Hand-off
--------

In the same checkout, ``make handoff`` built the 21 files of the hand-off
folder with a manifest naming commit 48cd9a1 (clean), and ``make
check-views`` passed: the trial top placed fakeram7_64x256 in the notch with
no overlap and routed ten est\_ nets to the block with 0 violations (571 um
of wire), the netlist with the SS SPEF and func SDC gave the sign-off's setup
slack within 0.242 ps on the same endpoint, and the GDS's outline, 597 pin
shapes and 508 labels agree with the abstract, the notch empty. ``make
check-views-faults`` saw each check fail its broken input.

Not checked
-----------

Capture-mode patterns were neither generated nor simulated. No DRC or LVS
was run on the trial top. The RAMs have typical-only views, so every RAM
path, the RAM power and the IR drop are estimates. The leakage figures of
the stage's own summary are the timer's, with default activity, and read
lower than the power runs'.
