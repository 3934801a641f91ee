LDL preprocessor integration notes
==================================

The LDL preprocessor is a flat hard macro with an L-shaped outline. The
top-right corner of its bounding box is cut out for the channel estimator's
SRAM stack, and the estimator feeds the block across the two inner edges of
that notch. The detector takes the factor sets below the bottom edge of the
arm under the notch, and the register, clock, reset and test pins are on the
left edge. The block routes its signals on M2 to M7. Its supply pins are the
M7 straps of its power grid, and M8 and M9 belong to the top over the whole
outline.

The outline has been fixed since RTL freeze. Everything else that depends on
the layout changes each time the layout is rebuilt, so such figures stand
only in tables whose caption names the layout they come from. The figures
given here are those of release 1.0 (commit 48cd9a1), which signed off as
recorded in the run record Closure sign-off and release. The outline, pin,
supply and scan chain tables are generated from that layout's final DEF and
netlist by ``python3 scripts/pin_table.py --def DEF --netlist NETLIST
--layout "layout of commit ..." --doc doc/integration.rst``, which rewrites
only the parts between the ``generated`` comments. The clock, IR drop and
power tables are typed in from the sign-off's reports and the project's own
clock tree report on the same layout. Releases 1.1, 1.2 and 1.3 keep the
outline, pins, supply and budgets of release 1.0, and sections Release 1.1,
Release 1.2 and Release 1.3 say what changes for the top.

Outline
-------

The die is the L itself. With a bounding box of height h and width 2h, the
notch is 0.9h wide and 0.4h high. The core lies a margin m = 1.08 um (four
rows of 0.27 um) inside every edge of the die, the notch's edges included, so
its area is

   (2h - 2m)(h - 2m) - 0.36h² = 1.64h² - 6mh + 4m²

The floorplan stage takes the cell area of the synthesized netlist, with
every flop counted as its scan flop because the scan swap follows straight
after the floorplan. It adds the macro area, divides by the 54% starting
utilization and solves the formula for h. The core height is then rounded to
whole rows, and the notch to whole sites in width and whole rows in height.
At RTL freeze (commit b93681e) the cells took 7,718.4 um² counted this way
and the macros 5,359.4 um², so the core needed 24,218 um². The formula gives
h = 123.50 um, and a core height of 449 whole rows gives h = 123.39 um.

.. generated outline begin

.. list-table:: Outline (release 1.0 (commit 48cd9a1))
   :header-rows: 1

   * - Figure
     - Value
   * - die bounding box
     - 246.780 x 123.390 um
   * - die polygon, counter-clockwise from the lower left corner (um)
     - (0.000, 0.000), (246.780, 0.000), (246.780, 73.980), (135.702, 73.980), (135.702, 123.390), (0.000, 123.390)
   * - notch (top right)
     - 111.078 x 49.410 um (45.0% x 40.0%), inner corner at (135.702, 73.980)
   * - die area
     - 24,961.8 um²
   * - core inset from every die edge
     - 1.080 um
   * - core polygon (um)
     - (1.080, 1.080), (245.700, 1.080), (245.700, 72.900), (134.622, 72.900), (134.622, 122.310), (1.080, 122.310)
   * - core area
     - 24,166.9 um²

.. generated outline end

Pins
----

The est\_ pins are placed one by one by the floorplan script, in bit order
out from the notch's inner corner and 12 tracks (0.576 um) apart. The
sideband and est_data[95:48] go up the vertical inner edge on M4, and
est_data[47:0] run along the horizontal inner edge on M5. The fac\_ pins are
spread by the pin placer along the bottom edge of the arm on M5, and the
register, clock, reset and test pins along the left edge on M4, so their
order and spacing can change with every layout. Note that scan_in and
scan_out of one chain are not next to each other (section Scan chains).

.. generated pins begin

.. list-table:: Signal pins (release 1.0 (commit 48cd9a1)), position along the edge (y on a vertical edge, x on a horizontal one) in um
   :header-rows: 1

   * - Pins
     - Direction
     - Edge
     - Layer
     - Position
   * - scan_in[15:0]
     - input
     - left (x = 0.000)
     - M4
     - 2.028 to 120.780
   * - scan_en
     - input
     - left (x = 0.000)
     - M4
     - 51.180
   * - core_clk
     - input
     - left (x = 0.000)
     - M4
     - 56.172
   * - scan_out[15:0]
     - output
     - left (x = 0.000)
     - M4
     - 57.708 to 61.548
   * - ahb_hresp
     - output
     - left (x = 0.000)
     - M4
     - 60.684
   * - core_rst_n
     - input
     - left (x = 0.000)
     - M4
     - 86.604
   * - test_mode
     - input
     - left (x = 0.000)
     - M4
     - 86.892
   * - fabric_rst_n
     - input
     - left (x = 0.000)
     - M4
     - 87.468
   * - ahb_hwdata[31:0]
     - input
     - left (x = 0.000)
     - M4
     - 88.236 to 121.260
   * - ahb_hreadyout
     - output
     - left (x = 0.000)
     - M4
     - 88.332
   * - ahb_haddr[11:0]
     - input
     - left (x = 0.000)
     - M4
     - 90.636 to 98.700
   * - ahb_hsize[2:0]
     - input
     - left (x = 0.000)
     - M4
     - 94.188 to 94.572
   * - fabric_clk
     - input
     - left (x = 0.000)
     - M4
     - 95.244
   * - ahb_hwrite
     - input
     - left (x = 0.000)
     - M4
     - 97.260
   * - ahb_htrans[1:0]
     - input
     - left (x = 0.000)
     - M4
     - 97.356 to 121.356
   * - ahb_hready
     - input
     - left (x = 0.000)
     - M4
     - 97.452
   * - ahb_hsel
     - input
     - left (x = 0.000)
     - M4
     - 97.548
   * - ahb_irq
     - output
     - left (x = 0.000)
     - M4
     - 97.740
   * - ahb_hrdata[31:0]
     - output
     - left (x = 0.000)
     - M4
     - 99.564 to 112.332
   * - est_valid
     - input
     - notch, vertical (x = 135.702)
     - M4
     - 75.996
   * - est_ready
     - output
     - notch, vertical (x = 135.702)
     - M4
     - 76.572
   * - est_streams[2:0]
     - input
     - notch, vertical (x = 135.702)
     - M4
     - 77.148 to 78.300
   * - est_antenna[1:0]
     - input
     - notch, vertical (x = 135.702)
     - M4
     - 78.876 to 79.452
   * - est_tone[8:0]
     - input
     - notch, vertical (x = 135.702)
     - M4
     - 80.028 to 84.636
   * - est_data[95:48]
     - input
     - notch, vertical (x = 135.702)
     - M4
     - 85.212 to 112.284
   * - est_data[47:0]
     - input
     - notch, horizontal (y = 73.980)
     - M5
     - 137.724 to 164.796
   * - fac_data[255:0]
     - output
     - bottom (y = 0.000)
     - M5
     - 152.556 to 234.156
   * - fac_valid
     - output
     - bottom (y = 0.000)
     - M5
     - 179.052
   * - fac_ready
     - input
     - bottom (y = 0.000)
     - M5
     - 201.996
   * - fac_tone[8:0]
     - output
     - bottom (y = 0.000)
     - M5
     - 202.092 to 209.196
   * - fac_perm[1:0]
     - output
     - bottom (y = 0.000)
     - M5
     - 203.724 to 204.972

