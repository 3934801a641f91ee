Raw resets reaching the core registers
======================================

The sign-off's crossing check on the placed netlist listed 1,179 unlisted
crossings, most of them from the raw core_rst_n to core registers::

   fail unlisted/func: 1179 crossings with no [[crossing]] entry: core_rst_n
   (asynchronous) to u_status_cdc.tones_pending[7] (core_clk), ...

Synthesis had built the test-mode bypass of each reset synchronizer
(test_mode ? raw : synchronized) as an AOI222 with a consensus term
(raw AND synchronized), so the raw reset still drove every synchronous-reset
register with test_mode at 0. The bypass is now a kit AO22 cell with an
inverter on test_mode, which case analysis cuts.

The same run showed est_ready and fac_valid at -0.17 ps before wires, behind
the synchronized reset's 153 loads. The two port gates now take a reset copy
of their own (u_core_port_reset) with two loads.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - unlisted crossings
     - 1,179
     - 0 (7 of 7 items pass)
   * - setup WNS at placement, ideal clocks
     - +7.9 ps
     - +33.3 ps
   * - cell area after placement
     - 7,651 um² (before placement)
     - 8,047 um²

The WNS figures come from different RTL versions: the engine's sequencer also
changed between the two runs, so the gain is not the reset copy's alone.
