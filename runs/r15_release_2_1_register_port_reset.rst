Release 2.1: the register port at the fabric reset release
===========================================================

Releases 1.0 to 2.0 lose a register transfer that the bus ends at the first
or second fabric_clk edge after fabric_rst_n rises. The registers are still in
reset there, because their reset comes through a two-flop synchronizer. The
flop that records a write's address phase was cleared in reset and ahb_hrdata
was loaded with 0, while ahb_hreadyout, the synchronized reset ORed with the
inverted raw pin, fell between two edges as the pin rose. A manager that saw
it low waited. But with HREADY from another subordinate the bus took this
block's address phase at those edges all the same, and so it did when the
fall reached the bus after the edge. The data phase was then held and ended
with OKAY, and the transfer was lost.

The mend is in the register block alone (grade1080_ahb/regs.patch on the
release 2.0 copy). Every address phase is captured in flops without reset,
the read's register index included, and a hold flop that the raw pin clears
drives ahb_hreadyout low from an address phase in the reset window until the
first edge at which the registers run. A write lands, or a held read loads its
word, only at an edge with the registers out of reset and no hold. It costs
16 cells in the register block (232 against 216 at synthesis).

Fail before, pass after
-----------------------

The release's bench patch (commits 38d392c and 09c691f) adds to the
fabric_reset run, each after a release of its own: writes of 0x15 to
INT_ENABLE and writes to ID whose address phase ends at the first and at the
second edge with HREADY from another subordinate, a QUEUE write at the first
edge, reads of ID at both edges, held reads of CONTROL, QUEUE, INT_STATUS and
the unmapped 0x020 (two of them with the next address phase on the bus),
releases 20, 150, 300 and 400 ps before an edge with this block's HREADY
returned 450 ps late, and a monitor of ahb_hreadyout changes away from
fabric_clk edges in every run. ``make ahb-reset-erratum`` runs this bench on
the 2.0 copy with the 2.0 ID and without the bench's error limit. In the
checkout of the level's release run (below) it failed with 70 errors, every
one matched by the miss's pattern, among them:

::

   LISTED MISS ahb-reset-first-access: ERROR ahb_hreadyout changed to 0 50 ps after a fabric_clk edge (core cycle 21, 19.113 ns)
   LISTED MISS ahb-reset-first-access: ERROR ahb_hreadyout 0 at edge 1 after fabric_rst_n rose, expected 1 (write, HREADY from another subordinate) (core cycle 35957, 33296.553 ns)
   LISTED MISS ahb-reset-first-access: ERROR INT_ENABLE written at the first edge after the release, HREADY from another subordinate: read 0x00000000 at 0x014, expected 0x00000015 under mask 0xffffffff (core cycle 35974, 33311.553 ns)
   LISTED MISS ahb-reset-first-access: ERROR INT_ENABLE written at the second edge after the release, HREADY from another subordinate: read 0x00000000 at 0x014, ...
   LISTED MISS ahb-reset-first-access: ERROR ID read 0x00000000 at the first edge after the release, HREADY from another subordinate, expected 0x4c444c04 ...
   LISTED MISS ahb-reset-first-access: ERROR INT_ENABLE written from the first cycle after the release, HREADY back late, release 20 ps before the edge: read 0x00000000 ...
   LISTED MISS ahb-reset-first-access: ERROR STATUS after a QUEUE write at the first edge after the release: read 0x00000000 at 0x00c, expected 0x00000001 under mask 0x00000013 ...

Of the 70, 21 are changes of ahb_hreadyout away from an edge, 37 are
ahb_hreadyout at the wrong level at the first, second or third edge of a
release case, 2 are a release with the manager idle that cut a phase, and 10
are lost writes, reads of 0 and the missing queue entry. On the 2.1 copy all 12 runs pass. The miss stands in signoff/pending
as ahb-reset-first-access for releases 1.0 to 2.0, and the landing checks
run the listed-miss target.

Layout and sign-off
-------------------