Every signal pin is a rectangle 0.084 um deep and 0.024 um wide, with its
outer side on the die edge. Of the 506 signal pins, 125 are on the left edge,
64 on the notch's vertical inner edge, 48 on the notch's horizontal inner edge
and 269 on the bottom edge.

.. generated pins end

Inside the block, no wire of another net comes within 72 nm of the notch
edge beside an est\_ pin, and the pins are open toward the notch in the
abstract. The trial top of the run record Hand-off views and the trial top
placed a kit RAM in the notch and routed ten est\_ nets to the block from
outside with no router violation. The top should still check the spacing at
these pins once its own shapes stand in the notch.

Clocks
------

core_clk and fabric_clk are asynchronous. Every crossing between them lies
inside the block, through two-flop synchronizers and request and acknowledge
handshakes whose data is held stable, and the block bounds each such path to
one core_clk period. The top must not time paths between the two clocks.

.. list-table:: Clocks in the block's constraints
   :header-rows: 1

   * - Clock
     - Period, functional mode
     - Period, scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 1041.667 ps (960 MHz)
     - 10 ns (100 MHz)
     - 30 ps, 75 ps in scan shift
     - 8 ps
   * - fabric_clk
     - 2500 ps (400 MHz)
     - 10 ns (100 MHz)
     - 75 ps
     - 8 ps

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V,
0 C), with 5% on-chip variation on every cell and wire delay. The insertion
delay below runs from the clock pin to the clock pins of the registers. The
mean is taken over the registers alone, as the port budgets count from it
(section Port budgets), while the range covers every clock pin of the
registers and the RAMs. The port-register skew is the largest distance of a
register behind a port from that mean, and the sign-off limits it to 5% of
the clock period (52.1 ps for core_clk and 125 ps for fabric_clk).

.. list-table:: Clock insertion delay and port-register skew in functional mode (release 1.0), in ps
   :header-rows: 1

   * - Corner
     - core_clk mean
     - core_clk range
     - core_clk port skew
     - fabric_clk mean
     - fabric_clk range
     - fabric_clk port skew
   * - SS
     - 237.9
     - 141.9 to 298.9
     - 28.4
     - 94.3
     - 81.2 to 109.7
     - 4.8
   * - TT
     - 177.2
     - 102.8 to 220.5
     - 21.2
     - 69.2
     - 59.5 to 80.3
     - 3.8
   * - FF
     - 143.2
     - 80.9 to 177.2
     - 17.1
     - 55.1
     - 47.4 to 63.7
     - 3.6

The means and the port skew come from the sign-off's clock check, the range
from the project's clock tree report on the same database with the flow's
own extraction. In scan shift the chain ends count as port registers too,
and the core_clk port skew is then 28.8 ps at SS, 21.6 ps at TT and 17.4 ps
at FF, against a limit of 500 ps. The RAM clock pins sit behind their own
clock gates, which the clock tree stage places beside each RAM and feeds from
a tree net chosen for an arrival about 60 ps ahead of the registers' mean.
Where no such net lies near a RAM, its clock arrives up to 45 ps after the
mean, and hold buffers on its inputs cover the RAM's 50 ps hold time.

Port budgets
------------

A port budget is the part of the clock period that the logic outside the
block may use. An input delay of 417 ps, for example, lets the top's
launching flop and wire take 417 ps from the clock edge, and an output delay
of 469 ps leaves the top 469 ps before the next edge at its capturing flop.
Each budget counts from the mean arrival of the port's clock at the block's
registers. For the budgets to hold, the top's flops on these interfaces must
see their clock at the same time as the block's registers, so the top should
feed core_clk and fabric_clk to the block's pins ahead of its own flops by
the mean insertion delay of the table above. The minimum delay is 0 on every
port. The block therefore meets hold on its inputs even if the data changes
right at the clock edge as its registers see it, and the top checks hold into
its own flops with the block's Liberty views.

Every input is timed as driven by a BUFx2_ASAP7_75t_R and every output as
loaded with 10 fF. The Liberty views are written without the input driver,
so the top's own drivers apply.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Input or output delay, max
   * - est_valid, est_data, est_tone, est_antenna, est_streams
     - in
     - core_clk
     - 417 ps
   * - est_ready
     - out
     - core_clk
     - 417 ps
   * - fac_ready
     - in
     - core_clk
     - 469 ps
   * - fac_valid, fac_data, fac_tone, fac_perm
     - out
     - core_clk
     - 469 ps
   * - ahb_hsel, ahb_hwrite, ahb_hready, ahb_haddr, ahb_htrans, ahb_hsize,
       ahb_hwdata
     - in
     - fabric_clk
     - 1250 ps
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp, ahb_irq
     - out
     - fabric_clk
     - 1250 ps
   * - scan_in[14:0], scan_out[14:0]
     - in, out
     - core_clk
     - 520.833 ps
   * - scan_in[15], scan_out[15]
     - in, out
     - fabric_clk
     - 1250 ps
   * - core_rst_n
     - in
     -
     - at most 1041.667 ps to its synchronizers
   * - fabric_rst_n
     - in
     -
     - at most 2500 ps to its synchronizer and to ahb_hreadyout, in
       release 2.1 through the clear of the flop that drives ahb_hreadyout
   * - scan_en, test_mode
     - in
     -
     - held at 0

