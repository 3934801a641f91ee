Runs
====

One row for each run that decided something. Figures are setup slack at SS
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
   * - :doc:`r01_first_synthesis`
     - 87a2dce
     - synthesis, LANES 3 to 6
     - -12 (estimate)
     - -
     - -
     - -
     - -
     - -
   * - :doc:`r02_first_placement`
     - de8537c
     - global placement, ideal clocks
     - +7.9
     - 0
     - -
     - -
     - -
     - 7,651 (before placement)
   * - :doc:`r03_reset_crossings`
     - 936339c
     - global placement, ideal clocks
     - +33.3
     - 0
     - -
     - -
     - -
     - 8,047
   * - :doc:`r04_first_full_pass`
     - d77772b
     - sign-off, every stage to GDS
     - +33.9
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 8,207
