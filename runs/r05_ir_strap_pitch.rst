Static drop and the M7 strap pitch
==================================

The first full pass met the 3% IR limit but not the block's 1.5% design
share, which leaves the other half to the top::

   drop/VDD  1.2374 % (at most 3), 8.66 mV at u_factor_buffer.g_bank[0].g_slice[1].u_ram.u_macro (169.72, 32.064)
   drop/VSS  1.5357 % (at most 3), 10.8 mV at u_factor_buffer.g_bank[1].g_slice[3].u_ram.u_macro (241.52, 31.68)

The worst standard cell read 5.8 mV; the factor RAMs read 7.8 to 10.75 mV on
VSS. Each draws 3.6 mA over about 281 um², twice the core's density. The
voltage files hold cell pins and one node per RAM, so the split by layer was
estimated from the currents and the layers' resistance per um: about half of
the drop lay along the M7 strap between two M8 crossings, a third on M6
carrying current sideways to it, and 10 to 20% in the M6 to M7 vias. The last
RAM is flush with the right core edge, and its nearest VSS strap stood 7 um
inside the edge, so that strap fed an 11 um strip instead of 8.1 um. M7 was
already at the widest width of the kit's M7 width table (0.544 um).

The fix sets the M7 pairs every 5.4 um with the first VSS strap at 1.80 um,
which puts a VSS strap 0.9 um inside the right edge and cuts each strap's
current to two thirds. The feed points follow the straps. One trial layout
was built and judged by the sign-off's power and ir checks alone.

.. list-table::
   :header-rows: 1

   * - figure
     - M7 every 8.1 um (d77772b)
     - M7 every 5.4 um (trial)
   * - IR drop VDD
     - 1.237%
     - 0.998%
   * - IR drop VSS
     - 1.536%
     - 1.103%
   * - setup WNS, func, SS (flow's report)
     - +26.9 ps
     - +24.8 ps
   * - hold WNS, func, FF (flow's report)
     - +9.6 ps
     - +9.6 ps
   * - router markers (all at the notch)
     - 224
     - 224
   * - signal wire on M7
     - 15,943 um
     - 14,573 um

The trial did not run DRC, routing or timing sign-off. The layout was then
rebuilt in the main flow from commit 471b8c8 and signed off whole, with the
figures recorded in runs/signoff.csv::

   PASS  ir           2 of 2 items passed, 1213 s
   PASS  slack        45 of 45 items passed, 260 s
   PASS  drc          3 of 3 items passed, 1180 s
   SIGNOFF PASS ldl_preprocessor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off of commit 471b8c8
   :header-rows: 1

   * - item
     - figure
   * - setup, func, SS / shift, SS
     - +31.0 ps / +3.34 ns
   * - hold, func, FF / SS
     - +8.8 / +24.9 ps
   * - IR drop VDD / VSS
     - 0.998% / 1.103%
   * - power, TT, workload
     - 91.07 mW (75.80 mW RAMs, estimate)
   * - own checks
     - IR share, scan flush, SLVT 10.05%, clock gating 97.71%, idle 14.2% and
       two-stream 31.9% of full load, floorplan: all pass