The scan ports carry nothing in functional mode, and their budgets only keep
the stitched chain ends timed. In scan shift every port has 3 ns each way at
the 10 ns period, against core_clk or fabric_clk by the side of the block it
serves, the resets are timed as data inputs, and scan_en and test_mode are
held at 1.

Every output comes from a flop, apart from these (LDL preprocessor
interface, sections Ports and Resets):

* est_ready and fac_valid, each ANDed with a synchronized copy of the core
  reset,
* ahb_hreadyout in releases 1.0 to 2.0, which fabric_rst_n raises through
  one gate (in release 2.1 it is the output of a flop that fabric_rst_n
  clears),
* ahb_hresp, which is tied low.

Resets and test pins
--------------------

Both resets are asserted asynchronously and released through two-flop
synchronizers inside the block, so the top can drive them straight from its
reset controller. The flops behind the synchronizers take the reset
synchronously, so each clock must run while its reset is held.

.. list-table:: Reset and test pins
   :header-rows: 1

   * - Pin
     - Active
     - Effect
   * - core_rst_n
     - low
     - Resets the core through three synchronizers: the core logic
       (core_clk), the gates on est_ready and fac_valid (core_clk) and the
       configuration queue's view of the core (fabric_clk). est_ready and
       fac_valid fall as soon as the pin falls.
   * - fabric_rst_n
     - low
     - Resets the registers, the configuration queue and the fabric halves
       of the crossings through one synchronizer on fabric_clk. It holds
       ahb_hreadyout high while it is low.
   * - scan_en
     - high
     - Every scan flop takes its scan input and every clock gate stays open.
   * - test_mode
     - high
     - Each reset synchronizer is bypassed, so the reset pins drive the
       resets directly. A reset must then stay low across at least two edges
       of each clock that it resets, fabric_clk included for core_rst_n.

Either reset can be applied alone, and the LDL preprocessor interface
(section Resets) gives the outcome of each. To start the block in functional
mode:

1. Hold scan_en and test_mode at 0, with both clocks running.
2. Pull core_rst_n and fabric_rst_n low. The testbench holds them low for
   eight fabric_clk cycles, releases fabric_rst_n and releases core_rst_n
   three core_clk cycles later. It never held core_rst_n low for fewer than
   four core_clk cycles or fabric_rst_n for fewer than six fabric_clk
   cycles, so shorter pulses are untested.
3. In release 2.1 an access whose address phase ends in the first two
   fabric_clk cycles after fabric_rst_n rises is held by ahb_hreadyout low
   until the registers run, and ahb_hreadyout stays high when there is
   none. In releases 1.0 to 2.0 ahb_hreadyout falls as fabric_rst_n rises
   and stays low for two fabric_clk edges, so an access started then waits
   for it, but one whose address phase ends in that time all the same is
   dropped (section Errata of releases 1.0 to 2.0).
4. Firmware reads STATUS until bit 4 (core in reset) is 0, pushes one QUEUE
   entry per packet and sets CONTROL.enable. The first beat of a packet may
   be offered at any time, and it waits until both have happened.

For scan shift, test_mode and scan_en are raised, both clocks run at
100 MHz, and the resets are held high. Each chain shifts one bit per cycle
from scan_in to scan_out on its own clock. Before functional use, scan_en and
test_mode return to 0 and both resets are applied again, since shifting
leaves every flop in an unknown state.

Scan chains
~~~~~~~~~~~

The block has 16 scan chains, 15 on core_clk and one on fabric_clk. The
chains are stitched by location after the first global placement, so their
lengths and order are properties of the layout. The table below traces each
chain in the final netlist from scan_in through buffers, inverters and the
SI pins of the scan flops to scan_out, which is the same walk that the
project's scan flush check makes. Chains marked as inverting deliver the
complement of the shifted data at scan_out. The eight flops of the four
reset synchronizers are the only flops on no chain.

.. generated scan begin

.. list-table:: Scan chains (release 1.0 (commit 48cd9a1)), port positions as y on the left edge in um
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
     - Inverts
     - scan_in
     - scan_out
   * - 0
     - core_clk
     - 570
     - no
     - 120.780
     - 61.548
   * - 1
     - core_clk
     - 570
     - no
     - 119.532
     - 60.588
   * - 2
     - core_clk
     - 569
     - yes
     - 119.436
     - 60.396
   * - 3
     - core_clk
     - 570
     - no
     - 119.340
     - 58.188
   * - 4
     - core_clk
     - 570
     - no
     - 119.244
     - 61.356
   * - 5
     - core_clk
     - 570
     - no
     - 119.148
     - 60.204
   * - 6
     - core_clk
     - 569
     - yes
     - 2.316
     - 60.300
   * - 7
     - core_clk
     - 570
     - no
     - 2.220
     - 61.260
   * - 8
     - core_clk
     - 570
     - no
     - 2.124
     - 61.068
   * - 9
     - core_clk
     - 569
     - yes
     - 2.028
     - 58.092
   * - 10
     - core_clk
     - 570
     - no
     - 120.684
     - 60.108
   * - 11
     - core_clk
     - 570
     - no
     - 120.012
     - 60.492
   * - 12
     - core_clk
     - 569
     - yes
     - 119.916
     - 57.708
   * - 13
     - core_clk
     - 570
     - no
     - 119.820
     - 58.476
   * - 14
     - core_clk
     - 570
     - no
     - 119.724
     - 61.452
   * - 15
     - fabric_clk
     - 210
     - no
     - 119.628
     - 58.572
   * - all
     -
     - 8,756
     -
     -
     -

.. generated scan end

A flush of a random pattern through every chain of the final netlist at
100 MHz in simulation passed on this layout (run record Sign-off from a clean
checkout). Capture with test_mode high and scan_en low is neither
constrained nor simulated, and no test patterns or fault coverage exist.

Supply
------

