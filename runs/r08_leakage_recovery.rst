Leakage recovery by threshold swaps
===================================

The last sign-off put idle standard-cell power at 14.2% of full load, against
the specification's 15%, and we wanted about two points in hand. Its power
runs give a leakage figure of 1.39 mW in idle, but 1.289 mW of that is the ten
RAMs' Liberty leakage (128.9 uW each), which counts as macro power. The
standard cells leak only 0.102 mW of the 2.167 mW of idle standard-cell power,
three quarters of it in the 10% of cells that are SLVT. Most of the idle power
is the clock tree, which keeps running: the tree's buffers at the top level
draw 1.28 mW and the RAM clock buffers 0.27 mW. So even with no standard-cell
leakage at all the idle share could not fall below about 13.6%.

``scripts/leakage_report.py`` prints the leakage by flavour and by unit, from a
netlist and the typical Liberty files (the kit's state means) or from the
``power/instances.tsv`` of a sign-off power run. On the reference layout the
two read 105.0 and 101.5 uW. The lanes, the Gram accumulator and the
reciprocal unit hold most of it:

.. list-table:: Idle leakage by unit, sign-off power runs (uW)
   :header-rows: 1

   * - unit
     - before
     - after
   * - u_gram_accumulator
     - 16.63
     - 7.13
   * - u_engine.g_lane[0] to [3]
     - 52.10
     - 24.32
   * - top level (tree, port and repair buffers)
     - 12.60
     - 3.70
   * - u_engine.u_recip
     - 7.07
     - 3.26
   * - u_engine.u_context
     - 5.29
     - 5.11
   * - u_factor_buffer
     - 3.58
     - 2.74
   * - others
     - 4.27
     - 3.04

The new stage ``flow/leakage.tcl`` runs on the ECO's database and writes
``5_leakage``. It swaps each SLVT cell to LVT, and then each LVT cell to RVT,
one cell at a time in order of slack, and times it at once with the router's
extraction. A swap stays when no data pin of the cell has lost setup slack
below 20 ps (``LEAKAGE_SETUP_FLOOR``) or hold slack below 10 ps
(``LEAKAGE_HOLD_FLOOR``). Cells on the clock network keep their flavour. At
the end, any endpoint under its floor gets its nearby swaps taken back. The
flavours share their layout, so the routing stays as it was. The stage's own
report::

   Leakage: SL to L, 4050 swapped, 828 refused, 444 without slack or twin
   Leakage: L to R, 7718 swapped, 6246 refused, 1277 without slack or twin
   Leakage: 26 swaps taken back for endpoints under their floor
   setup_wns_func_slow_ps               24.8         20.0
   hold_wns_func_fast_ps                 9.6          9.6

We also tried the router's ``repair_timing -recover_power``, with and
without ``-match_cell_footprint``, ``-skip_size_down`` and setup margins of
5 and 20 ps. No run kept a single change. Two of the runs removed the detailed
wires of 23 and 34 nets that they had touched and then restored.

.. list-table:: Reference layout against the stage's output, sign-off checks
   :header-rows: 1

   * - figure
     - before
     - after
   * - RVT / LVT / SLVT cells
     - 37,012 / 12,327 / 5,510
     - 44,723 / 8,646 / 1,480
   * - idle leakage RVT / LVT / SLVT (uW)
     - 5.67 / 18.51 / 77.36
     - 6.68 / 13.81 / 28.81
   * - full-load leakage RVT / LVT / SLVT (uW)
     - 4.86 / 12.31 / 59.83
     - 5.56 / 9.15 / 24.03
   * - idle standard-cell power (mW)
     - 2.167
     - 2.111
   * - full-load standard-cell power (mW)
     - 15.266
     - 14.973
   * - idle share of full load
     - 14.19%
     - 14.10%
   * - setup, func, SS
     - +30.96 ps
     - +24.68 ps
   * - hold, func, FF
     - +8.85 ps
     - +8.85 ps
   * - SLVT share
     - 10.0%
     - 2.7%
   * - worst slew, SS (limit 320 ps)
     - 208 ps
     - 224 ps

Standard-cell leakage halved, but the idle share fell by only 0.09 points,
because full load lost five times as much. The SLVT cells that became LVT
also draw about a sixth less internal power per transition, which cut full
load's internal power by 0.21 mW. The remaining SLVT leakage sits in 188 clock gates
(9.6 uW), which the stage leaves alone, in 153 registers (5.4 uW) and in 1,109
cells on the arithmetic paths (13.3 uW). The idle target therefore rests on
the clock tree's power, not on leakage.

The before figures are those of the layout of the clean-checkout sign-off
(Sign-off from a clean checkout). The stage ran on a copy of its ECO database,
followed by the final stage on the output. A second run of the stage gave the
same DEF, netlist and list of swaps. The sign-off's slack, power (idle and full-load runs),
electrical and clocks checks ran on that final DEF through a copy of the
sign-off configuration, and all passed. No GDS was written, and DRC, LVS,
routing, IR, the two-stream power run, gate-level simulation and equivalence
were not run on it. The stage took 12 minutes on 4 threads, mostly on one.
