Update engine
=============

The update engine factors one tone per frame. A frame is the period of its
modulo schedule, II = ceil(128/LANES) cycles. At the end of a frame the engine admits a waiting Gram tone, and the tone then
passes through the ages of the context file, one age per frame, until its last
set has left. In every cycle of the frame each lane and the reciprocal unit run
the operation that the schedule gives for that cycle, each on the tone of the
age that the schedule names. A tone is therefore never addressed by a slot
number: its words move to the next age at each frame end, and every read and
write goes to a fixed word of a fixed age.

The arithmetic is the one of the LDL preprocessor specification (sections
Formats, Factoring and Factor sets). Pivots d and entries g = L·d are held in
Gram form, products ahead of a reciprocal are 32 bits wide, and only the
packing into a set saturates L and the reciprocals.

Interface
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1
     - core clock, synchronized reset used synchronously
   * - scan_en
     - in
     - 1
     - test enable of every clock gate
   * - gram_ready, factor_room
     - in
     - 1
     - a Gram tone waits, and the factor buffer can take a tone
   * - gram_read
     - out
     - 1
     - one-cycle pulse in frame cycle 0, from a flop
   * - gram_data, gram_tone, gram_streams
     - in
     - 256, 9, 3
     - the tone, valid in the cycle after gram_read; gram_streams must be 1 to 4
   * - set_valid
     - out
     - 1
     - a set is presented for this cycle only
   * - set_tone, set_index, set_perm, set_last
     - out
     - 9, 2, 2, 1
     - tone, set P0 to P3, the stream that is last, last set of the tone
   * - set_data
     - out
     - 256
     - the set, with every field of a position at or above the stream count zero
   * - tone_done
     - out
     - 1
     - set_valid and set_last
   * - pivot_nonpositive
     - out
     - 1
     - one pulse for each reciprocal of a pivot at or below zero
   * - busy
     - out
     - 1
     - a tone is in flight

The parameter LANES (3 to 6) selects the schedule. The engine samples
gram_ready and factor_room in the last cycle of a frame and pulses gram_read
in cycle 0 when both were high. Nothing can stop a tone once it is admitted,
so the factor buffer must reserve room for all four sets of a tone before it
raises factor_room. Sets leave in the order in which their last field is
written, which interleaves the sets of neighbouring tones (P0 of one tone
leaves before P3 of the tone before it).

Schedule
--------

A tone's work is a fixed list of operations, written out by
scripts/gen_schedule.py. The generator schedules the list once for each LANES
value, checks it and writes rtl/ldl_schedule_pkg.sv, which holds the tables
for all four values. The RTL selects one set of tables by LANES at
elaboration.

.. list-table:: Operations of a four-stream tone
   :header-rows: 1

   * - Step
     - Lane operations
     - Reciprocals
   * - base factor
     - 10 PROD, 10 MSUB
     - 4
   * - six swaps
     - 20 PROD, 10 MADD, 10 MSUB
     - 12
   * - four sets
     - 24 SCALE, 16 FMTR
     -
   * - total
     - 100
     - 16

Each MADD and MSUB reads a product that a PROD of the same lane formed four
cycles before, through the register at the end of the lane's rounding stage.
A swap therefore forms \|g\|² twice, once for d'k and once for d'(k+1), which
costs two lane slots a swap and keeps every product next to its user. The
generator can also leave a product in a register file entry of the lane, but
none of the four schedules needs one, so the register files are empty.

The list scheduler works cycle by cycle under a modulo reservation of the
lanes and the reciprocal unit, and places operations by their height to the
end of the tone. When it places the first pivot of an elimination step, it
reserves the reciprocal and the dependent pivot so that the pair stays within
the recurrence. It looks for 14 cycles first and accepts up to the limit of
16 only after waiting a few cycles. The sets are placed last, each as late as
its inputs allow.

The swaps' row exchanges and conj(g) take no operations. The generator keeps,
for every stream count, a map from the entries g[i][j] to the operations that
wrote them. A row exchange swaps two map entries. conj(g) keeps g's word and
marks the reading operations with clamp (-32768 becomes -32767) and a toggled
negate, which is exactly what the saturated conjugate of the specification
does. With fewer streams the suppressed swaps leave the map unchanged, so
every operation has its input words and flags for each stream count, and the
tables hold all four.