The power grid runs followpins on M1 and M2 along the rows, VDD and VSS pairs
on M5 every 2.7 um and on M6 every 5.4 um, and vertical pairs on M7 every
5.4 um over the whole core. The M7 straps are the block's supply pins. The
RAMs' own supply pins are M4 bars, which the M5 straps cross and connect to.

.. generated supply begin

.. list-table:: Supply pins (release 1.0 (commit 48cd9a1)), in um
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres (x)
     - Extent
   * - VDD
     - M7
     - 45
     - 0.544
     - 5.400
     - 4.500 to 242.100
     - y = 1.071 to 122.319 for x = 4.500 to 134.100 (25 straps), and y = 1.071 to 73.908 for x = 139.500 to 242.100 (20 straps)
   * - VSS
     - M7
     - 46
     - 0.544
     - 5.400
     - 1.800 to 244.800
     - y = 1.071 to 122.319 for x = 1.800 to 131.400 (25 straps), and y = 1.071 to 73.908 for x = 136.800 to 244.800 (21 straps)

.. generated supply end

The top connects its M8 straps to the M7 straps where they cross. The
block's static IR check assumes a horizontal M8 strap of each net every
20 um over the block, VDD at y = 5 um and VSS at y = 15 um from the block's
lower edge and then every 20 um up the die. It puts ideal voltage sources at
those crossings (230 for VDD and 213 for VSS) and loads the grid with the
power of the testbench's full-load run at TT. A top with a wider M8 pitch
or other offsets must either rerun the block's check with its own crossings
or add straps over the block.

The drops of the two levels add up. Of the 3% static IR limit per rail, the
block's grid is designed for 1.5% from the M8 crossings down, and the other
1.5% is left to the top's grid from its bumps down to the M8 straps.

.. list-table:: Static IR drop at TT, 0.7 V (release 1.0, estimate)
   :header-rows: 1

   * - Rail
     - Block, from the M8 crossings
     - Block's share
     - Worst point
     - Left to the top
   * - VDD
     - 0.377% (2.64 mV)
     - 1.5% (10.5 mV)
     - u_factor_buffer.g_bank[1].g_slice[3].u_ram.u_macro at (241.52, 32.064)
     - 1.5% (10.5 mV)
   * - VSS
     - 0.423% (2.96 mV)
     - 1.5% (10.5 mV)
     - u_factor_buffer.g_bank[0].g_slice[1].u_ram.u_macro at (169.72, 31.68)
     - 1.5% (10.5 mV)

The worst points lie at factor RAMs, each of which the check loads with its
Liberty power and the specification's 2.5 mW on 281 um² (section Power gives
how the RAM power is counted). The drop rests on that RAM power, which is an
estimate (section Estimates).

Power
-----

