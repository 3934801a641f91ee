First full pass to GDS and sign-off
===================================

The first pass took the placed block through the clock tree, routing, an ECO
stage, fill, GDS and the hand-off views in about 4 minutes on 8 threads, and
the whole sign-off in about 25 minutes (8.7 GB at its peak). Four runs decided
the shape of the flow.

RAM clocks. The first tree hung each RAM's clock on a BUFx4 tapped from a tree
net up to 112 um away, which put the RAM clocks 55 to 155 ps after the
registers' mean (about 2 ps of wire per um, 102 ps through the buffer at
163 ps of slew). The worst hold was -30.6 ps at a Gram RAM's wd_in and repair
added 1,432 hold buffers. A BUFx12f beside each RAM's clock pin, fed from an
ungated net within 30 um, now puts the RAMs 9 to 58 ps ahead of the mean, and
the stage adds 794 hold buffers.

Register-file pin edges. The first detailed route left 1,588 violations, 1,361
of them at the fakeregfile pin edges, where the via on each pin pushed its M4
enclosure 11 nm past the pin toward the RAM's supply bars 24 nm away. A V4
keep-out strip 80 nm outside each pin edge, held while routing and removed
after, left 224 markers, all between the est_ pins and the notch, which the
router's checker counts as an obstruction. The sign-off's routing and DRC
checks count none there.

Shift mode. Repair in the functional mode alone left the removal check on
fabric_rst_n at -22 ps at FF in the shift mode. Repair now runs on four
scenes (both modes at SS and FF), and the check reads +24.2 ps at sign-off.

Naming. The first sign-off run stopped in gate simulation, equivalence,
structure, crossings, power and ir because a buffer and a net were both
named ram_clock_0. The buffers are now ram_clock_buffer_N.

.. list-table:: Flow figures by stage (ps, SS setup and SS/FF hold)
   :header-rows: 1

   * - stage
     - setup WNS / TNS
     - hold SS / FF
     - cells
     - cell area (um²)
     - utilization
   * - placement, ideal clocks
     - -1.7 / -2.9
     - -
     - -
     - 8,038
     - 55.4%
   * - clock tree
     - +33.6 / 0
     - +23.7 / +10.0
     - 54,067
     - 8,157
     - 56.4%
   * - global route (no overflow)
     - +22.9 / 0
     - +25.8 / +10.1
     - 55,078
     - 8,206
     - 56.6%
   * - final
     - +26.9 / 0
     - +23.8 / +9.6
     - 55,109
     - 8,207
     - 56.6%

.. list-table:: Sign-off of this pass (commit d77772b)
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS
     - +33.9 ps
   * - hold, func, FF / SS / TT
     - +9.8 / +24.0 / +16.2 ps
   * - clocks
     - latency 236 ps, skew 25.4 ps, port skew 13.3 ps, clock slew at TT 34.3 ps
   * - router and DRC
     - 0 violations; LVS passes
   * - power, TT, workload
     - 90.8 mW, of which 75.8 mW is the RAMs' (estimate)
   * - static IR drop
     - VDD 1.237%, VSS 1.536% (limit 3%, block share 1.5%)
   * - verdict
     - every check passes but ``record``, which had no row yet

The VSS drop misses the block's 1.5% share by 0.04 points, worst at the
rightmost register-file RAM (241.5, 31.7 um). Everything else of the pass
met its target.
