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