The power figures come from three sign-off power runs on the routed layout
at TT in functional mode, each with the activity of one testbench run. The
full-load run is one four-stream packet (an eighth's 512 tones) with the
detector always ready. The two-stream run sends two-stream packets at the
full tone rate. The idle run keeps both clocks running with CONTROL.enable
set and one configuration entry queued, but offers no data. The
specification limits the standard-cell power of the idle run to 15% of the
full-load run's, and the two-stream run to 45% of the full-load run on the
whole block and on the standard cells.

.. list-table:: Power at TT (release 1.0), in mW
   :header-rows: 1

   * - Run
     - Whole block
     - Standard cells
     - Standard-cell leakage
     - RAMs (estimate)
     - Whole block against full load
     - Standard cells against full load
   * - idle
     - 3.01
     - 1.72
     - 0.046
     - 1.29
     - 16.3%
     - 11.8% (at most 15%)
   * - two-stream
     - 7.03
     - 4.37
     - 0.041
     - 2.66
     - 38.1% (at most 45%)
     - 30.0% (at most 45%)
   * - full load
     - 18.46
     - 14.57
     - 0.037
     - 3.88
     - 100%
     - 100%

Whole block is the standard cells plus the ten RAMs at the power of their
typical Liberty views, whose clock pins now see only the edges of their own
accesses. The sign-off's power check adds to the RAMs the 4 mW per 64x256
RAM and 2.5 mW per 128x64 RAM that the specification gives for the static
drop, 28 mW in all and the same in every run, so its totals read 46.46,
35.03 and 31.01 mW. The static IR check loads the grid with those
totals. The activity comes from a simulation without cell delays, so glitch
power is left out.

Hand-off views
--------------

``make handoff`` builds the views of release 1.2 from the spare stage's final
database, with the parasitics of its sign-off and its own power runs, and
collects them in build/eco2/flow/handoff. ``make handoff RELEASE=1.1`` does
the same for release 1.1 from the ECO's database, in build/eco1/flow/handoff,
and ``make handoff RELEASE=1.0`` for release 1.0 from the database of the 1.0
stages, in build/flow/handoff.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The final layout with the kit's standard-cell layouts merged in. The
       ten RAM cells are empty, because the kit's RAMs are abstracts, so the
       top must merge the RAM layouts in.
   * - abstract LEF
     - The L outline as an OVERLAP polygon, the signal pins of section Pins
       and VDD and VSS as the M7 straps of section Supply. The notch is free
       on every layer, and the abstract has no shape on M8 or M9.
   * - Liberty
     - Timing models of the block in functional mode at SS, TT and FF.
   * - netlist
     - The final netlist without fill and tap cells, and a copy with VDD and
       VSS connected to every cell.
   * - SPEF
     - Parasitics at SS, TT and FF, the sign-off's own extraction. The kit
       has one set of extraction rules, so the three files hold the same wires
       (58.09 pF of wire capacitance in release 1.0).
   * - SDC
     - The constraints of the functional and the scan shift mode as the
       final stage writes them.
   * - power reports
     - The idle, two-stream and full-load reports of section Power. Each
       summary leads with the two figures that the specification judges, the
       whole block with the RAMs at their Liberty power and the standard
       cells, with their shares of full load, and gives the sign-off's total
       and its 28 mW static-drop allowance beside them.
   * - spare table
     - Release 1.2 only: every spare and tie cell with its master, place, tie
       net and group (section Release 1.2).
   * - manifest
     - The release and the commit that the views were built from, and each
       file's size and checksum.

Release 1.1
-----------

Release 1.1 adds the Gram saturation event to release 1.0 as a functional
ECO on the 1.0 routed database (LDL preprocessor specification, section
Release 1.1 as an ECO). No pin, port or budget changes. The outline, the pins
with their layers and positions, the supply straps, the clocks, the port
budgets and the IR split are those of the sections above, so the top keeps
its floorplan, wiring and constraints. The ECO's sign-off holds the ports,
the pins, their order and the outline to those of the 1.0 database.

The top sees the change in the registers (LDL preprocessor interface, section
Registers):

.. list-table:: Register changes in release 1.1
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ID
     - 0x4C444C01
     - 0x4C444C02
   * - INT_STATUS[4]
     - reads 0, ignores writes
     - gram_saturated, write 1 to clear, like bits 0 to 3
   * - INT_ENABLE[4]
     - reads 0, ignores writes
     - enable of INT_STATUS[4], reset 0
   * - ahb_irq
     - any bit of INT_STATUS[3:0] & INT_ENABLE[3:0]
     - any bit of INT_STATUS[4:0] & INT_ENABLE[4:0]

INT_STATUS[4] is set when a tone's Gram set holds a word at 0x7FFF or
0x8000, which tells firmware that the packet's shift was too small. Because
INT_ENABLE resets to 0, ahb_irq behaves as in release 1.0 until firmware sets
INT_ENABLE[4]. The bit is set whether it is enabled or not, so firmware that
compares the whole of INT_STATUS must mask bit 4 or clear it.

The five new flops join scan chains near them. The 16 chains and their ports
stay, but the length of a chain, and whether it inverts, can differ from the
table in section Scan chains, which is that of release 1.0. Test patterns for
release 1.1 must therefore come from its own netlist, and ``pin_table.py``
with the ECO's DEF and netlist prints its chain table.

The Liberty views of both releases are compared below by interface. For each
port interface and corner the table gives the worst setup and hold
constraint at the inputs, the latest and earliest clock to output at the
outputs and the delay from fabric_rst_n to ahb_hreadyout. The arcs are taken
at 0 ps transitions at the pins and 10 fF on every output, the load of the
block's constraints, and count from the clock edge at the block's clock pin. ``make port-timing PORT_TIMING_DOC=doc/integration.rst``
writes the table from the Liberty views in the hand-off folders of both
releases (``scripts/port_timing.py``), and without PORT_TIMING_DOC it prints
each corner with the port that sets each figure.

.. generated port timing begin

.. list-table:: Worst arcs at the ports in the Liberty views of release 1.0 (commit 231decf, clean) and release 1.1 (commit 231decf, clean), in ps, with 0 ps transitions at the pins and 10 fF on every output
   :header-rows: 1

   * - Ports
     - Arc
     - Related pin
     - SS 1.0
     - SS 1.1
     - TT 1.0
     - TT 1.1
     - FF 1.0
     - FF 1.1
   * - ahb\_ inputs
     - setup
     - fabric_clk
     - 459.2
     - 431.4
     - 296.7
     - 277.6
     - 210.8
     - 197.5
   * - ahb\_ inputs
     - hold
     - fabric_clk
     - 24.4
     - 21.6
     - 25.4
     - 23.1
     - 22.8
     - 22.9
   * - core_rst_n input
     - setup
     - core_clk
     - 38.8
     - 42.0
     - 9.4
     - 11.5
     - -6.5
     - -4.9
   * - core_rst_n input
     - setup
     - fabric_clk
     - -58.6
     - -58.9
     - -42.4
     - -42.6
     - -33.9
     - -34.0
   * - est\_ inputs
     - setup
     - core_clk
     - 48.7
     - 48.7
     - 21.9
     - 21.9
     - 8.9
     - 8.9
   * - est\_ inputs
     - hold
     - core_clk
     - 149.1
     - 149.1
     - 116.9
     - 116.9
     - 102.5
     - 102.6
   * - fabric_rst_n input
     - setup
     - fabric_clk
     - 40.6
     - 40.4
     - 22.2
     - 22.0
     - 13.1
     - 12.9
   * - fac_ready input
     - setup
     - core_clk
     - 158.2
     - 158.2
     - 86.6
     - 86.6
     - 52.8
     - 52.8
   * - fac_ready input
     - hold
     - core_clk
     - 88.4
     - 88.4
     - 82.6
     - 82.6
     - 79.3
     - 79.3
   * - scan\_ inputs
     - setup
     - core_clk
     - -5.9
     - -0.4
     - -21.4
     - -18.0
     - -30.9
     - -28.1
   * - scan\_ inputs
     - setup
     - fabric_clk
     - 53.9
     - 54.1
     - 30.7
     - 30.8
     - 15.9
     - 16.0
   * - scan\_ inputs
     - hold
     - core_clk
     - 146.0
     - 146.2
     - 116.0
     - 116.2
     - 100.1
     - 100.2
   * - scan\_ inputs
     - hold
     - fabric_clk
     - 1.6
     - 1.6
     - 10.8
     - 10.7
     - 16.5
     - 16.5
   * - ahb\_ outputs
     - clock to output, late
     - fabric_clk
     - 342.2
     - 387.3
     - 230.1
     - 257.6
     - 168.4
     - 186.5
   * - ahb\_ outputs
     - clock to output, early
     - fabric_clk
     - 231.0
     - 231.1
     - 159.8
     - 159.9
     - 119.3
     - 119.4
   * - ahb\_ outputs
     - through, late
     - fabric_rst_n
     - 129.0
     - 129.6
     - 85.6
     - 86.0
     - 61.5
     - 61.8
   * - ahb\_ outputs
     - through, early
     - fabric_rst_n
     - 120.0
     - 120.0
     - 79.8
     - 79.8
     - 57.7
     - 57.7
   * - est_ready output
     - clock to output, late
     - core_clk
     - 495.9
     - 495.9
     - 346.5
     - 346.5
     - 262.4
     - 262.4
   * - est_ready output
     - clock to output, early
     - core_clk
     - 417.5
     - 417.5
     - 295.8
     - 295.8
     - 226.6
     - 226.6
   * - fac\_ outputs
     - clock to output, late
     - core_clk
     - 581.6
     - 581.6
     - 403.6
     - 403.6
     - 305.1
     - 305.1
   * - fac\_ outputs
     - clock to output, early
     - core_clk
     - 365.7
     - 365.7
     - 262.5
     - 262.5
     - 204.7
     - 204.7
   * - scan\_ outputs
     - clock to output, late
     - core_clk
     - 472.0
     - 508.1
     - 331.0
     - 360.5
     - 257.0
     - 274.6
   * - scan\_ outputs
     - clock to output, late
     - fabric_clk
     - 300.8
     - 320.7
     - 207.5
     - 219.0
     - 155.4
     - 161.4
   * - scan\_ outputs
     - clock to output, early
     - core_clk
     - 336.3
     - 336.3
     - 247.6
     - 247.6
     - 196.9
     - 196.9
   * - scan\_ outputs
     - clock to output, early
     - fabric_clk
     - 280.8
     - 309.2
     - 194.5
     - 211.8
     - 145.8
     - 156.3

.. generated port timing end

Three groups of arcs move. ahb_hreadyout's clock to output is 45 ps later at
SS (387 ps against 342 ps), because the resets of the two new register bits
load the output of the fabric reset's synchronizer, which also drives
ahb_hreadyout. The AHB inputs need 28 ps less setup at SS, since their
latest path now runs through the ECO's decode of bit 4. The scan outputs of
the chains that gained flops (chains 0, 10 and 15) come up to 36 ps later.
Every arc stays inside the port budgets of section Port budgets, which
the sign-off of release 1.1 checks at the block's ports.

Release 1.2
-----------

Release 1.2 has the function, pins, ports, supply, clocks and budgets of
release 1.1 (ID 0x4C444C02) and adds 67 groups of spare cells to its base
layers, so that later changes to the block can be made in metal only (LDL
preprocessor specification, section Release 1.2: spare cells). Its sign-off
holds ports, pins, pin order, outline, placement, clock tree and netlist to
the 1.1 routed database, so the top needs no change for it beyond the new
views. The scan chains and their lengths are those of release 1.1.

Each group holds two INVx1, two BUFx2, two NAND2x1, two NOR2x1, an AND2x2, an
XOR2x2, an AOI22x1, an OAI21x1, two SDFHx1 scan flops and two HB4xp67 delay
cells, all RVT, with its own TIELOx1 and TIEHIx1. The ten groups in the AHB
registers, the status crossing, the tone scheduler and the output stage also
hold an ICGx1 clock gate. Every placed cell lies within 20 um of a group.
Every spare input is on the group's tie net, driven by its TIELO, and every
spare output and the TIEHI output are open. The spare flops' clock pins are
tied low too, and the flops are on no scan chain.

.. list-table:: Spare cells of release 1.2
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 67
   * - spare cells and tie cells
     - 1,082 and 134
   * - spare area
     - 144.3 um\ :sup:`2`, 0.60 points of utilization
   * - tie nets
     - 67, one per group, 971 um of wire on M1 to M4
   * - spare flops off the chains
     - 134

The hand-off of release 1.2 carries the spare table
(ldl_preprocessor_spares.csv), with one row per spare and tie cell: instance,
master, x and y of its lower-left corner in um, width and height, tie net,
group and region. A metal-only change reads it to pick its spares. It cuts the
spare's input from the tie net, wires it to the new logic, and leaves the
base layers as they are. A spare flop takes its clock from the leaf of the
clock gate whose enable is its load condition, from its group's clock gate, or
from an ungated leaf with a hold select built from spares. It joins a scan
chain of its own clock by cutting one scan-in wire at the nearest link. The
chain tables of such a release then change, and its test patterns must come
from its own netlist.

The spares add about 2 uW of leakage at TT and no clock power, so the power
figures of section Power stand for release 1.2 too (sign-off totals of 46.47,
35.04 and 31.02 mW). The clock-gating share counts the 134 spare flops as
ungated flops and is 96.21%, or 97.69% without them.

Release 1.3
-----------

Release 1.3 adds the queue-empty interrupt (ID 0x4C444C03) as a metal-only
change on release 1.2. The pins, ports, supply, clocks and budgets are those
of release 1.2, and so are every cell and its place, fill included, so the
top needs nothing beyond the new views. The masks of V1, M2, V2, M3, V3 and M4
change, and the base layers, M1 and everything from V4 up are those of
release 1.2 (hand-off file ldl_preprocessor_masks.csv, from the layer-by-layer
compare of the two GDS files).

Firmware sees two new bits. INT_STATUS[5] is set in the fabric_clk cycle in
which the configuration queue runs dry: a pull takes the last entry, or a core
reset flushes a queue that held entries. INT_ENABLE[5] enables it onto
ahb_irq. Both reset to 0, so ahb_irq behaves as in release 1.2 until firmware
sets INT_ENABLE[5]. Firmware that waits for a packet's configuration can take
the interrupt instead of polling STATUS[1:0], and after a core reset it tells
firmware to push its entries again. The bit is set whether it is enabled or
not, so firmware that compares the whole of INT_STATUS must mask or clear it.
The LDL preprocessor interface gives every meeting and reset row.

.. list-table:: ahb_irq by release
   :header-rows: 1

   * - Release
     - ahb_irq is high while
   * - 1.0
     - any bit of INT_STATUS[3:0] & INT_ENABLE[3:0]
   * - 1.1, 1.2
     - any bit of INT_STATUS[4:0] & INT_ENABLE[4:0]
   * - 1.3
     - any bit of INT_STATUS[5:0] & INT_ENABLE[5:0]

The logic is 20 spare gates and two spare flops in three groups next to the
AHB registers (g01, g02 and g07). The hand-off's spare table has a column
``use`` that names what each used spare now does, and it is empty for the
1,194 spare and tie cells still free. The AHB registers' own group g01 has
only its second flop, its clock gate, the XOR2, the buffers and the HB4xp67
cells left, and g02 and g07 have no AND2x2 or inverter left, so the next
change near the registers draws on g02, g07 and the groups around them. The two new
flops are on the fabric_clk chain (chain 15, now 214 flops, and still not
inverting), between INT_STATUS[1] and [2] and between INT_ENABLE[0] and [1],
so test patterns must come from the 1.3 netlist; the hand-off carries the
order of every chain (ldl_preprocessor_scan_chains.csv).

Setup and hold of the block are those of release 1.2 to within 0.1 ps at SS,
TT and FF. The INT_STATUS gate's leaf gained a flop and a branch, and the
short paths captured on it lost 4.6 ps of hold at FF and keep 12.3 ps.

Power at TT is that of release 1.2 to within a microwatt (release run of
commit 8d7d414): the whole block takes 18.47 mW at full load, 7.04 mW in the
two-stream run (38.1%) and 3.02 mW idle, and the standard cells 14.59, 4.38
(30.0%) and 1.73 mW (11.9%). The hand-off's power reports hold these runs.

Release 2.0
-----------

Release 2.0 is the 1,080 MHz grade of the block, a new mask set built from
RTL. It has the function, register map, ports, pins, pin order, outline,
supply and RAMs of release 1.3, so it drops into the same place at the top,
and its sign-off holds ports, pins, pin order and outline to the release 1.3
routed database. Its ID is 0x4C444C04, and it fixes STATUS[3] (section
Errata of releases 1.0 to 1.3). Firmware that reads the ID can drop the 1.x
workaround for this release and later ones. The cells, their places, the
clock tree and the scan chains differ from 1.3, so test patterns, spare
groups and parasitics must come from the 2.0 views.

core_clk runs at 925.926 ps (1,080 MHz, 27 times the sample rate), and
fabric_clk stays at 2500 ps. Scan shift stays at 10 ns on both clocks. The
uncertainties and corners are those of section Clocks, and the port-register
skew is limited to 5% of the period, 46.3 ps for core_clk.

.. list-table:: What the top sees differently in release 2.0
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 2.0
   * - core_clk period, functional mode
     - 1041.667 ps
     - 925.926 ps
   * - ``est_``, ``fac_`` and ``ahb_`` port budgets
     - 417, 469 and 1250 ps
     - the same in ps, so 115.7 ps less of each core_clk period is left inside the block
   * - scan_in[14:0] and scan_out[14:0] in functional mode
     - 520.833 ps
     - 462.963 ps
   * - core_rst_n to its synchronizers
     - at most 1041.667 ps
     - at most 925.926 ps
   * - crossings between core_clk and fabric_clk
     - one period of core_clk, 1041.667 ps
     - 925.926 ps
   * - ID register
     - 0x4C444C03
     - 0x4C444C04
   * - STATUS[3]
     - can read 0 for one fabric_clk cycle at a packet's last Gram bank
     - keeps the rule of the LDL preprocessor interface, section Registers
   * - tone interval and an eighth's 512 tones
     - 32 and at most 23,040 core_clk cycles (24.0 us)
     - the same counts (21.3 us)

The clock tree is the grade's own. From the release run's sign-off of commit
c455f68, the mean insertion delay of core_clk at the registers is 231.5 ps
at SS, 172.2 ps at TT and 139.0 ps at FF, and that of fabric_clk 89.2, 65.5
and 52.3 ps. The core_clk port-register skew is at most 31.3 ps against the limit of
46.3 ps. The top should feed the clocks ahead of its own flops by these
means, as section Port budgets explains.

STATUS[3] keeps its rule in release 2.0. The busy flag also covers the core
cycle between the Gram write of a packet's last tone and the rise of the Gram
buffer's holding flag, so the workaround of section Errata of releases 1.0 to
1.3 is not needed. It still works on 2.0, so firmware may keep it for every
release.

The grade carries 69 spare groups of its own (1,253 spare and tie cells),
placed by the spare stage of release 1.2 on the grade's own layout, and
the hand-off's spare table lists them. It has 16 scan chains of 214 to 569 flops, with 138 spare flops
off the chains. Test patterns must come from the 2.0 netlist. ``make handoff
RELEASE=2.0`` builds the views of section Hand-off views from the grade's
final database, with its spare table, in build/grade1080/spares/flow/handoff.

Power at TT, from the hand-off's power reports (release run of commit
c455f68, bench at 925.926 ps):