The frame, tone latency, number of ages and worst pivot pair of each
schedule are given in the LDL preprocessor specification (section Schedule).
The latency counts from the gram_read pulse through the cycle in which the
tone's last set is presented. No age is spare, because an age holds only the
words that are live during its frame and the generator proves that every
word, entry and field stays intact until its last read. The generator also
prints how busy the units are.

.. list-table:: Use of the lanes and the reciprocal unit, as printed by the generator
   :header-rows: 1

   * - LANES
     - Lanes busy
     - Reciprocal busy
   * - 3
     - 78%
     - 37%
   * - 4
     - 78%
     - 50%
   * - 5
     - 77%
     - 62%
   * - 6
     - 76%
     - 73%

With four lanes the pivots are written at these cycles after gram_read (the
Gram set itself at cycle 1). Swaps 2 and 4 run beside swap 1, since their
positions are free of it, and the swaps at (2,3) wait for the ones before.

.. list-table:: Pivot writes at LANES = 4
   :header-rows: 1

   * - Step
     - First pivot
     - Dependent pivot
     - Cycles
   * - base, d0 to d1
     - 1
     - 15
     - 14
   * - base, d1 to d2
     - 15
     - 29
     - 14
   * - base, d2 to d3
     - 29
     - 44
     - 15
   * - swap 1 (2,3)
     - 49
     - 63
     - 14
   * - swap 2 (1,2)
     - 54
     - 68
     - 14
   * - swap 4 (0,1)
     - 59
     - 73
     - 14
   * - swap 3 (2,3)
     - 82
     - 96
     - 14
   * - swap 5 (1,2)
     - 87
     - 101
     - 14
   * - swap 6 (2,3)
     - 116
     - 130
     - 14

The cycles at which the four sets leave are given in the specification
(section Schedule).

Fewer streams run the same tables. An operation runs when its tone is valid
and has at least the operation's least stream count, which follows the
specification's suppression rule: a base update or swap row of position i
needs i + 1 streams, a swap at (k, k+1) needs k + 2, and the sets P1, P2 and
P3 need 4, 3 and 2 streams. Suppressed operations leave their lane's pipeline
registers gated.

Generator checks
~~~~~~~~~~~~~~~~

The generator exits with status 1 if any of these fails, for any LANES value.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - dependence
     - for every stream count, a context operand is read at least one cycle
       after its write, a product four cycles after its PROD on the same lane,
       a reciprocal nine cycles after its read (the copy register) or later
       from the context, and nothing that depends on the stream count is read
       before frame cycle 3 of age 0
   * - port
     - one operation per lane and one reciprocal per frame cycle, one set per
       frame cycle, and every field written before its set leaves
   * - register
     - no context word, register file entry or set field is written while its
       value is still to be read, for the union of the reads of all stream
       counts, and every activity ends within the S ages
   * - recurrence
     - every dependent pivot is written at most 16 cycles after its pivot

tests/engine/test_schedule.py makes each check fail on a schedule that breaks
it, and runs the tables through a cycle model (tests/engine/schedule_sim.py)
that computes every set with the reference model's primitives.

Lanes
-----

A lane has four 17x17 signed multipliers and a rounding path for each of
the real and imaginary parts. The multiplier operands are formed in the read
stage, so the multiply stage starts from flops. The multiply takes two stages,
the products and then their sums.

.. list-table:: Lane pipeline, from the read cycle t
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - t - 1
     - controls
     - the sequencer looks up the next cycle's operation and registers one-hot
       port selects
   * - t
     - read
     - context read ports, clamp of the imaginary parts, operands by kind
   * - t + 1
     - multiply
     - four products
   * - t + 2
     - sum
     - PROD: re = p0 -/+ p1 and im = ±p2 ± p3, saturated to 32 bits; others:
       p0·2^16 + p1 and p2·2^16 + p3
   * - t + 3
     - round
     - RNE at bit 29 - e, add or subtract c, saturate
   * - t + 4
     - write
     - the result register drives the context words, the set fields and the
       register file

