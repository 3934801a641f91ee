LDL preprocessor integration notes
==================================

The block is a flat hard macro with an L-shaped outline. Its bounding box is
twice as wide as it is high, and the top-right 45% of the width by 40% of the
height is cut out for the channel estimator's SRAM stack. The channel
estimator feeds the block across the two inner edges of that notch, and the
detector takes its factors below the bottom edge of the arm under the notch.
The register, clock, reset and test pins are on the left edge.

Outline
-------

The die is the L itself. With a bounding box of height h and width 2h, the
notch is 0.9h wide and 0.4h high. The core lies a margin m = 1.08 um (four
rows of 0.27 um) inside every edge of the die, the notch's edges included, so
the core has a notch of the same size. Its area is then

   (2h - 2m)(h - 2m) - 0.36h² = 1.64h² - 6mh + 4m²

The floorplan script takes the cell area of the synthesized netlist, with
every flop counted as its scan flop because the scan swap follows straight
after the floorplan, adds the macro area and divides by the 54% utilization.
It solves the formula for h, rounds the core height to whole rows and the
notch to whole sites in width and whole rows in height.

For the first placement (run record First placement on the notched outline,
commit de8537c) synthesis gave about 7,650 um² of cells counted this way. The
macros take 5,359.4 um² (two 64x256 RAMs of 33.25 x 46.8 um and eight 128x64
RAMs of 8.36 x 33.6 um), so the core needed 24,093 um² and h came to
123.12 um (448 rows).

.. list-table:: Outline of the first placement
   :header-rows: 1

   * - Figure
     - Value
   * - die bounding box
     - 246.24 x 123.12 um
   * - die polygon, in um from the lower left corner
     - (0, 0), (246.24, 0), (246.24, 73.98), (135.432, 73.98),
       (135.432, 123.12), (0, 123.12)
   * - notch
     - 110.808 x 49.14 um, inner corner at (135.432, 73.98)
   * - core area
     - 24,078.8 um²
   * - utilization
     - 54.47% at the floorplan, 55.43% after placement

The outline is recomputed from every synthesis until RTL freeze, when it is
fixed, so these figures can still move by a row or two with the netlist.

Macros
------

Both Gram RAMs take the same 256 write-data nets, so they sit flush with the
top edge of the left part with their pin edges facing each other across a
20 um channel, and the pair is centred on the left part. Their top edge is
rounded down to the 48 nm M4 track grid and stands 24 nm below the core edge.
The two factor RAMs that store the same slice of a set share their 64
write-data nets, so each such pair faces across a 10 um channel. The four
pairs stand back to back in the arm, the last flush with the right core edge,
and leave a band of 52 rows (14.04 um) below them for the output skid. Rows
stop 1.08 um short of every macro.

.. list-table:: Macro placement of the first placement (lower left corner, um)
   :header-rows: 1

   * - Instance
     - RAM
     - Position
     - Orientation
   * - u_gram_buffer.g_bank[0].u_ram.u_macro
     - 64x256
     - (24.462, 75.216)
     - MY
   * - u_gram_buffer.g_bank[1].u_ram.u_macro
     - 64x256
     - (77.712, 75.216)
     - R0
   * - u_factor_buffer.g_bank[0].g_slice[0].u_ram.u_macro
     - 128x64
     - (138.280, 15.120)
     - MY
   * - u_factor_buffer.g_bank[1].g_slice[0].u_ram.u_macro
     - 128x64
     - (156.640, 15.120)
     - R0
   * - u_factor_buffer.g_bank[0].g_slice[1].u_ram.u_macro
     - 128x64
     - (165.000, 15.120)
     - MY
   * - u_factor_buffer.g_bank[1].g_slice[1].u_ram.u_macro
     - 128x64
     - (183.360, 15.120)
     - R0
   * - u_factor_buffer.g_bank[0].g_slice[2].u_ram.u_macro
     - 128x64
     - (191.720, 15.120)
     - MY
   * - u_factor_buffer.g_bank[1].g_slice[2].u_ram.u_macro
     - 128x64
     - (210.080, 15.120)
     - R0
   * - u_factor_buffer.g_bank[0].g_slice[3].u_ram.u_macro
     - 128x64
     - (218.440, 15.120)
     - MY
   * - u_factor_buffer.g_bank[1].g_slice[3].u_ram.u_macro
     - 128x64
     - (236.800, 15.120)
     - R0

Pins
----

The est\_ pins are placed one by one on tracks, 12 tracks (0.576 um) apart,
starting 2 um from the notch's inner corner. The other pins are spread by the
pin placer within their edges.

