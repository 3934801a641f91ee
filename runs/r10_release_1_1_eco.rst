Release 1.1: the Gram saturation ECO
====================================

Release 1.1 adds the Gram saturation event (INT_STATUS[4]) as a functional ECO
on the routed database of release 1.0. This record covers the synthesis of the
patched RTL, the ECO stages from the first import to the signed-off layout,
and the sign-off and own checks on that layout. Every layout here started
from the 1.0 database that the stages of the committed scripts rebuild
(build/flow/6_final.odb, the layout of release 1.0), ran at 8 threads and
took about one minute from import to GDS, of which detailed routing took a few
seconds.

The patch and its cone
----------------------

The patched RTL synthesizes to 49,905 logic cells and 8,769 registers, against
49,600 and 8,764 for release 1.0, with the same script and settings. The
difference of 305 cells is not the change, since synthesis optimizes the
whole netlist at once and unrelated units come out a little different (the
reciprocal unit gained 70 cells).

``scripts/eco_patch.py`` compares the two netlists endpoint by endpoint. It
simulates both from the same random register, RAM and port values (1,024
patterns, a quarter of them with ones at a probability of 1/16 and a quarter
at 15/16), and also counts as changed any endpoint whose cone reads a new
flop. The first version used plain random patterns and missed the status
crossing's request, pending flags and batch gate enable, because a batch that
only the new flag makes due needs every other flag clear at once. With the
new-flop rule it finds the 5 new flops and the 17 changed endpoints that the
specification lists (section ECO targets), the two clock-gate enables among
them.

.. list-table:: Cone of the change in the patched netlist
   :header-rows: 1

   * - figure
     - cells
   * - plan's estimate (specification, release 1.1)
     - 200 to 300
   * - whole fan-in cone of the 22 endpoints
     - 607 (602 gates and 5 flops)
   * - gates whose net the 1.0 database already has
     - 319
   * - cone to build
     - 288 (283 gates and 5 flops)
   * - of which the saturation compare in the accumulator
     - 153

The whole cone is twice the estimate because it holds the address decode and
read multiplexer of three ahb_hrdata bits, the batch_start logic that feeds
eleven registers, and 256 inverters of the Gram words. The inverters and the
decode already exist in the 1.0 database, and reusing their nets brings the
cone to build within the estimate.

ECO stages and figures
----------------------

.. list-table:: Figures of the signed-off ECO layout
   :header-rows: 1

   * - figure
     - target
     - result
     - from
   * - cells added
     - at most 576
     - 302 (288 from the patch, 1 slew buffer and 13 hold buffers from the repair)
     - sign-off frozen and goals
   * - cells removed
     - listed under except
     - 54 (the dead 1.0 gates of the changed cones)
     - sign-off frozen
   * - cells resized
     - -
     - 1
     - sign-off frozen
   * - start cells moved
     - 0
     - 0
     - sign-off frozen and goals
   * - nets rerouted
     - at most 1,200
     - 1,114 (920 that the import touched)
     - sign-off frozen and goals
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged, with the 54 removed cells and 5 new sinks excepted
     - sign-off frozen
   * - new cells' move in legalization
     - -
     - mean 1.96 um, largest 19.1 um
     - ``eco_2_place.json``
   * - router markers after the incremental route and after the repair
     - 0
     - 0 and 0
     - ``5_route.json``, ``5_eco.json``

The import of the final scripts touched 920 nets, two more than the 918 that
the specification counted for the targets, because the new loads of input
ports moved behind the port buffers (section What failed on the way). The
other 194 rerouted nets belong to the repair's buffers and to the router's
neighbours, within the allowance of 282.

The import puts the new flops into the nearest chain ends of their clock:
batch_saturation and saturation_pending at the end of chain 0, gram_saturated
at the end of chain 10, and int_enable[4] and int_status[4] at the end of
chain 15. The scan flush passes with chains of 212 to 572 flops (8,761 scan
flops). Each new flop hangs on the clock leaf, or the gated net, with the sink
nearest to it. gram_saturated sits 34 um from the nearest ungated core_clk
sink, because the Gram output registers around it are all behind the output
stage's clock gate. The extra wire on its clock is covered by the repair's
hold check, and its worst path has 216 ps of setup slack.

Timing, 1.0 and 1.1
-------------------

Sign-off slack in ps, from the sign-off of release 1.0 (same layout as the
release run, repeated for this record) and of ldl_preprocessor_eco1:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - func SS
     - +23.9
     - +24.1
     - +25.2
     - +25.2
   * - func TT
     - +268.7
     - +266.6
     - +15.8
     - +15.8
   * - func FF
     - +337.9
     - +338.3
     - +9.5
     - +9.5
   * - shift SS
     - +3,361.5
     - +3,358.4
     - +25.2
     - +25.2
   * - shift TT
     - +3,544.8
     - +3,542.8
     - +15.8
     - +15.8
   * - shift FF
     - +3,648.0
     - +3,646.5
     - +9.5
     - +9.5