.. list-table:: Power of release 2.0 at TT, in mW
   :header-rows: 1

   * - Run
     - Whole block
     - Standard cells
     - Whole block against full load
     - Standard cells against full load
   * - idle
     - 3.38
     - 2.09
     - 16.4%
     - 12.7% (at most 15%)
   * - two-stream
     - 7.86
     - 5.04
     - 38.1% (at most 45%)
     - 30.6% (at most 45%)
   * - full load
     - 20.64
     - 16.44
     - 100%
     - 100%

The sign-off's power check adds 31.5 mW to the RAMs for the static drop,
the specification's RAM figures scaled to the clock (4.5 mW per 64x256 RAM
and 2.8125 mW per 128x64 RAM), so its totals read 52.14, 39.36 and 34.88 mW.
With that load the static drop is 0.42% on VDD and 0.47% on VSS, within the
block's share of 1.5%.

Release 2.1
-----------

Release 2.1 is release 2.0 with the register port mended at the release of
fabric_rst_n, a new mask set built from RTL at the grade's clocks. It keeps
the ports, pins, pin order, outline, supply and RAMs of release 2.0, and its
sign-off holds ports, pins, pin order and outline to the release 2.0 routed
database, so it drops into the same place at the top. Its ID is 0x4C444C05.
A transfer that the bus ends in the first two fabric_clk cycles after
fabric_rst_n rises now takes effect (section Errata of releases 1.0 to 2.0),
so the workaround of that section is not needed, and it still works on 2.1.