.. list-table:: Pins of the first placement
   :header-rows: 1

   * - Edge
     - Pins, in order from the start
     - Layer
     - Extent
   * - vertical inner edge of the notch (x = 135.432 um), upward from the
       inner corner
     - est_valid, est_ready, est_streams[2:0], est_antenna[1:0], est_tone[8:0],
       est_data[48] to est_data[95]
     - M4
     - y = 76.0 to 112.3 um
   * - horizontal inner edge of the notch (y = 73.98 um), rightward from the
       inner corner
     - est_data[0] to est_data[47]
     - M5
     - x = 137.4 to 164.5 um
   * - bottom edge of the arm
     - fac_valid, fac_ready, fac_data, fac_tone, fac_perm (269 pins)
     - M5
     - x = 158.8 to 233.1 um, inside the allowed 135.4 to 246.2 um
   * - left edge
     - core_clk, core_rst_n, fabric_clk, fabric_rst_n, ahb\_\*, scan\_\*,
       test_mode (125 pins)
     - M4
     - y = 2.0 to 121.1 um

Signals inside the block use M2 to M7. M8 and M9 are free for the top over the
whole outline. The router reports an end-of-line fault between each est\_ pin
and the notch, which it counts as an obstruction. This is still open and
decides whether the pins must move in from the edge.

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
   * - scan_in[14:0], scan_out[14:0], functional mode
     - core_clk
     - 520.833 ps
     - 520.833 ps
   * - scan_in[15], scan_out[15], functional mode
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
are gated by a reset after their flop, and ahb_hresp, which is tied low (see
the LDL preprocessor interface, sections Ports and Resets).

The RAMs have a typical timing view only. The constraints use it at every
corner with a 10% derate, so every slack on a path into or out of a RAM, in
the block's reports and in its timing views, is an estimate. No port path
passes through a RAM, because the factor outputs come from the output skid's
flops.

The resets are asserted asynchronously and released through synchronizers
inside the block, so the top can drive core_rst_n and fabric_rst_n straight
from its reset controller. Inside the block the path from core_rst_n to its
synchronizers is bounded to one core_clk period, and the path from
fabric_rst_n, which also raises ahb_hreadyout while it is low, to one
fabric_clk period. scan_en and test_mode must be held at 0 in functional
mode.

Supply
------

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
   * - M1, M2
     - horizontal
     - followpins on every row, 0.018 um wide
   * - M5
     - vertical
     - a VDD and VSS pair every 2.7 um, 0.12 um wide
   * - M6
     - horizontal
     - a VDD and VSS pair every 5.4 um, 0.288 um wide
   * - M7
     - vertical
     - a VDD and VSS pair every 5.4 um, 0.544 um wide, over the whole core
       (VSS at x = 1.80 um and VDD at x = 4.50 um, then every 5.4 um)

The M7 straps are the block's supply pins. The RAMs' supply pins are M4 bars,
which the M5 straps cross and connect to with vias. The top connects its M8
straps to the M7 straps where they cross.

We assume that the top runs a horizontal M8 strap of each net every 20 um
over the block, VDD at y = 5 um and VSS at y = 15 um from the block's lower
edge, and then every 20 um up the die. The block's static IR check puts its
voltage sources at the crossings of those M8 straps with the M7 straps. It
loads the grid with the standard-cell power of the testbench's workload run
plus 4 mW per 64x256 RAM and 2.5 mW per 128x64 RAM (28 mW for the ten
macros). A top with a wider M8 pitch or other offsets must either rerun the
block's check with its own crossings or add straps over the block.

The two levels' drops add. Of the 3% static IR limit per rail, the block's
grid is designed for 1.5% from the M7 and M8 crossings, and the other 1.5% is
left to the top's grid from its bumps down to M8. The block's own IR check
fails above 1.5% on either rail, while the sign-off limit itself stays at 3%.
With the testbench's workload activity, the sign-off's IR check gave VDD
1.237% and VSS 1.536% on the first full pass, with M7 pairs every 8.1 um. The
worst points were the factor RAMs, which draw about twice the core's power
density, and nearly half of their drop lay along single M7 straps between
the M8 crossings. With the M7 pairs every 5.4 um a trial layout gave VDD
0.998% and VSS 1.103% (run record Static drop and the M7 strap pitch). These
figures rest on the RAMs' stated power, so they are estimates.

Reciprocal range at the detector
--------------------------------

Each set carries the pivot reciprocals as unsigned Q4.12, which holds pivots
over a 21 dB spread within a tone at a given packet shift (LDL preprocessor
specification, section Formats). A weaker pivot reads R = 0xFFFF, and the
detector must expect that value and treat it as saturated. A pivot at or
below zero also gives the largest reciprocal and raises INT_STATUS[2].