.. list-table:: Multiplier operands by kind (b0 feeds products 0 and 3, b1 products 1 and 2)
   :header-rows: 1

   * - Kind
     - a0, a1, a2, a3
     - b0, b1
   * - PROD
     - x.re, x.im, x.re, x.im
     - y.re, y.im
   * - MADD, MSUB
     - P.re high (signed), P.re low (unsigned), P.im high, P.im low
     - m, m
   * - SCALE
     - 0, g.re, 0, g.im
     - m, m
   * - FMTR
     - 256, 0, 0, 0
     - m, m

Every kind but PROD rounds at bit 29 - e. For SCALE the sum stage shifts the
product up by 13 bits, since RNE(g·m·2^13, 29 - e) = RNE(g·m, 16 - e). For FMTR
the constant 256 and the shift by 16 give m·2^24, and RNE(m·2^24, 29 - e) is
m·2^(e - 5) rounded, which the round stage clamps to unsigned 16 bits. A
negated operand of PROD flips the sign of its products in the sum stage, so a
conjugate of -32768 gives +32768 exactly as in the model. A negated c is
always clamped first and fits 16 bits.

Each stage's registers sit behind a clock gate enabled by the valid bit of
the operation that enters the stage.

Reciprocal unit
---------------

The reciprocal unit reads a pivot word in cycle 1 of the recurrence and
presents (m, e) in cycle 10 to every lane, whose read stage takes it as the
copy register, and to the context file.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - operand register
     - pivot word from the context
   * - 1
     - w <= 0 becomes 1 and is flagged, leading-zero count, xn = w << s
   * - 2
     - seed table lookup, u = c1 - (c2·t >> 10)
   * - 3
     - w0 = c0 - (t·u >> 10)
   * - 4
     - xn·w0 >> 14
   * - 5
     - e1 = 2^18 - (xn·w0 >> 14)
   * - 6
     - w0·e1
   * - 7
     - RNE at bit 19
   * - 8
     - clamp to [0x4000, 0x8000], result register

The seed coefficients come from the package that the reciprocal table script
writes (model/recip_table.py). The unit has been run against the model's
recip() for all 65,536 input words, with no difference, in a Verilator bench
that is not part of the repository (commit 801d5d0).

Context file
------------

The context file holds, for every age, the words that are live during that
frame. A word has one of three kinds: a pivot (16 bits), an entry g (32 bits,
I low and Q high) or a reciprocal (m with e above it, 20 bits). The generator
allocates values to logical words by their lifetimes, and a logical word
exists in an age only if a value occupies it then. At each frame end every
live word is copied to the same word of the next age, gated by the valid bit
of its tone. A write that lands on the frame end goes straight to the next
age.

.. list-table:: Context words
   :header-rows: 1

   * - LANES
     - Pivot
     - Entry
     - Reciprocal
     - Bits
     - Shifted at the frame end
     - Read inputs of a lane port
   * - 3
     - 12
     - 40
     - 22
     - 1,912
     - 45
     - 12 to 22
   * - 4
     - 14
     - 48
     - 26
     - 2,280
     - 59
     - 10 to 18
   * - 5
     - 18
     - 59
     - 29
     - 2,756
     - 75
     - 7 to 16
   * - 6
     - 21
     - 65
     - 31
     - 3,036
     - 87
     - 6 to 16

Each lane has three read ports: x (PROD's x and SCALE's g), c (PROD's y and
the c of MADD and MSUB) and r (the reciprocal, with the copy register as its
input 0). The reciprocal unit has one more port for pivots. Because every
access goes to a fixed age, a port only needs the words that its operations
read in some cycle for some stream count, and the generator lists them. This
keeps the widest port at 22 inputs. At LANES = 4, a c port that could reach
every word of every age would need 80. The writers of a word are the lanes that
write it, the reciprocal unit, the Gram load (age 0, frame cycle 1) and the
shift from the age before. Every word has its own clock gate.

Sets
----

Ten field registers (L10 to L32 and R0 to R3) take the SCALE and FMTR results
from the lanes. Since the schedule keeps every field unchanged from its write
until its set leaves, the sets of several tones can fill their fields in turn
without a register for each set. The set leaves in the cycle after its last
field is written. set_perm is n - 1 for P0 and 3 - index for P1 to P3, and the
fields of absent positions are forced to zero at the output.

Pivot recurrence assertion
--------------------------

The package lists, for each LANES value, the lane, frame cycle and age of the
write of both pivots of every elimination step (the Gram load for d0). The
engine notes the tone and the cycle at the first write, and an assertion
checks at the dependent write that it belongs to the same tone and comes at
most 16 cycles later. The registers behind the assertion feed nothing else.