.. list-table:: What the top sees differently in release 2.1
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ahb_hreadyout
     - the synchronized reset ORed with the inverted fabric_rst_n, falling as
       the pin rises
     - the output of a flop on fabric_clk that fabric_rst_n clears, low only
       while a transfer of the reset window is held
   * - timing arcs to ahb_hreadyout
     - fabric_rst_n through one gate, and the synchronizer's clock to output
     - fabric_clk to output, and fabric_rst_n through the flop's clear
   * - transfer ending its address phase at the first or second edge after
       the release
     - OKAY and no effect
     - held, then completed
   * - ID register
     - 0x4C444C04
     - 0x4C444C05

The clock tree, cells, places, spares and scan chains are those of the 2.1
layout, so test patterns, the spare table and parasitics must come from the
2.1 views. From the release run's sign-off (runs/runs.rst, row Release 2.1),
the mean insertion delay of core_clk at the registers is 238.1 ps at SS,
176.6 ps at TT and 142.3 ps at FF, and that of fabric_clk 87.3, 64.5 and
52.0 ps. The core_clk port-register skew is at most 24.2 ps against the limit
of 46.3 ps. The release carries 69 spare groups of its own (1,255 spare and
tie cells) and 16 scan chains of 219 to 569 flops, with 138 spare flops off
the chains. The register port's hold flop has an asynchronous clear, so like
the reset synchronizers it is on no chain. ``make handoff RELEASE=2.1``
builds the views of section Hand-off views in
build/grade1080_ahb/spares/flow/handoff.

