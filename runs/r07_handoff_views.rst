Hand-off views and the trial top
================================

The views were built from the routed database that the sign-off of
runs/signoff.csv passed (6_final.def with sha256 cde081d7...391bc), with the
sign-off's parasitics and its three power runs on the same DEF, given to make
as RESULTS_DIR, SIGNOFF_DIR and POWER_DIR. The scripts were not yet
committed, so the manifest names commit d425cd2 with a dirty tree. No layout
stage and no sign-off was run. Every make call here took under 30 seconds on
4 threads.

The router's abstract
---------------------

The abstract that the router writes obstructs the notch. Its bloated shapes
reach into the notch on every layer from M1 to M7 (118 rectangles), and on
the implant, well, gate and active layers, where one rectangle covers the
whole notch. With the channel estimator's RAM placed in the notch, its
shapes overlapped shapes of the block on the same layer 2,507 times. The
est\_ pins could not be reached either: 500 of the 506 signal pins, all 113
est\_ pins among them, had an obstruction within 72 nm on their own layer. It
also gave no outline, only the bounding box as SIZE.

The fix writes the abstract from the database instead of post-editing the
router's (flow/views.tcl, view ``lef``). The script takes the die polygon as
an OVERLAP polygon with SIZE as its box, every pin as drawn, and one
obstruction per signal layer M1 to M7 that covers the L less a pocket at each
pin. Supply pins are the M7 straps, and the script stops if a supply pin has
a shape on any other layer.

A first trial top with pockets of the minimum spacing (24 nm) around each
pin gave 20 routing violations. There were 8 metal spacing faults on M5
between the top's wire on a pin and the pocket's walls, and 12 shorts on M2
and M3, where the router reached an M4 pin from below because it could not
enter the pocket on M4. The router treats an obstruction as wide metal, and
the kit's spacing table wants 72 nm between a wide shape and a wire on M4 to
M7. With pockets of the layer's spacing to wide metal the same top routed
without violations.

.. list-table:: The two abstracts
   :header-rows: 1

   * - figure
     - router's abstract
     - abstract from the database
   * - outline
     - SIZE only
     - OVERLAP polygon of 6 corners, SIZE its box
   * - obstruction rectangles in the notch, M1 to M7
     - 118
     - 0
   * - obstructions on other layers
     - implants, wells, gate, active (50,824 rectangles in the file)
     - none
   * - supply pins
     - M7
     - M7 straps only (VDD 45, VSS 46), nothing on M8 or M9
   * - signal pins with an obstruction within 72 nm
     - 500 of 506
     - 0
   * - overlaps of RAM and block shapes in the trial top
     - 2,507
     - 0
   * - file size
     - 2,088,964 bytes
     - 103,256 bytes

The kit's technology LEF has no OVERLAP layer (it is commented out), so the
router's LEF reader drops the polygon with warning ODB-0176. KLayout reads
it. A top that uses the router therefore sees the block as its bounding box
for placement and must place the notch's RAMs by hand, as the trial top
does. The obstructions alone keep its wires out of the block.

Trial top
---------

``make trial-top`` reads the technology LEF, the kit's cell LEFs, the
block's abstract and SS timing view, and fakeram7_64x256 (33.25 x 46.8 um)
with its Liberty. The netlist is tests/cases/trial_top/ldl_trial_top.v. The
die is the block's bounding box with the block at the origin. The RAM is at
(149.702, 75.024) um in R0, 14 um right of the notch's vertical edge, with
its pins on the M4 tracks. The script checks, before routing, that the RAM
lies inside the notch and outside the L, that no RAM shape meets a block
shape on its layer, that every signal pin touches the outline from inside
and keeps 72 nm clear of obstructions, that no obstruction covers a supply
strap, and that the Liberty cell and the abstract have the same signal pins
with the same directions. It then routes
globally and in detail on M2 to M7.

.. list-table:: Routed nets of the trial top (0 violations)
   :header-rows: 1

   * - net
     - block pin
     - edge and layer
     - from
     - length
   * - est_low[0] to est_low[3]
     - est_data[0], [12], [24], [36]
     - horizontal, M5
     - top ports on the die's upper edge
     - 49.44 um each
   * - ram_data[0] to ram_data[3]
     - est_data[48], [64], [80], [95]
     - vertical, M4
     - the RAM's rd_out[0] to rd_out[3]
     - 24.19, 33.36, 42.53, 51.12 um
   * - est_valid, est_ready
     - est_valid, est_ready
     - vertical, M4
     - top ports on the die's right edge, around the RAM
     - 111.17 um each

The router's report::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 571 um.
   Total wire length on LAYER M4 = 134 um.
   Total wire length on LAYER M5 = 292 um.
   Total wire length on LAYER M6 = 144 um.
   Total number of vias = 16.

After extraction, the top was timed through the views with one ideal clock
on the block's and the RAM's clock pins (both left unrouted) and 200 ps of
external delay on the ports. The path from the RAM into est_data[64] reads
218.0 ps at the RAM's rd_out[1] and 1.6 ps of wire, against a required time
of 874.3 ps from the block's view, so the view's setup arcs and clock
latency are in use. These slacks only show that the views link and time.

Parasitics for the hand-off
---------------------------

The flow's 6_final.spef and the sign-off's parasitics are separate
extractions with the kit's one set of extraction rules, and they differ. The
sign-off's SS, TT and FF files are equal, since there is only one set of
rules. Timed
with the final netlist, the SS cells and the func SDC, the two sources give:

.. list-table:: Worst setup slack, func, SS
   :header-rows: 1

   * - parasitics
     - slack
     - endpoint
   * - sign-off's report
     - +30.956 ps
     - u_engine.g_lane[0].u_lane.partial[1][29]
   * - sign-off's SS.spef, in the read-back check
     - +30.964 ps
     - the same
   * - flow's 6_final.spef
     - +24.828 ps
     - u_engine.g_lane[0].u_lane.partial[0][32]

So the hand-off carries the sign-off's parasitics of each corner, and the
timing views are written from them. ``make views`` and ``make handoff`` stop
unless the sign-off's report.json lists the same 6_final.def (and, for the
hand-off, the same GDS) as the layout, and the three power reports the same
DEF.

Timing views
------------

Each corner is written in a session of its own from the func SDC less its
set_driving_cell lines, as before. The views keep the SDC's 5% OCV derates
and the RAMs' 10% model derate, so a top must not derate the block's cell
again. The view sessions read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, view session
     - setup, sign-off
     - hold, view session
     - hold, sign-off
   * - SS
     - +31.0 ps
     - +31.0 ps
     - +25.0 ps
     - +24.9 ps
   * - TT
     - +309.1 ps
     - +305.4 ps
     - +15.7 ps
     - +15.7 ps
   * - FF
     - +361.5 ps
     - +364.8 ps
     - +8.4 ps
     - +8.8 ps

The worst TT and FF setup paths start at the fac_ready port, whose slack
follows the driving cell that the views leave out (with the func SDC's
driving cell, TT reads +302.7 ps). The router warns that the model leaves out
exceptions given with -to (the clock-crossing bounds and hold false paths),
which makes it tighter. 156 drivers have no parasitics in any corner. The
three that were looked at drive nets without loads (an unused full-adder
output, a tie cell, the unused input ahb_hwdata[27]).

Hand-off folder
---------------

``make handoff`` wrote 21 files and MANIFEST.txt, which lists each file
with its sha256, size and source, the commit and whether the tree was
dirty. The GDS has no layout in fakeram7_64x256 and fakeregfile_128x64,
because the kit ships those RAMs as LEF and Liberty only, and the manifest
says so. Any other empty cell stops the target.

.. list-table::
   :header-rows: 1

   * - file
     - source
   * - ldl_preprocessor.gds
     - 6_final.gds, the kit's cell layouts merged
   * - ldl_preprocessor.lef
     - abstract from the database
   * - ldl_preprocessor_{SS,TT,FF}.lib
     - one session a corner, the sign-off's parasitics
   * - ldl_preprocessor_{SS,TT,FF}.spef
     - the sign-off's parasitics
   * - ldl_preprocessor.v, ldl_preprocessor_pg.v
     - final netlist without fillers and taps, and the same with VDD and VSS
   * - ldl_preprocessor_func.sdc, ldl_preprocessor_shift.sdc
     - 6_final_func.sdc and 6_final_shift.sdc
   * - power/{full_load,two_stream,idle}
     - summary.txt, and the sign-off's report.json and log of the run

.. list-table:: Power, TT, from the sign-off's power runs (RAM power is an estimate)
   :header-rows: 1

   * - run
     - whole block
     - standard cells
     - share of full load
   * - full load
     - 91.067 mW
     - 15.266 mW
     - 100%
   * - two streams
     - 80.660 mW
     - 4.875 mW
     - 31.9%
   * - idle
     - 77.920 mW
     - 2.167 mW
     - 14.2%

Read-back checks
----------------

Each check ran on the hand-off folder, and ``make check-views-faults`` ran
it again on a broken input.

.. list-table::
   :header-rows: 1

   * - check
     - on the hand-off
     - broken input
     - result on it
   * - ``check-views-lef``: trial top on the hand-off's LEF and SS view
     - PASS, 10 nets, 0 violations
     - est_data[0] moved 0.5 um along the edge
     - FAIL: pin est_data[0] meets an obstruction on M5
   * - ``check-views-timing``: netlist, SS SPEF, func SDC
     - PASS, +0.008 ps from the sign-off, same endpoint (tolerance 2 ps)
     - the flow's 6_final.spef
     - FAIL: -6.128 ps from the sign-off, another endpoint
   * - ``check-views-gds``: outline, pins and labels, notch and layers above M7
     - PASS, 597 pin shapes and 508 labels
     - est_data[0] moved 0.5 um
     - FAIL: 4 differences (shape and label of est_data[0])

The first version of the trial top checked signal pins only, and with the
VDD straps moved 0.5 um in the abstract (``make check-views-faults
MOVED_PIN=VDD``) it passed, which the target reported. It now also checks the
straps against the obstructions and fails that input (pin VDD meets an
obstruction on M7), as does the GDS check.

By hand, the trial top also failed with the RAM moved 5 um into the block
(983 overlapping shape pairs, and outside the notch), and with est_valid renamed in a
copy of the SS view (pin missing from the Liberty cell). A copy of the GDS
check with the notch's corner moved 10 um into the block found the block's
shapes there, and one with M6 as the top layer found the M7 straps.

Not checked
-----------

* No DRC or LVS of the hand-off GDS or of the trial top, and the trial top
  wrote no GDS.
* The GDS check compares pin shapes, labels, the outline and the empty notch.
  It does not compare the block's metal with the obstructions, for example
  that no other net lies within 72 nm of a pin.
* The trial top routed no supply. The M7 straps as pins, and an M8 grid
  joining them, were not tried.
* The timing views cover the func mode only. No view was read at TT or FF in
  a top, and the top was timed with ideal clocks.
* The abstract has no antenna figures. The kit's technology LEF has no
  antenna rules.
* The abstract's OVERLAP polygon is not seen by the router (see above), and
  check_placement was not run on the trial top.

The runs table is left as it is, since its columns describe layout runs of
the block and this run changed no layout.
