Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
saw only the requirements and the plan. Each finding below came with a failing case
worked through the plan. A second round of cases was raised later on the same plan,
and its cases are listed as R2-1 to R2-6. The table keeps the failing case, its
severity, the fix or the reason for none, and the test or run that covers it. A
finding whose test has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - L·D swaps put the pivot d'2 of the first swap at cycle 22 and the third
       swap's at 27, over the 16-cycle recurrence.
     - high
     - Gram-form swaps in which every pivot is one multiply-subtract after one
       reciprocal. The schedule generator checks every pivot pair.
     - the schedule generator's recurrence check for LANES 3 to 6 and its test
       on a deliberately late schedule (``tests/engine/test_schedule.py``, in
       CI); the assertion ``pivot_recurrence`` in ``ldl_engine``, which fired on
       a late schedule. Worst pair 15 cycles at LANES = 4. Passes.
   * - DR-2
     - Saturated l' = 4.364 used as swap state gives pivots 13.49 and 7.77
       against 14.24 and 7.36.
     - high
     - State held as d and g = L·d, and only the packer saturates L.
     - model test ``test_dr2_stream0_last`` against a float LDL; bench run
       ``extremes``. Both pass.
   * - DR-3
     - d2·d3 of diag(M/2, M/2, M/512, M/512) rounds to 0 in 16 bits, so d'3 = 0.
     - high
     - 32-bit products ahead of a reciprocal, reciprocal as mantissa and
       exponent.
     - model tests ``test_dr3_diagonal``, ``test_dr3_coupled_small_pivots``
       and ``test_stream_spread`` (18 dB and 27 dB); bench run ``extremes``.
       All pass.
   * - DR-4
     - With noise 0 and a dead stream, d'3 = d2·d3·r = 0 zeroes the healthy
       stream's pivot.
     - high
     - d'(k+1) = dk - \|g\|²·r'k, exact for g = 0.
     - model test ``test_dr4_dead_stream`` for each position; bench run
       ``extremes``. Both pass.
   * - DR-5
     - Noise and shift not tied to a packet: a core reset or a late first beat
       takes the wrong values.
     - high
     - Two-entry configuration queue pulled at each packet's first beat, with an
       interrupt bit on each pull and a held first beat while it is empty.
     - bench runs ``mixed``, ``registers``, ``core_reset`` and
       ``fabric_reset``. All pass.
   * - DR-6
     - Half-scale inputs saturate the Gram at shift 7.
     - medium
     - Alignment shift of 4 ahead of the packet's shift.
     - model tests ``test_dr6_half_scale`` and ``test_dr6_full_scale``; bench
       run ``extremes``. All pass.
   * - DR-7
     - An AHB write in the first cycle after the fabric reset is acknowledged and
       lost.
     - medium
     - Address phase in flops without reset, ahb_hreadyout low until the
       synchronized release. Releases 1.0 to 2.0 clear the write's address
       flop in reset and drive ahb_hreadyout through a gate from the raw
       pin, so a transfer that the bus still ends at the first or second
       edge is lost (integration notes, section Errata of releases 1.0 to
       2.0). Release 2.1 keeps every address phase and holds its data phase
       from a flop.
     - bench run ``fabric_reset`` (a write and a read-back in the first
       cycle after the reset ends) passes in every release. The release 2.1
       run adds accesses at the first and second edge with HREADY from
       another subordinate and releases 20 to 400 ps before an edge with
       HREADY back late. It passes on 2.1 and fails on 2.0
       (``make ahb-reset-erratum``).
   * - DR-8
     - A beat completes on the edge where the core reset arrives.
     - medium
     - est_ready and fac_valid are a flop ANDed with the synchronized reset.
     - bench runs ``core_reset`` and ``fabric_reset``, which fail on any
       handshake while a reset is asserted. ``core_reset`` also drops
       core_rst_n for a quarter cycle between two edges, with a beat and a set
       offered, and expects est_ready and fac_valid low at the three edges
       after it. Both pass.
   * - DR-9
     - The engine does not fit between the two RAM bands of the left part.
     - high
     - Factor RAMs moved to the bottom arm.
     - first placement run (engine region at 46% average density) and the
       floorplan check in CI. Passes.
   * - DR-10
     - The cell estimate was low, and the size rule would then pick LANES = 3.
     - medium
     - Units re-estimated, cells counted at the first synthesis, LANES chosen
       only among values that keep the eighth 2% inside 24 us.
     - first synthesis count per unit (49,622 logic cells at LANES = 4, run
       record of the first synthesis) and ``eighth_cycles`` of the workload
       run (17,041 of 22,579 allowed). Passes.
   * - DR-11
     - The IR check gave the whole 3% to the block.
     - medium
     - The block's grid is designed for 1.5%, and the other 1.5% is left to the
       top.
     - sign-off ir check with sources at the M7 x M8 crossings, and the
       project's IR share check against 1.5%. The first full pass read 1.536%
       on VSS and failed the share; with M7 straps every 5.4 um the sign-off
       reads 0.998% (VDD) and 1.103% (VSS), and the share check passes.
   * - DR-12
     - A 6-cycle reciprocal cannot hold two dependent 2-cycle multiplies and a
       seed.
     - medium
     - 8-cycle reciprocal, recurrence planned at 14 of 16 cycles.
     - sign-off setup slack at SS, which includes the reciprocal unit's
       paths, and the recurrence assertion of DR-1

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A saturated Gram (A00 = 12,000, A10 = A11 = 32,767) gives d1 = -56,706,
       which a 16-bit word without saturation stores as +8,830, a healthy-looking
       pivot with no status.
     - high
     - Every state word saturates when written, so a negative pivot stays
       negative, and a reciprocal of a pivot at or below zero raises the sticky
       status bit. This replaces the plan's clamp at zero.
     - model test ``test_saturated_gram``; bench run ``extremes`` with the
       status bit. Both pass. Fixed.
   * - R2-2
     - Set layout and order undefined for fewer than four streams.
     - medium
     - Swaps that touch an absent stream are suppressed, a tone has one beat per
       stream, and the interface gives the stream order, entry positions and
       zero fields for each stream count.
     - model tests ``test_sets_and_orders`` and ``test_set_layout``; bench
       runs ``two_stream`` and ``mixed``. All pass. Fixed.
   * - R2-3
     - A core reset during a configuration pull leaves every later packet one
       entry behind, depending on a race of a few nanoseconds.
     - high
     - The core reset, synchronized into the fabric domain, empties the queue and
       aborts the pull. The handshake restarts only with request and acknowledge
       both low, and firmware refills the queue.
     - bench run ``core_reset``, and the control unit bench, which places 48
       core resets across a pull and reaches both outcomes. Both pass. Fixed.
   * - R2-4
     - The binary point of the Gram and pivot words is missing, so the 4.12
       reciprocals have no defined value.
     - high
     - Gram and pivot words are Q3.12 (4096 is 1.0), which puts pivots from 1/16
       to 8 inside the 4.12 range. The largest reciprocal is 0xFFFF in the same
       units.
     - model tests ``test_primitives_by_hand`` and ``test_gram_words_by_hand``;
       specification, section Formats. Fixed.
   * - R2-5
     - The AHB port can execute a stale or random access after reset.
     - medium
     - The captured-access flag is cleared while the reset is active,
       ahb_hreadyout is high during reset and low only from the reset's release
       until the synchronized release.
     - bench run ``fabric_reset``, which cuts a queue write in its address
       and in its data phase and checks that nothing of it is executed after
       the reset. A copy of the subordinate that keeps the captured write fails
       it. Passes. Fixed.
   * - R2-6
     - Nothing checks the block's 1.5% share of the IR-drop limit.
     - medium
     - A project script reads the sign-off's IR result and fails above 1.5% on
       either rail. The locked 3% limit stays.
     - ``scripts/check_ir_share.py`` in ``make signoff``, shown failing on a
       report over the share. It caught the first full pass (VSS 1.536%) and
       passes on the signed-off layout (VSS 1.103%). Fixed.