The worst paths of the block are still the 27-bit accumulations of release
1.0. The worst paths through the ECO's cells, by the final step's extraction
(``make eco1-report``):

::

    ECO PATH func_slow  setup    171.5 ps  u_gram_accumulator.gram_saturated$_SDFF_PP0_/QN -> scan_out[10]
    ECO PATH func_slow  hold      66.3 ps  u_status_cdc.batch_saturation$_DFF_P_/QN -> u_status_cdc.saturation_pending$_SDFF_PP0_/SI
    ECO PATH func_fast  hold      23.1 ps  u_status_cdc.batch_saturation$_DFF_P_/QN -> u_status_cdc.saturation_pending$_SDFF_PP0_/SI
    ECO PATH shift_fast hold      23.1 ps  u_status_cdc.batch_saturation$_DFF_P_/QN -> u_status_cdc.saturation_pending$_SDFF_PP0_/SI

The worst functional path that ends inside the block runs from a Gram output
register through the compare into gram_saturated, with 215.8 ps of setup
slack at SS.

What failed on the way
----------------------

* The place-and-route tool has no JSON package, so the import could not read
  the patch. The patch is now written as a Tcl dictionary beside its JSON
  copy.
* The database keeps escaped brackets in instance names
  (``write_select\[2\]``), so the first import found no register with a bus
  index. Names are now matched without escapes and created with them.
* The first complete ECO connected the new loads of input ports in front of
  the port buffers, and the sign-off's electrical check failed on 15 ports
  (port_buffers). The import now hangs them on the port buffer's output. The
  next run still failed on ahb_hwdata[4], whose port buffer had become a hold
  buffer in release 1.0, so a hold buffer counts as a port buffer too.
* The first placement put each new gate at the mean of all its placed
  neighbours. The batch_start cone was pulled 45 to 60 um away from its
  registers, towards the core reset buffers near the notch corner and the
  accumulator, and tones_pending[6] missed setup by 205 ps before the repair
  (-157 ps in the next run). The repair resized six cells and reached
  +18.7 ps, and a later run only +4.1 ps. The import now starts each new flop
  at the placed cells of its own fan-in, a flop that only new flops feed at
  its clock gate, and lets only nets of up to 8 pins pull a gate. The ECO then
  met setup before any repair (+17.2 ps by the router's extraction, the same
  as after it).
* A sign-off run on an early ECO layout failed the rtl check on 17 registers,
  because the copy's design.json still listed the 1.0 RTL before the bench
  patch existed. With the patches complete the rtl check passes.

Sign-off and own checks
-----------------------

``make eco1-signoff`` with ``--record`` on this layout gave SIGNOFF PASS for
ldl_preprocessor_eco1 (30 checks pass; antenna, rebuilt and levels have nothing
to judge, and the record was written, not compared). The faults check caught
the batch gate's 1.0 enable in the bench run ``saturation``. The fault without
the 0x8000 bound runs only with ``--release``.

::

    PASS  frozen       7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 1028 s
    PASS  gatesim      24 of 24 items passed, 1063 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 157 s
    figures: cells_added=302 cells_removed=54 cells_resized=1 cells_moved=0 nets_rerouted=1114
    SIGNOFF PASS ldl_preprocessor_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks on the ECO database and the patched sources all passed:

::

    IR SHARE PASS
    SCAN FLUSH PASS: 16 chains, 8761 scan flops, 700 shift cycles at 100 MHz
    SLVT SHARE PASS: 2.11% of 56458 cells, limit 35%
    CLOCK GATING PASS: 97.69% of 8769 flops behind a clock gate, at least 90% required
    XCHECK PASS
    POWER FIGURES PASS: idle 11.9% (standard cells), two-stream 30.0% (standard cells) and 38.1% (whole block) of full load
    CLOCK TREE PASS: 2 clocks with a built tree in build/eco1/flow/6_final.odb, slow corner

The floorplan check held the ECO layout to the 1.0 floorplan and passed, with
the static drop unchanged at 0.423% on VSS and the power of the three runs
within 0.1% of release 1.0. The sign-off of release 1.0 was run again on its
rebuilt database with the shared settings file and gave SIGNOFF PASS (29
checks, record compared), and its own checks passed as before.

Not checked: the bench's unit and engine tests on the patched copy (the unit
bench of the accumulator leaves the new output open), and the patched
design with any other mutant draw than the sign-off's in CI and sign-off
(three draws were run by hand, and each mutant drawn in the new logic was
caught).

.. figure:: ../doc/images/eco1.png

   The routed block after the ECO, with the nets of the added cells marked.