Power at TT from the same run, bench at 925.926 ps:

.. list-table:: Power of release 2.1 at TT, in mW
   :header-rows: 1

   * - Run
     - Whole block
     - Standard cells
     - Whole block against full load
     - Standard cells against full load
   * - idle
     - 3.38
     - 2.09
     - 16.3%
     - 12.6% (at most 15%)
   * - two-stream
     - 7.89
     - 5.06
     - 38.0% (at most 45%)
     - 30.5% (at most 45%)
   * - full load
     - 20.77
     - 16.57
     - 100%
     - 100%

With the 31.5 mW that the sign-off adds to the RAMs for the static drop, the
drop is 0.51% on VDD and 0.48% on VSS, within the block's share of 1.5%.

Errata of releases 1.0 to 1.3
-----------------------------

STATUS[3] can read 0 for one fabric_clk cycle in mid-packet. It is fixed in
release 2.0 (ID 0x4C444C04).

The accumulator writes a packet's last tone (511) into the Gram buffer at the
sixth core_clk edge after the edge that takes the packet's last beat. The
core's busy flag is the OR of the packet's activity, the Gram buffer's
holding flag, the engine's activity and the factor buffer's count of unsent
sets. The packet's activity ends at that write, and the holding flag rises one
core cycle later. If the engine holds no tone and the detector has taken every
set by then, the flag is 0 for that one core cycle. This needs the input to
pause before the packet's last beat until the engine has finished tone 447 and
the detector has taken its sets. While beats arrive at the full rate the engine
is always busy at that write, and the erratum does not show.

The busy flag crosses to the fabric domain through a flop on core_clk and a
two-flop synchronizer. The 0 lasts one core cycle (1.04 ns), shorter than the
fabric_clk period, so at most one fabric_clk edge samples it. STATUS[3] then
reads 0 in one fabric_clk cycle and 1 again from the next, while the packet's
last 64 tones are still ahead of the engine.

Workaround. Take the core as idle only when two STATUS reads both return bit 3
as 0 and the second read's address phase ends at a later fabric_clk edge than
the first, for example two reads back to back. A false 0 is seen at one edge
only, and the next one can come no earlier than the last tone of the next
packet, more than 4,000 core cycles later (2,048 beats at one beat per two
cycles at most). Two reads less than 4 us apart therefore never both see a
false 0, and the second read of 0 is the core's state. The queue-empty
interrupt (INT_STATUS[5], release 1.3) does not help here, because it marks
the pull of a packet's entry at its first beat and not the end of its tones.

The erratum case is the release 2.0 bench check, bit 3 in the rule-breaks
run's STATUS reads after a paused last beat. `make eco3-status-erratum` runs
it on the release 1.3 copy, where read 4 of the 12 returns STATUS 0x00000001.
The released benches passed because they never checked bit 3 in those reads.

Errata of releases 1.0 to 2.0
-----------------------------

A transfer on the register port whose address phase ends at the first or
second fabric_clk edge after fabric_rst_n rises ends with OKAY and has no
effect: a write is dropped and a read returns 0. It is fixed in release 2.1
(ID 0x4C444C05).

The registers are in reset at those two edges, and the flop that records a
write's address phase and the read data register are cleared there too.
ahb_hreadyout is the synchronized reset ORed with the inverted fabric_rst_n,
so it falls as fabric_rst_n rises, between two fabric_clk edges, and rises
again after the second edge. The address phase still ends at one of those
edges in two cases:

* HREADY comes from another subordinate, whose data phase ends at that edge,
  so the bus takes this block's address phase whatever its ahb_hreadyout.
* fabric_rst_n rises less than the delay from the pin through the gate, the
  output and the top's HREADY path before an edge, so the bus still sees
  HREADY high there.

The block then holds the data phase with ahb_hreadyout low until the
registers run and completes it with OKAY, and the transfer is lost. A lost
QUEUE or CONTROL write leaves the next packet waiting for an entry or an
enable that firmware has written. In the second case the fall can also reach
the manager, the decoder and the other subordinates on different sides of an
edge.

Workaround. Keep every manager of the bus from addressing this block until
the third fabric_clk edge after fabric_rst_n rises, for example by releasing
the managers' reset at least three fabric_clk cycles after the block's. The
bus's HREADY then comes from this block only once its registers run, so the
fall at the release reaches no one either.

Estimates
---------

The two RAM types have typical views only, so these figures are estimates
wherever they appear, in these notes, in the block's reports and in its
views:

* RAM-path timing. The constraints use the typical RAM view at every corner
  with 10% derate, so every slack on a path into or out of a RAM is an
  estimate, in the Liberty views at SS and FF too. No port path passes
  through a RAM, because the factor outputs come from the output skid's
  flops.
* RAM power, and with it the whole-block power of all three runs.
* The static IR drop, which loads the grid with that RAM power.

DRC and LVS took the RAMs as their LEF pins, since they have no layout.

Factor outputs at the detector
------------------------------

Each set carries the pivot reciprocals as unsigned Q4.12, which holds pivots
over a 21 dB spread within a tone at a given packet shift (LDL preprocessor
specification, section Formats). A weaker pivot reads R = 0xFFFF, and the
detector must expect that value and treat it as saturated. A pivot at or
below zero also gives the largest reciprocal and raises INT_STATUS[2].
