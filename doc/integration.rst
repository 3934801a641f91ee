LDL preprocessor integration notes
==================================

The block is a flat hard macro with an L-shaped outline. Its bounding box is
twice as wide as it is high, and the top-right 45% of the width by 40% of the
height is cut out for the channel estimator's SRAM stack. The channel
estimator feeds it across the two inner edges of that notch, and the detector
takes its factors below the bottom edge. The outline and the core sizes are
derived in the LDL preprocessor specification (section Floorplan and
clocking).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - vertical inner edge of the notch, upward from the inner corner
     - est_valid, est_ready, est_streams, est_antenna, est_tone, est_data[95:48]
     - M4
   * - horizontal inner edge of the notch, rightward from the inner corner
     - est_data[47:0]
     - M5
   * - bottom edge of the arm below the notch
     - fac_valid, fac_ready, fac_data, fac_tone, fac_perm
     - M5
   * - left edge
     - core_clk, core_rst_n, fabric_clk, fabric_rst_n, ahb\_\*, scan\_\*,
       test_mode
     - M4

The est\_ pins stand 12 tracks (0.576 um) apart, in bit order out from the
inner corner, with a 2 um gap at the corner. Signals inside the block use M2 to
M7. M8 and M9 are free for the top over the whole outline.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 1041.667 ps (960 MHz)
     - 30 ps
     - 8 ps
   * - fabric_clk
     - 2500 ps (400 MHz)
     - 75 ps
     - 8 ps
   * - both, scan shift
     - 10 ns (100 MHz)
     - 75 ps
     - 8 ps

core_clk and fabric_clk are asynchronous. Every crossing between them is
inside the block, through synchronizers and request and acknowledge
handshakes, so the top must not time paths between the two clocks.

Each port budget is the part of the clock period that the logic outside the
block may use. It counts from the mean arrival of the port's clock at the
block's registers, so the top should balance its clock tree to the block's
clock pin with the insertion delay of the block's timing views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - est\_\*
     - core_clk
     - 417 ps
     - 417 ps
   * - fac\_\*
     - core_clk
     - 469 ps
     - 469 ps
   * - ahb\_\*
     - fabric_clk
     - 1.25 ns
     - 1.25 ns
   * - all, scan shift
     - both
     - 3 ns
     - 3 ns

The minimum delay is 0 on every port. The block is timed with each input
driven by a BUFx2_ASAP7_75t_R and each output loaded with 10 fF. Every output
comes from a flop, apart from est_ready, fac_valid and ahb_hreadyout, which
are gated by the reset after their flop (see the LDL preprocessor interface,
section Resets).

The resets are asserted asynchronously and released through synchronizers
inside the block, so the top can drive core_rst_n and fabric_rst_n straight
from its reset controller. scan_en and test_mode must be held at 0 in
functional mode.

Supply
------

The block's supply pins are its M7 straps, which run vertically over the whole
core, 0.544 um wide, with one VDD and one VSS strap in every 10.8 um. Below
them the block has its own M5 and M6 straps (a VDD and VSS pair every 5.4 um)
and M1 and M2 followpins. The top connects its M8 straps to the M7 straps
where they cross.

We assume that the top's grid has horizontal M8 straps of each net every
20 um over the block. The block's static IR check puts its voltage sources at
the crossings of those M8 straps with the block's M7 straps, and loads the
grid with the standard-cell power of the analysis plus 4 mW per 64x256 RAM and
2.5 mW per 128x64 RAM (28 mW for the ten macros). A top with a wider M8 pitch
must either rerun the block's check at its own pitch or add straps over the
block.

The two levels' drops add. Of the 3% static IR limit per rail, the block's
grid is designed for 1.5% from the M7 x M8 crossings, and the other 1.5% is
left to the top's grid from its bumps down to M8. The block's sign-off fails
above 1.5% on either rail, while the sign-off limit itself stays at 3%.