Closure review
--------------

A review of the signed-off first layout (commit 471b8c8) raised the cases
below against the RTL, the flow and the records. R3-1 to R3-7 follow the
order of the findings. Figures after a fix come from the closure sign-off run
(run record Closure sign-off and release).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The outline is fixed at RTL freeze, but the floorplan stage still
       derives it from the netlist, so any added cell could move it by a row.
     - medium
     - The frozen die height (123.390 um) is a flow setting, and the stage
       prints the height that 54% would ask for. The locked limits hold the die
       area at most 30,451 um².
     - sign-off goals check (die area 24,962 um²). Fixed.
   * - R3-2
     - The eighteen RAM clock pins take every core_clk edge, so the RAMs draw
       their clock-pin energy at idle and the two-stream share of the whole
       block is 83.5% (88.6% on the sign-off's total).
     - high
     - Each RAM clock pin has its own clock gate in the RAM's wrapper, opened by
       that port's registered enable. The clock tree stage puts each gate
       beside its RAM's pin in place of the old buffer. The power check now
       holds the two-stream run to 45% on the whole block as well.
     - bench (all runs), sign-off slack at FF (RAM inputs included), and
       ``make check-power``: two-stream 38.1% of full load on the whole block
       and 30.0% on standard cells, idle 11.8% of standard cells, on the
       release layout. Fixed.
   * - R3-3
     - The idle margin is thin (14.2% against 15%), and the leakage in it was
       read as 1.39 mW of 2.17 mW.
     - medium
     - That leakage figure holds the RAMs' 1.29 mW; standard-cell leakage is
       0.10 mW at TT. The idle standard-cell power is mostly the clock tree,
       and the RAM clock gates took the RAM clock buffers out of it. A
       leakage-recovery stage after the ECO swaps cells to a higher threshold
       where setup keeps 20 ps, which halves standard-cell leakage (92.6 to
       46.4 uW in the idle run, SLVT 68.7 to 26.5 uW) for 14 ps of setup
       slack.
     - ``make check-power``, which prints leakage apart for RAMs and cells:
       idle 11.8% against 15% on the release layout. Fixed.
   * - R3-4
     - The abstract obstructs the notch on M1 to M7, so the top can neither
       place its SRAM stack there nor reach the est\_ pins. The router leaves
       224 markers between the est\_ pins and the notch.
     - high
     - The abstract is written from the database with the notch free, the L
       outline as an OVERLAP polygon and the pins open toward the notch. While
       the router works, the flow blocks the notch with its own obstructions,
       with a pocket in front of each pin, in place of the router's own
       obstruction outside the die polygon, which touched every pin.
     - ``make trial-top`` (a kit RAM in the notch, ten est\_ nets routed to the
       block with no violation) and the router's count of 0 markers in route,
       ECO and final. Fixed.
   * - R3-5
     - A mutant that inverts a bit of the lane's reciprocal saturation compare
       survives.
     - medium
     - None in the design. The compare sees only reciprocal-unit results, and
       the mutant differs from the design only at a rounded value of 65534,
       which needs exponent 6 and mantissa 32767. Pivots of 256 to 511 give
       mantissas of 32768 or at most 32640, and a run of the RTL unit over all
       65,536 operands gave no formatted value of 65534 or 65535. The extremes
       run now carries pivots of 256 and 257, the nearest reachable values on
       each side of the limit (0xFFFF and 0xFF00). A second survivor, test_mode
       inverted at the port reset's bypass, is caught by a new short core reset
       pulse in the core_reset run.
     - sign-off mutants check: 29 of 30 and 20 of 20 caught. The compare's
       mutant is still listed as a survivor in the README.
   * - R3-6
     - No run record shows a path.
     - low
     - The closure record quotes the worst setup, hold and port paths.
     - run record Closure sign-off and release.
   * - R3-7
     - The sign-off must pass again after these changes, with the lock copied
       in.
     - high
     - A clean-checkout ``make signoff`` with ``--release``, after a run in
       the working tree that recorded runs/signoff.csv.
     - run record Closure sign-off and release.

Release 1.1 review
------------------

The release 1.1 change, the Gram saturation event built as a functional ECO,
changes the architecture and was reviewed in the same way. The review saw the
requirements, the plan's release 1.1 part, the release 1.0 specification and
interface, and the three RTL units that the change touches. Each case below
was worked through that plan, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The plan masked the words of absent streams out of the event. With
       n = 1, shift 0, N = 2\ :sup:`24` - 1 and an all-zero channel, every
       absent diagonal is N and clamps at 0x7FFF, and the mask hides it. G00 is
       also exactly N and clamps, so the event is raised anyway. A used
       diagonal is never below an absent one and absent off-diagonals are zero,
       so the mask can never change the event. A bench case written from the
       plan expects no event and reads one, and a mutant of the mask survives
       every run.
     - medium
     - No mask. The event is any of the sixteen written words at a bound, and
       the specification gives the monotonic argument (section Gram
       saturation event).
     - bench run ``saturation`` of release 1.1 (packets 3 and 4 of the
       ``saturation`` case, n = 1 and N = 2\ :sup:`24` - 1, event at shift 0
       and none at shift 7) and the model test
       ``test_saturation_noise_alone``. Both pass on the patched copy.
   * - DR-14
     - The new batch bit sits behind the batch gate, whose enable is
       batch_start, and INT_STATUS[4] behind the INT_STATUS gate, whose enable
       is a write or one of the 1.0 events. Neither enable is in a register's D
       cone, and the plan's ECO copied register cones only. In the first packet
       after a reset, at shift 0 and saturating from tone 0, the 1.0 batch_due
       stays low for over 512 cycles, since no tone has been sent yet. The copied cone raises the request and clears
       the pending flag, the batch bit is never loaded, and the fabric takes a
       batch without the event. A batch that carries only bit 4 leaves the
       INT_STATUS gate shut.
     - medium
     - Every clock-gate enable whose cone changes is an ECO endpoint, like a
       register.
     - equivalence of the ECO netlist with the synthesis of the patched RTL
       (clock gates proved as enables), the sign-off's gate-level simulation of
       the ECO netlist, the case of bench run ``saturation`` in which the
       saturation event is the only event in its batch, and a planted fault of
       the ECO's sign-off that leaves the batch gate's enable on its 1.0 logic.
       The ECO's patch takes both enables as endpoints, and the sign-off of
       ldl_preprocessor_eco1 passes equiv, gatesim and bench, and its faults
       check catches the planted fault in that run (run record Release 1.1).
   * - DR-15
     - The plan took the flag from the sum registers, which needs 28 clamp
       compares over 384 sum bits behind the eight-way shift select, none of
       them shared with the 1.0 netlist. That is several hundred to a thousand
       cells and 384 rerouted sum nets, where the plan counted about 100 cells.
       A nets-rerouted goal set from the event's fan-out, a few tens of nets,
       then fails.
     - medium
     - The event is taken from the registered Gram words (16 compares against
       0x7FFF and 0x8000, a load added to each of the 256 gram_write_data
       nets). The ECO's targets are set from a synthesis of the patched RTL and
       stated before the run, with a cone of 288 cells to build, at most 576
       cells added and at most 1,200 nets rerouted.
     - goals of the ECO's sign-off configuration (ldl_preprocessor_eco1) on
       cells added, cells moved and nets rerouted, with the targets of the
       specification (section ECO targets). They pass with 302 cells added,
       0 moved and 1,114 nets rerouted (run record Release 1.1).

Release 1.2 review
------------------

Release 1.2 adds spare cells to the base layers for the metal-only changes
that come after it, and the plan's release 1.2 part, with the outline of the
first metal-only change (release 1.3), was reviewed in the same way. The
review saw the requirements and the whole plan. Five faults were shown, all
fixed in the plan. For the three that only a metal-only change can exercise,
release 1.2 provides the cells and the rules, and release 1.3 runs the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-16
     - The plan clocked a used spare flop from the nearest leaf net. Over 90%
       of the flops are gated, so the nearest leaf usually belongs to another
       unit's gate (a counter, INT_STATUS, a context-file word). A new
       read/write register bit clocked from it loads whenever that other
       enable is true, and its next state is wrong. The correct hookups need
       the leaf of the gate whose enable is the bit's load condition, or an
       ungated leaf with a hold select, and the group had no spare clock gate.
     - high
     - The clock rule is stated in the specification (section Using a spare),
       and the groups of the dense regions get a spare ICGx1 with CLK, ENA and
       SE tied low.
     - release 1.2: the spare check counts one ICGx1 in each of the ten
       groups of the four dense regions. Release 1.3: INT_STATUS[5] and
       INT_ENABLE[5] take the leaves of the INT_STATUS and setup gates, and
       the equivalence and bench runs of ldl_preprocessor_eco3 pass; the
       fault that clocks INT_STATUS[5] from the read gate's leaf fails
       equivalence (run record Release 1.3).
   * - DR-17
     - Refilling after placing the spares removes fillers of 1.1 and adds new
       ones, so "no start cell removed" and "cells added equal to the spare and
       tie count" both fail if fill counts. The count was also wrong: 15 cells
       and 2 ties in each of 60 groups give 1,020 cells, 2.0% of 50,000 and
       not 1.5%.
     - medium
     - Fill is taken out only under the spares and refilled under a prefix of
       its own, the goals count spare and tie cells apart from fill, and the
       count is that of the plan of the free rows (section Release 1.2: spare
       cells).
     - frozen check and goals of ldl_preprocessor_eco2, which pass with
       cells_added 1,149 (the 1,216 spare and tie cells less the 67 TIEHI
       cells, which have no connected pin), and 0 cells removed, resized or
       moved. The frozen check compares no filler, so the stage counts fill
       apart: 5,390 fillers out, 813 in (run record Release 1.2).
   * - DR-18
     - Routing about 60 tie nets of about 32 pins each incrementally lets the
       router move neighbouring nets and clock trunks, which shifts leaf
       arrivals. An endpoint that 1.1 left a few ps above hold at FF then
       fails, and 1.2 keeps the netlist, so nothing can repair it. A
       nets-rerouted allowance would be a guess.
     - medium
     - The tie nets are routed alone with every 1.1 net held as special
       wiring, and spliced into the database, so nets rerouted equals the
       tie-net count and the clock wiring is that of 1.1.
     - goal nets_rerouted = 67 of ldl_preprocessor_eco2, which passes with
       exactly 67, and the table of setup and hold of 1.2 against 1.1 at SS,
       TT and FF in both modes, in which no hold figure moves (run record
       Release 1.2).
   * - DR-19
     - One HB1xp67 per group gives 11.6 to 16.5 ps at FF, no more than BUFx2.
       A used spare flop on a leaf that was never balanced against its
       driver's leaf can be 9 to 68 ps short of hold, on D in functional mode
       and on SI in shift.
     - medium
     - Two HB4xp67 per group (33.8 to 48.3 ps at FF).
     - release 1.2: the spare check counts two HB4xp67 in each of the 67
       groups. Release 1.3: hold at SS and FF in both modes on D and SI of
       both used flops, each spliced between two flops of its own leaf; no
       HB4xp67 was needed (run record Release 1.3).
   * - DR-20
     - Joining a used spare flop at a chain end puts a long wire from the
       output stage, up to 240 um away in the bottom arm, to the scan_out port
       buffers on the left edge, and near the left edge the nearest end can be
       the fabric clock's chain. Release 1.3 cannot add repeaters.
     - low
     - The spare is spliced into the nearest link of a chain on its own clock
       by cutting one scan-in wire.
     - release 1.2: the scan flush finds the 134 spare flops off every chain
       with their clock and scan pins tied low. Release 1.3: the scan flush
       of the 1.3 netlist through all 16 chains, with the two used spare
       flops on the fabric_clk chain and 132 free ones off the chains (run
       record Release 1.3).

Found sound in that review: the cell names and pins (no MUX2 in the kit, SDFH
with QN only, tie cells without a load limit), the spare area of about
100 um\ :sup:`2` and 0.4 points of utilization, the SLVT share and the
leakage. The plan of the free rows later gave 144 um\ :sup:`2` and 0.6 points,
because it has 67 groups and uses the block's own drive strengths.

Release 1.3 review
------------------

Release 1.3 is the first metal-only change on the 1.2 spares, the queue-empty
interrupt. Its plan was reviewed by one reviewer who saw the requirements and
the whole plan, and who worked the new bits through ordinary operation,
resets and scan, and against the spares, hold and the sign-off goals. Three
faults were shown, all fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - INT_STATUS[5] joins the INT_STATUS gate's leaf and INT_ENABLE[5] the
       setup gate's. Each leaf gains an SDFH clock pin and a branch of up to
       about 20 um, 3 to 4 fF, which delays every flop on it by several ps at
       FF, about the 8 ps hold uncertainty. The short path from the status
       crossing into INT_STATUS[1] to [4], which met hold in 1.2 by a few ps,
       then fails although the change does not touch it, and so does the goal
       of hold unchanged on every untouched path.
     - medium
     - Before the route, the load and the hold shift of each leaf and of each
       net that gains a pin are estimated at SS and FF against the 1.2 slack
       of the paths they reach, the spares are chosen so that all stay
       positive, a net that gains a pin keeps its 1.2 wiring and gets a
       branch, and the goal reads: hold unchanged off the change, positive on
       it, with the shift listed.
     - the estimate in the specification (section Hold on the changed nets
       and leaves), and ``make eco3-hold-check`` on the routed 1.3 database:
       every path the change reaches keeps positive hold at SS and FF in both
       modes (the INT_STATUS leaf at FF goes from 16.9 to 12.3 ps), and every
       other endpoint must stay within the 0.018 ps that the rounding of the
       parasitics and reports allows (specification, section Hold on the
       changed nets and leaves); on the databases of the release run on
       97c3f94 they moved by at most 0.002 ps.
   * - DR-22
     - The plan said a core reset leaves the queue alone, while the interface
       as built says that, seen in the fabric domain, it empties the queue and
       aborts both handshakes. A core reset with one entry queued then had no
       defined effect on bit 5, and a core reset during the pull of the last
       entry had no row.
     - low
     - The plan follows the interface: bit 5 is raised whenever the level
       goes from non-zero to zero, by a pull or by a core-reset flush, and not
       by a fabric reset, which holds it at 0. The rows for a core reset with
       entries queued, with the queue empty and during the last pull are
       stated from the handshake as built.
     - the reset rows of bit 5 in the interface (section Resets), and their
       cases in the bench's core_reset run and the control bench, on the 1.3
       RTL and the 1.3 netlist (run record Release 1.3).
   * - DR-23
     - A run for each new row takes the bench from 12 runs to about 20, past
       its budget of 40 seconds.
     - low
     - The bit-5 cases are directed sequences inside the existing register
       run and the two reset runs.
     - the bench's run list of release 1.3 (12 runs) and its time in the
       sign-off of ldl_preprocessor_eco3 (run record Release 1.3).

Found sound in that review: the event, clear, read and interrupt rows with
pushes and pulls at levels 1 and 2, both gate enables against the load
conditions with a full hold select, the QN-only polarity, a fabric reset in
the event cycle and the first access after it, the scan splice with SE on
scan_en, about 19 gates in three or four groups near the registers, about 45
changed nets, power and the clock-gating share, and the 1.1 ns that the new
ahb_hwdata[5] paths have after the input budget.

One more fault of the plan came out while the logic was mapped, after the
review. The plan loaded INT_STATUS[5] through the INT_STATUS gate because its
enable holds config_pulled and the event implies a pull. The core-reset flush
that DR-22 added raises the event without a pull, so with the gate's enable
left as it was, INT_STATUS[5] would miss every flush. The gate's enable gains
the event as one more OR term, two spare gates in front of its ENA pin, and
the RTL patch widens the event vector that feeds the enable. The control
bench's flush cases fail on an RTL copy without that term, and equivalence
proves the layout's enable against the patched RTL.


Release 2.0 review
------------------

Release 2.0 is the 1,080 MHz grade of release 1.3. Its plan was reviewed by
two reviewers, each given the requirements, the whole plan and the grade's
limits. They worked a tone at the new clock, the recurrence at its limit, the
locked bench and the power runs, the drop-in, and the budgets of period,
ports, area, power and cells. The first report ended after two faults, so the
second reviewer worked the section again. Seven faults were shown, all fixed
in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - The leakage stage swaps cells to higher thresholds until each path
       stands at its 20 ps floor. A scheduler decode path with 300 ps before
       that stage and 24 ps after it misses by about 92 ps at the grade's
       period, level with the accumulator, although with its old cells it
       keeps about 184 ps, and it would take an RTL change that it does not
       need.
     - medium
     - The work list comes from timing before any leakage stage: the 1.0
       routed database as the route stage wrote it, with the grade's
       constraints, and then the grade's own first placement.
     - the work list in the specification (section Release 2.0, Work list),
       from ``make grade1080-worklist`` on the 1.0 route-stage database
       (commit 060a8c0); no scheduler decode path is on it.
   * - DR-25
     - A bench changed in the ID alone keeps core_clk at 960 MHz, so the
       workload, idle and two-stream runs give 960 MHz activity, and the
       reset, first-access and bit-5 cases never meet the fabric clock at the
       grade's ratio of 2.7.
     - medium
     - The grade's design description gives 0.925926 ns, and every run of
       its bench passes that period. The grade's bench patches add only the
       STATUS[3] check and the new ID.
     - ``make grade1080-tree`` (design description of the copy) and the
       bench of ldl_preprocessor_1080 at that period (``make
       grade1080-bench``), then the period that each own power run prints.
   * - DR-26
     - The grade runs tb/ with the 1.1 and 1.3 bench patches. With only tb/
       locked, a grade patch that loosened the bit-5 read check of the 1.3
       patch would still pass the lock.
     - medium
     - The lock holds tb/, the vectors, the 1.1 bench, model and vector
       patches and the 1.3 bench and test patches. The grade's own bench
       patches (grade1080/bench_id.patch, grade1080/bench_status_busy.patch)
       apply on top of them and remove or loosen no check.
     - the lock check in CI and in the sign-off of every level.
   * - DR-27
     - The worst 1.x path is about 1,017.7 ps, of which a 750 ps stage with
       5% derate is 787.5 ps, so about 230 ps is not logic. A stage scaled to
       665 ps then needs about 928 ps, 2.5 ps over the period.
     - medium
     - About 640 ps of logic per stage at synthesis, (925.9 - 24 - 230) /
       1.05.
     - the grade's synthesis and its placed timing at SS (specification,
       section Release 2.0, Budgets).
   * - DR-28
     - The floorplan check holds the starting utilization at 54% within 1.5
       points. Release 1.2 stands at 55.17% with spares, so 2,000 added cells
       (about 330 um², 1.3 points) take the grade to about 56.3%, past the
       bound, while the plan only asked to measure it.
     - medium
     - The grade is held to the same check and tolerance, spares counted.
       Every change is counted in cells and area at synthesis, cheap changes
       first. The spare stage may take fewer groups with its reach stated,
       and a miss stands in the pending list with its figure.
     - the floorplan check of the grade in CI and in ``make signoff``.
   * - DR-29
     - The limits of 1.x hold cells at 100,000, twice the specification's
       50,000, while the grade's first draft held 104,000, twice its own
       estimate.
     - low
     - 100,000, with an estimate of about 50,500.
     - the sign-off's size check of ldl_preprocessor_1080.
   * - DR-30
     - The ten RAMs alone take 31.5 mW at the scaled figures of the IR check,
       so a full load of about 21 mW "with the RAMs" cannot be the same
       quantity.
     - low
     - 21 mW is the full load with the RAMs at their Liberty power, and the
       static drop uses the scaled figures.
     - the grade's power and IR figures in its run record.

Found sound in that review: the period, the 115.7 ps taken from each core
port, the 91.7 ps deficit of the worst path, the slack left at fac_ready,
23,040 cycles as 21.3 us, the recurrence of 15 plus at most one cycle against
16, the scaled RAM figures, the static drop of about 0.48%, and the bounding
box against the die-area goal.