The release is a new layout run of the grade's flow and spare stage on its own
netlist (8 threads), with the grade's settings and its own functional SDC,
which differs only in the reason for fabric_rst_n. Nothing in the flow needed
a change. The sign-off level ldl_preprocessor_1080_ahb lists the raw reset's
path to the hold flop as a crossing of its own (scheme other, with its
reason), keeps the 2.0 ports, pins, pin order and outline (frozen check on the
2.0 routed database), and has two faults that bring back the 2.0 logic, each
caught by the fabric_reset run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (c455f68)
     - release 2.1
   * - setup at SS, func / shift
     - +22.709 ps / +3.368 ns
     - +24.171 ps / +3.365 ns
   * - hold at SS / FF
     - +26.9 ps / +9.073 ps
     - +23.9 ps / +9.442 ps
   * - cells at synthesis, cell area
     - 48,816, 8,346.6 um²
     - 48,839, 8,396.9 um²
   * - starting utilization with spares
     - 54.81%
     - 54.83%
   * - static drop, worst rail
     - 0.471%
     - 0.514%
   * - SLVT share, clock gating
     - 3.53%, 96.16%
     - 2.72%, 96.14%
   * - idle, two-stream (cells / block)
     - 12.7%, 30.6% / 38.1%
     - 12.6%, 30.5% / 38.0%
   * - bench eighth, tone interval
     - 17,065, 32
     - 17,065, 32

The first sign-off, on commit ce32d27 at 7 threads with ``--record``, gave
SIGNOFF PASS (30 passed) in 39 minutes, and every own check passed. It wrote
the level's row in runs/signoff.csv.

Release run of the level
------------------------

A fresh clone of commit 09c691f, with an empty build folder and the locked
limits beside it, ran ``make ahb-signoff SIGNOFF_FLAGS=--release``, which
rebuilt the 2.0 and 2.1 layouts and signed off the level at 7 threads:

::

   SIGNOFF PASS ldl_preprocessor_1080_ahb: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed (2 of 2), both faults were caught (715 s), and the
record check passed 19 of 19 items. The run took 9,296 s to the end of the
own checks, with a landing-check run beside its layouts, and 9,387 s with the
hand-off and its checks. The record check passed, so every figure above equals the
level's row in runs/signoff.csv, and every own check passed with the
figures of the release notes (doc/release.rst, section Release 2.1). In the
same checkout ``make handoff RELEASE=2.1`` built the 22 files of the
hand-off, ``make check-views check-views-faults RELEASE=2.1`` passed (the
Liberty view at SS 0.263 ps below the sign-off's setup slack, 0.133 ps at
the sign-off's endpoint), and ``make ahb-reset-erratum`` gave the 70 listed
errors above.

An earlier clone of the same commit ran the same commands without the locked
limits beside it, so its lock check was not applicable ("SIGNOFF PASS
ldl_preprocessor_1080_ahb: 30 passed; not applicable: lock, antenna,
rebuilt, levels", 9,001 s with a five-level run and mutant draws beside it);
its figures, hand-off and view checks were the same. A release run of all
six levels, started beside it, was stopped at its first two sign-offs
because it had the same fault and could not end within the session.

Mutant draws
------------

Sixteen draws restricted to ldl_ahb_regs (``make ahb-mutants``) ran on the
bench of commit 09c691f at 3 jobs, seeds 1 to 10 and 11 to 16 in two
folders beside the release runs. The tally of the two folders: the draw over
all mutants caught 473, proved 9 equivalent, set 3 aside and left 7
survivors, and the control draw caught 319, proved 15 equivalent and left 1.
On the bench of commit 047b95f the same seeds had left 35 and 23 survivors.
The 7 distinct survivors and their reasons are in doc/release.rst, section
Mutant survivors.

Landing checks
--------------

``bash .ci/run`` on a clean clone of commit 09c691f, with an empty HOME,
passed 30 of 30 in 19.9 minutes, beside the two release runs and the mutant
draws. On commit 6b23f8d, which changes only documents, it passed 30 of 30
in 22.4 minutes beside the layouts of the level's release run. ``make check-released`` was seen to fail on a bad input: with a
comment line added to rtl/ldl_ahb_regs.sv in a scratch clone it printed
``rtl/ldl_ahb_regs.sv: FAILED`` and exited 2, and with eco3/rtl.patch
removed it printed ``eco3/rtl.patch: FAILED open or read`` and exited 2.
