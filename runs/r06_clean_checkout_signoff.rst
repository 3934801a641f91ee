Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 127d7af, with an empty build
folder, and rebuilt synthesis, floorplan, placement, clock tree, routing, the
ECO stage, the final database and the GDS before running the sign-off and
the own checks. The layout is that of commit 471b8c8, since the commits in
between change only documents. The flow took about 4 minutes and the
sign-off about 22 minutes on 8 threads, with the power figures' three runs
after it.

::

   PASS  slack        45 of 45 items passed, 337 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ldl_preprocessor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup slack (+30.956 ps), hold slack (+8.845 ps), the IR drop (1.1031%),
power (91.067 mW) and the cell count (49,590) came out equal to the run in
the working tree that wrote runs/signoff.csv, so the flow repeats exactly at
a fixed thread count.

The own checks that ``make signoff`` runs after the sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - floorplan and scan targets
     - PASS (start utilization 54.55%, 16 chains, M2 to M7)
   * - IR share
     - PASS (VDD 0.998%, VSS 1.103% against 1.5%)
   * - scan flush
     - PASS (16 chains, 8,756 scan flops)
   * - SLVT share
     - PASS (10.05% of 54,849 cells)
   * - clock gating
     - PASS (97.71% of 8,764 flops)
   * - power figures
     - PASS (idle 14.2%, two-stream 31.9% of 15.266 mW)
   * - clock tree
     - PASS (built trees at the three corners, after the tree and final)

``make signoff`` exited 0.