Verification
------------

tests/engine/engine_vectors.py writes the vectors tests/cases/engine_*.hex from
the reference model. The testbench tests/engine/engine_tb.sv feeds the Gram
tones as a Gram buffer would and checks every set, with its tone, index,
permutation and last flag, against the model, bit for bit. It also checks the
admission rule (gram_read only after gram_ready and factor_room, at most one
tone a frame, exactly one a frame while tones wait), tone_done, the count of
pivot_nonpositive pulses and that busy falls at the end.
tests/engine/run_engine_tb.py builds the bench with Verilator for each LANES
value and runs it.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Vectors
     - Tones
     - Sets
   * - random
     - random channels, 1 to 4 streams, noise and shift by level
     - 300
     - 852
   * - review
     - the review's matrices and channels (DR-2, DR-3, DR-4 for each dead
       stream, DR-6 at shifts 0 and 7, saturation, 18 and 27 dB spreads), each
       for 4, 3, 2 and 1 streams
     - 76
     - 190
   * - extremes
     - random and corner Gram words, including negative and zero pivots
     - 200
     - 560
   * - stalls
     - random, with gram_ready low in 40% and factor_room low in 30% of cycles
     - 300
     - 852
   * - reset
     - extremes, with a reset in mid-traffic; the tones in flight are dropped
     - 200
     - 560 less the dropped

At commit 801d5d0 all five runs passed for LANES 3 to 6 in Verilator. They
also passed at LANES = 4 in the team's four-state simulator, where the
extremes run passed for LANES 3, 5 and 6 as well. Two further runs were made with other schedule
tables:

- run_engine_tb.py --waiting-products builds tables in which every product
  waits in a register file entry (5 to 7 entries a schedule). All runs
  passed for LANES 3 to 6, which covers the register file.
- run_engine_tb.py --late-pivot builds a schedule that writes the dependent
  pivot of swap 1 twenty cycles after its pivot. The recurrence assertion
  fired on that pair.

Each check of the bench was seen to fail once, on a design changed for the
purpose (gram_read without factor_room, admission every other frame,
tone_done without set_last, busy held high, pivot_nonpositive never raised,
set P1 never sent) or on an expected set with one bit changed.

Size and timing
---------------

The engine alone was synthesized at the slow corner (SS, RVT and LVT cells)
with a 1041.667 ps clock when it was added (commit 801d5d0), by runs whose
scripts are not part of the repository. The block's own cell counts by unit
are given in the LDL preprocessor specification (section Data flow).

.. list-table:: Engine alone, flat synthesis at 1041.667 ps
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Slack by the layout estimate
     - Worst slack before repair
   * - 3
     - 26,338
     - 4,348
     - +1 ps
     - -66 ps
   * - 4
     - 32,391
     - 5,277
     - +1 ps
     - -67 ps
   * - 5
     - 39,603
     - 6,288
     - +2 ps
     - -107 ps
   * - 6
     - 46,186
     - 7,126
     - +27 ps
     - -104 ps

The second slack is the one that synthesis reports with ideal clocks and wires
by fan-out alone, before any repair. At LANES = 4, 98.7% of the 5,277 flops sit
behind the 134 clock gates, 75% of the cells are RVT and the rest LVT. A
synthesis of LANES = 4 against an 800 ps clock also met its layout estimate,
with 38,556 cells, so no stage needs more than about 750 ps of logic.

A synthesis that kept every module border gave these units at LANES = 4:
four lanes of 5,331 cells, the context file 4,837, the reciprocal unit 2,623,
the sequencer 998, the set packer 611 and the engine's own logic 2,972 (33,534
in all, with the clock gates). That build missed the clock by 50 ps by its
layout estimate. The four lanes are the same module there, and synthesis
builds a repeated module once, for the tightest of its places. A build that
kept the engine's other four units and flattened the lanes met the estimate
with 0 ps to spare (33,905 cells). The block's synthesis therefore flattens
the lanes into the engine (run record First synthesis and the lane count).

Open points
-----------

- gram_streams outside 1 to 4 is not checked here. A value of 0 acts as one
  stream and values above 4 act as four. The Gram buffer only passes on the
  count that the accumulator has already limited to 1 to 4.
