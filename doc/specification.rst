LDL preprocessor specification
==============================

The LDL preprocessor turns the channel estimates of one 40 MHz eighth of a
320 MHz Wi-Fi 7 channel into the factors that the detector needs. The receiver
has eight instances, one per eighth. Each instance sees four receive antennas
and up to four spatial streams on each of the 512 tones of an eighth. For every
tone we form the regularized Gram matrix G = H\ :sup:`H` H + N·I, factor it as
L·D·L\ :sup:`H`, and then apply adjacent symmetric pivot swaps until each
stream in turn is last in the order. Every tone therefore gives one factor set
per stream, and each set holds the unit lower-triangular L and the pivot
reciprocals 1/d for one stream order. The block runs at 960 MHz and, with four
update lanes, takes one tone every 32 cycles.

All of the factoring works in Gram form. The engine keeps the pivots d and the
unnormalized entries g = L·d, which stay inside the Gram range, and forms
L = g·(1/d) only when it packs a set. Ports, registers and the handshakes are
given in the LDL preprocessor interface. Pin edges, clocks and the supply feed
seen from the top are given in the LDL preprocessor integration notes.

Release 1.0 is the block as the committed RTL builds it. Release 1.1 adds one
function, the Gram saturation event, and is built from the patches in eco/ as
a functional ECO on the 1.0 layout (section Release 1.1 as an ECO). Release
1.2 has the function of 1.1 and adds spare cells to its base layers, so that
later changes can be made in metal only (section Release 1.2: spare cells).
Release 1.3 adds the queue-empty interrupt in metal only on those spares
(section Release 1.3: queue-empty interrupt in metal only). Release 2.0 is a
1,080 MHz grade of release 1.3, built from RTL (section Release 2.0: the
1,080 MHz grade). All of them are described here, and a section or row that
holds for some releases only says so.

Data flow
---------

::

   est_* -> input skid -> gram_accumulator -> gram_buffer (2 x 64x256, ping-pong)
         -> context loader -> update engine (context file, reciprocal unit, LANES lanes)
         -> factor writer -> factor_buffer (8 x 128x64) -> output skid -> fac_*
   ahb_* -> registers (fabric_clk) <-> handshakes <-> scheduler and status (core_clk)

A beat carries one antenna row of one tone. The accumulator adds the row's
outer product to the tone's sixteen Gram components in two cycles, so it takes
at most one beat every two cycles. After antenna 3 it rounds the tone into a
256-bit Gram set and writes it to the Gram buffer. In release 1.1 it also
flags a tone whose written set holds a word at a bound. The engine takes one
tone per frame into the context file, runs the base factor and the swaps on
it, and hands each set to the factor writer, which packs it into the factor
buffer. The output sends complete tones in tone order.

Each packet uses its own noise term and shift, which firmware pushes into a
two-entry configuration queue in the fabric domain (LDL preprocessor
interface, section Configuration queue). At a packet's first beat the core
pulls the head entry. Until that entry has arrived, and while CONTROL.enable
is 0, the first beat waits at the output of the input skid. The two-entry skid
takes the first beat and the one after it, and est_ready then stays low until
the wait ends.

.. list-table:: Units at LANES = 4, logic cells without buffers and ties
   :header-rows: 1

   * - Unit
     - Job
     - Plan
     - First synthesis
   * - Gram accumulator
     - 16 multipliers of 12 x 12 bits, exact 27-bit sums, noise, shift,
       rounding and saturation
     - 8,000 (with the input skid)
     - 9,766
   * - input skid
     - two entries of 110 bits
     -
     - 566
   * - Gram buffer
     - two 64x256 single-port RAMs, bank ownership and handover
     - 600
     - 1,462
   * - update lanes (4)
     - four 17 x 17 multipliers each
     - 15,000
     - 20,224
   * - context file
     - the tone ages, flops gated per word
     - 18,000
     - 7,669
   * - reciprocal unit
     - normalize, quadratic seed, one Newton step, one result per cycle
     - 2,500
     - 2,492
   * - sequencer, set packer, engine top
     - admission, schedule tables, L = g·r packing
     - 2,000
     - 2,337
   * - factor buffer, output skid
     - circular buffer of 64 tones, 256-bit output
     - 3,000
     - 4,196
   * - registers, queue, crossings, reset synchronizers
     - AHB-Lite, handshakes, interrupt
     - 1,500
     - 909
   * - total
     -
     - about 50,000
     - 49,622

The first synthesis is the one of the run record First synthesis and the lane
count (commit 87a2dce). The lanes came out larger than planned and the
context file far smaller. Tones
move through the file by age, so a read port only needs the words that its
operations touch instead of every word of every slot.

Formats
-------

Every value in the data path is an integer, and the RTL must match the model
(``model/ldl_model.py``) bit for bit. We write RNE(v, s) for v / 2\ :sup:`s`
rounded to nearest with ties to even, and satN(v) for v clamped to the signed
N-bit range (usatN clamps to 0 to 2\ :sup:`N` - 1).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Value of one LSB
   * - channel estimate I, Q
     - signed 12 bits
     - 1
   * - Gram word, pivot d, entry g
     - signed 16 bits, Q3.12
     - 2\ :sup:`-12` (4096 is 1.0)
   * - product P
     - signed 32 bits
     - 2\ :sup:`-24`
   * - reciprocal r inside the engine
     - mantissa m (unsigned 16 bits, Q1.15, 0x4000 to 0x8000) and exponent e (0 to 14)
     - r = m·2\ :sup:`e-17`
   * - L entry in a set
     - signed 16 bits per I and Q, Q2.13
     - 2\ :sup:`-13`
   * - pivot reciprocal R in a set
     - unsigned 16 bits, Q4.12
     - 2\ :sup:`-12`

We put the Gram binary point at Q3.12 because it places the pivots where the
4.12 reciprocal is useful. A pivot below 8 (the largest Gram word) has a
reciprocal above 0.125, which is still 512 LSB in 4.12, and a pivot just above
1/16 (word 257) has a reciprocal that still fits under 16. Pivot words of 256
and below give R = 0xFFFF. The 4.12 format thus covers a pivot spread of 128
(21 dB) within one tone, and the packet's shift sets where that window lies.

Gram accumulator
~~~~~~~~~~~~~~~~

Streams at or above the packet's stream count n are taken as zero, whatever
est_data holds. With H[a][s] = I + jQ for antenna a and stream s, the exact
sums are

* G[k][k] = Σ\ :sub:`a` (I² + Q²) + N for the diagonal, where N is the
  packet's 24-bit noise term,
* re G[i][j] = Σ\ :sub:`a` (I\ :sub:`i` I\ :sub:`j` + Q\ :sub:`i` Q\ :sub:`j`)
  and im G[i][j] = Σ\ :sub:`a` (I\ :sub:`i` Q\ :sub:`j` - Q\ :sub:`i` I\ :sub:`j`)
  for i > j, so that G[i][j] = Σ\ :sub:`a` conj(H[a][i])·H[a][j].

The noise term is added to all four diagonal entries, also for streams that
are absent. Each sum is exact in 27 signed bits, and every component is
stored as sat16(RNE(sum, 4 + shift)), where shift is the packet's shift (0 to
7) and 4 is the alignment constant.

The alignment constant comes from the largest sum. A full-scale diagonal is
4 antennas × 2 × 2048² = 2\ :sup:`25`, and the largest noise term adds just
under 2\ :sup:`24`. At shift 7 the total shifted by 11 is 24,576, which fits
the word. An alignment of 3 would saturate this case at shift 7. Without any
alignment, half-scale inputs (I = Q = 1024 on four antennas) already
saturate for every shift, which the design review recorded as DR-6. The same
half-scale inputs now give G00 = 4096 (1.0) at shift 7.

.. list-table:: Gram set, 16-bit field f at bits [16f+15:16f]
   :header-rows: 1

   * - f
     - 0 to 3
     - 4, 5
     - 6, 7
     - 8, 9
     - 10, 11
     - 12, 13
     - 14, 15
   * - field
     - G00, G11, G22, G33
     - G10 re, im
     - G20
     - G21
     - G30
     - G31
     - G32

Gram saturation event (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firmware chooses each packet's shift (0 to 7) so that the strongest stream's
Gram words fit 16 bits. In release 1.0 nothing tells it when they did not.
pivot_nonpositive shows only the worst outcome, and a clamped Gram word that
still leaves every pivot positive raises nothing, while the factor sets are
wrong. Release 1.1 therefore flags the tones whose Gram words hit a bound, so
that firmware can run a shift-control loop across packets.

A tone raises gram_saturated when any of the sixteen words of its Gram set is
0x7FFF or 0x8000. That covers every word that sat16 clamped, and also a word
that rounds exactly onto a bound, which firmware cannot tell apart from a
clamped one and treats the same way. The compare reads the registered words
of the accumulator's output stage (gram_write_data), so the 1.0 shift,
round and saturate logic and its paths stay as they are. The event is a
one-cycle pulse on core_clk, one cycle after the tone's Gram write, and there
is one pulse for each tone that has a word at a bound. It reaches
INT_STATUS[4] through the status crossing (section Crossings).

All sixteen words count, those of absent streams too, and no mask is needed
for them. An absent stream's diagonal holds only the noise term N, while
G00 holds N plus a sum of squares, and the off-diagonals of an absent stream
are zero. An absent word can thus be at a bound only as a diagonal at
0x7FFF, and RNE and the clamp are monotonic, so G00 is then at 0x7FFF too. A
mask could never change the event.
For example, take n = 1, N = 2\ :sup:`24` - 1 and an all-zero channel, so that
every diagonal sum is N. At shift 0, RNE(N, 4) = 2\ :sup:`20` clamps to
0x7FFF in all four diagonal words, G00 among them, and the event is raised.
At shift 7, RNE(N, 11) = 8,192 (2.0) in each of them, and no event is raised.
A large N alone thus raises the event, which is correct, because the used
diagonal has lost its range as well.

The off-diagonal words hardly ever decide the event. For the exact sums the
Cauchy-Schwarz inequality gives \|G[i][j]\|² ≤ G[i][i]·G[j][j], so the real
and the imaginary part of G[i][j] are each at most the larger of the two
diagonals. An off-diagonal word at 0x8000 needs a part at or below -32,767.5
in word units, and a diagonal of the same tone is then at least 32,767.5,
rounds to 32,768 or more and clamps at 0x7FFF. In the same way, an
off-diagonal word at 0x7FFF comes with a diagonal word at 0x7FFF. This is a
property of the data, not of the logic, so in practice the diagonal words and
the positive bound decide the event. The compare against 0x8000 is kept,
because the event is defined on the words.

No input raises the event at shift 7, since the largest diagonal then gives
24,576 (section Gram accumulator), so some shift always keeps the Gram in
range. When INT_STATUS[4] is set after a packet, firmware clears it
and raises the shift of the next entry that it pushes. The factor sets of that
packet came from a clamped Gram and may be wrong. After a run of packets
without the event, firmware can lower the shift again, to keep the weaker
streams' pivots inside the 4.12 window. Note that the queue may already hold
the next packet's entry, so a new shift takes effect with the first entry
pushed after the event.

Reciprocal
~~~~~~~~~~

The reciprocal follows the reference paper "QRD Architecture Using the
Modified ILMGS Algorithm for MIMO Systems" (section 2.3, equations 44 to 47),
which scales the operand into a working range by a power of two, takes a
piecewise-polynomial seed and refines it with one Newton-Raphson iteration.
The paper computes 1/√x, and we use the same steps for 1/x.

For a pivot word w:

1. If w ≤ 0, it is replaced by 1 and the flag pivot_nonpositive is raised.
2. The shift s (0 to 14) puts the leading one of w at bit 14, giving
   xn = w << s with 2\ :sup:`14` ≤ xn < 2\ :sup:`15`.
3. The segment is seg = xn[13:10] and the offset t = xn[9:0]. The seed in
   Q1.17 is w0 = c0 - ((t·(c1 - ((c2·t) >> 10))) >> 10), with the 16
   coefficient triples of the table. Every intermediate is non-negative.
4. The Newton step is p1t = (xn·w0) >> 14, e1 = 2\ :sup:`18` - p1t and
   m = RNE(w0·e1, 19), clamped to 0x4000 to 0x8000.
5. The result is (m, e = s), so that r = m·2\ :sup:`e-17` in the units of
   the Gram value.

The table is a fit of 1/x over each segment, rounded to integers and adjusted
by a small search for the lowest worst-case seed error.

.. list-table:: Seed coefficients
   :header-rows: 1

   * - seg
     - c0
     - c1
     - c2
   * - 0
     - 131071
     - 8175
     - 466
   * - 1
     - 123361
     - 7244
     - 392
   * - 2
     - 116508
     - 6464
     - 333
   * - 3
     - 110376
     - 5802
     - 284
   * - 4
     - 104857
     - 5235
     - 242
   * - 5
     - 99864
     - 4750
     - 211
   * - 6
     - 95325
     - 4331
     - 187
   * - 7
     - 91180
     - 3960
     - 161
   * - 8
     - 87381
     - 3637
     - 142
   * - 9
     - 83885
     - 3351
     - 126
   * - 10
     - 80659
     - 3098
     - 111
   * - 11
     - 77672
     - 2874
     - 100
   * - 12
     - 74898
     - 2674
     - 92
   * - 13
     - 72315
     - 2491
     - 81
   * - 14
     - 69905
     - 2329
     - 74
   * - 15
     - 67650
     - 2182
     - 68

``python3 model/recip_table.py --sv rtl/ldl_recip_table_pkg.sv`` writes it as
the package ``ldl_recip_table_pkg`` (c0 17 bits, c1 13 bits, c2 9 bits) and
checks every positive word exhaustively. It reports a worst seed error of 1.93
LSB of Q1.17 and a worst mantissa error of 1 LSB of Q1.15 against
RNE(2\ :sup:`29` / xn), and it exits non-zero beyond 2 and 1 LSB. The
mantissa is never low, and it is 1 LSB high for 1,231 of the 16,384
normalized inputs.

The unit is fully pipelined with a latency of 8 cycles (normalize 1, seed 2,
Newton 4, rescale 1). A copy register at every lane takes its result. The
1,080 MHz grade keeps the latency and the results and stages the work as
normalize 1, seed 3, Newton 2 and rescale 2 (section Release 2.0: the
1,080 MHz grade, Changes).

Engine primitives
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Primitive
     - Result
   * - PROD(x, y, cx, cy)
     - x' = conj(x) if cx, y' = conj(y) if cy. re = sat32(x're·y're - x'im·y'im),
       im = sat32(x're·y'im + x'im·y're), in units of 2\ :sup:`-24`
   * - MSUB(c, P, r), MADD(c, P, r)
     - per component, sat16(c ∓ RNE(P·m, 29 - e))
   * - SCALE(g, r)
     - L = sat16(RNE(g·m, 16 - e)) per component, Q2.13
   * - FMTR(r)
     - R = usat16(m << (e - 5)) for e ≥ 5, else usat16(RNE(m, 5 - e)), Q4.12

A lane forms a complex 16 x 16 product, or a 32-bit product times a real
reciprocal mantissa, with its four 17 x 17 signed multipliers (the mantissa
and the low halves of a product are unsigned 16-bit operands). Products that are
formed ahead of a reciprocal (such as \|g\|²) are kept at 32 bits, because
the product of two small words would round to zero in a 16-bit word that must
also hold the product of two large ones.
The design review showed this with diag(M/2, M/2, M/512, M/512) as DR-3.

Factoring
---------

Base factor
~~~~~~~~~~~

The engine starts from d\ :sub:`k` = G[k][k] and A[i][j] = G[i][j] for i > j,
on positions 0 to n - 1. For k = 0 to n - 1 it takes r\ :sub:`k` =
RECIP(d\ :sub:`k`) and, for every n > i ≥ j > k, updates
A[i][j] = MSUB(A[i][j], PROD(A[i][k], A[j][k], 0, 1), r\ :sub:`k`). On the
diagonal (i = j) the product is real. The column g[i][k] = A[i][k] then stays
as it is, and d\ :sub:`k+1` is the updated A[k+1][k+1].

Swaps
~~~~~

A swap at k exchanges positions k and k + 1. With g = g[k+1][k] and
P = PROD(g, g, 0, 1) = \|g\|², the new values are:

.. list-table::
   :header-rows: 1

   * - Value
     - Formula
   * - d'\ :sub:`k`
     - MADD(d\ :sub:`k+1`, P, r\ :sub:`k`)
   * - r'\ :sub:`k`
     - RECIP(d'\ :sub:`k`)
   * - d'\ :sub:`k+1`
     - MSUB(d\ :sub:`k`, P, r'\ :sub:`k`)
   * - r'\ :sub:`k+1`
     - RECIP(d'\ :sub:`k+1`)
   * - g'[i][k] for i > k + 1
     - MADD(g[i][k+1], PROD(g[i][k], g, 0, 1), r\ :sub:`k`)
   * - g'[i][k+1] for i > k + 1
     - MSUB(g[i][k], PROD(g'[i][k], g, 0, 0), r'\ :sub:`k`)
   * - g'[k+1][k]
     - conj(g), saturated like any state word (-32768 becomes 32767)
   * - g'[k][j], g'[k+1][j] for j < k
     - g[k+1][j] and g[k][j], the two rows exchange

These are the textbook L·D swap written for g = L·d. Each pivot is one
multiply-subtract after one reciprocal, which keeps the pivot recurrence short,
and a stream with nothing in it (g = 0) leaves the other pivots exactly as they
were, since d'\ :sub:`k+1` = d\ :sub:`k` - 0.

For four streams the swaps run in the order (2,3), (1,2), (2,3), (0,1), (1,2),
(2,3). With fewer streams every swap that touches a position at or above n is
left out, and its lanes are gated. The sets are packed at fixed points of the
four-stream list.

.. list-table:: Stream order (position 0 first) and the last stream of each set
   :header-rows: 1

   * - n
     - P0, after the base factor
     - P1, after swap 1
     - P2, after swap 3
     - P3, after swap 6
   * - 4
     - 0123, last 3
     - 0132, last 2
     - 0321, last 1
     - 3210, last 0
   * - 3
     - 012, last 2
     -
     - 021, last 1
     - 210, last 0
   * - 2
     - 01, last 1
     -
     -
     - 10, last 0
   * - 1
     - 0, last 0
     -
     -
     -

Saturation
~~~~~~~~~~

Every state word (d and g) saturates to 16 bits when it is written. A pivot
that comes out negative stays negative, and RECIP of it raises
pivot_nonpositive and gives the largest reciprocal (m = 0x8000, e = 14). The
32-bit products saturate but are never state. Only the packer saturates L and
R. Because the state never holds a saturated L, a set whose L field saturates
does not disturb the sets packed after it. The design review's DR-2 matrix
shows this: its swap (2,3) gives L32 = 4.364, which saturates in the sets P1
and P2, while P3 still matches the exact pivots 14.24 and 7.3596 and
L10 = 2.4 of the unscaled matrix.

A saturated Gram can give a pivot far below zero. With A00 = 12,000,
A10 = 32,767 and A11 = 32,767 (the last two after saturation), d1 =
32,767 - 32,767²/12,000 is about -56,706, which saturates to -32,768 and
raises pivot_nonpositive. A 16-bit word that wrapped would have held +8,830,
a healthy-looking pivot.

Factor sets
-----------

A set is 256 bits (fac_data) and describes the permuted Gram matrix
Gp[a][b] = G[s\ :sub:`a`][s\ :sub:`b`], where s\ :sub:`a` is the stream at
position a, as Gp = L·D·L\ :sup:`H` with D = diag(1/R\ :sub:`k`). Each L field
holds I in its low 16 bits and Q in its high 16 bits, with
L[i][j] = SCALE(g[i][j], r\ :sub:`j`) and R\ :sub:`k` = FMTR(r\ :sub:`k`).

.. list-table::
   :header-rows: 1

   * - Bits
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
     - [159:128]
     - [191:160]
     - [207:192]
     - [223:208]
     - [239:224]
     - [255:240]
   * - Field
     - L10
     - L20
     - L21
     - L30
     - L31
     - L32
     - R0
     - R1
     - R2
     - R3

Fields for positions at or above n are zero. A tone gives n sets, sent in the
order P0, P1, P2, P3 of those that exist, each with fac_tone and with fac_perm
set to the last stream.

Example. For G = [[2, 1], [1, 2]] with two streams (words 8192, 8192 and
G10 = 4096), P0 has d1 = 6144 (1.5), L10 = 4096 (0.5), R0 = 2048 (0.5) and
R1 = 2731 (0.6667). P3 has the same figures, since the matrix is symmetric in
the two streams.

Pivot recurrence and schedule
-----------------------------

The recurrence runs from the write of a pivot into the context file to the
write of the next pivot of the same elimination, which needs the first one's
reciprocal. That holds for d\ :sub:`k+1` after d\ :sub:`k` in the base factor
and for d'\ :sub:`k+1` after d'\ :sub:`k` in a swap. The limit is 16 cycles.
The pipeline needs 14, and the schedule may add a cycle or two of waiting for
a lane.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - lane writes pivot d
   * - 1
     - context read into the reciprocal operand register
   * - 2 to 9
     - reciprocal unit
   * - 10
     - copy register at each lane (the lane's read stage)
   * - 11 to 12
     - multiply of the precomputed product by r, products and their sums
   * - 13
     - add or subtract and round
   * - 14
     - write of the dependent pivot

The product that the multiply-subtract needs (\|g\|² or the Schur term) is
formed while the reciprocal is in flight, so only the multiply by r and the
subtraction sit on the recurrence.

Schedule
~~~~~~~~

The engine runs a modulo schedule with a frame of II = ceil(128/LANES)
cycles. At the end of each frame it admits one Gram tone, if one is waiting
and the factor buffer has room for four sets. The tone then moves through the
context file one age per frame, and every read and write of the schedule goes
to a fixed word of a fixed age, so no tone is ever addressed by a slot
number. A tone needs S = ceil(latency / II) ages, where the tone latency runs
from the cycle in which the tone is read from the Gram buffer through the
cycle in which its last set leaves the engine. No spare age is needed, because
the schedule generator proves that every word stays intact until its last
read.

A four-stream tone takes 100 lane operations and 16 reciprocals. Each
multiply-add or multiply-subtract reads its product from the lane that formed
it, four cycles before, so every product is read off its own lane and none is
stored in the context file. A swap therefore forms \|g\|² twice, once for
d'\ :sub:`k` and once for d'\ :sub:`k+1`. Fewer streams run the same tables
with the operations of absent positions suppressed and their lanes gated, so a
tone takes one frame whatever its stream count.

At LANES = 4 the frame is 32 cycles, the tone latency 147 cycles and S = 5.
The sets leave the engine 59 (P0), 86 (P1), 128 (P2) and 146 (P3) cycles
after the tone is read, so the sets of neighbouring tones interleave on their
way into the factor buffer. The worst pivot pair takes 15 of the 16 cycles
(d\ :sub:`2` to d\ :sub:`3` of the base factor), and every other pair
takes 14.

.. list-table:: Schedules by lane count, as the schedule generator prints them (commit 801d5d0)
   :header-rows: 1

   * - LANES
     - II (cycles)
     - Tone latency (cycles)
     - Ages S
     - Worst pivot pair (cycles)
   * - 3
     - 43
     - 150
     - 4
     - 14
   * - 4
     - 32
     - 147
     - 5
     - 15
   * - 5
     - 26
     - 146
     - 6
     - 14
   * - 6
     - 22
     - 151
     - 7
     - 14

``python3 scripts/gen_schedule.py --check`` prints these figures and exits
non-zero if any dependence, port, register or pivot pair check fails. The
structure of the schedule, the lanes and the context file is described in the
LDL preprocessor update engine.

Throughput and latency
----------------------

The engine admits one tone per frame whatever the stream count, so two-stream
packets also run at the full tone rate. The input is faster than that (a tone
every 8 cycles), and the output sends a set every two cycles on average, at
most 8 cycles per tone, so the engine sets the rate. The engine can start once
the first Gram bank of 64 tones is written, 512 cycles after the first beat at
the input's full rate. An eighth therefore takes about 512 + 511·II cycles
plus the tone latency, plus a few cycles in the accumulator, at the bank
handover and frame boundary, and on the way out through the factor buffer.

The testbench's workload run (one four-stream packet, detector always ready)
measured 17,041 cycles at LANES = 4 from the first beat accepted to the last
set sent, as recorded in the run record First synthesis and the lane count.
That is 30 cycles above 512 + 511·32 + 147. The figures for the other lane
counts below are the same sum with their own II and latency plus those 30
cycles, rounded to 100, since only LANES = 4 ran in the testbench.

.. list-table:: Lane count against size and the detector's 24 us (23,040 cycles)
   :header-rows: 1

   * - LANES
     - Logic cells, first synthesis
     - Eighth (cycles)
     - Time
     - Inside 24 us
   * - 3
     - 43,072
     - about 22,700
     - 23.6 us
     - 1.5%
   * - 4
     - 49,622
     - 17,041 (measured)
     - 17.75 us
     - 26.0%
   * - 5
     - 55,539
     - about 14,000
     - 14.6 us
     - 39.2%
   * - 6
     - 61,631
     - about 12,000
     - 12.5 us
     - 47.9%

LANES is the value of 3 to 6 that comes nearest 50,000 logic cells among
those that keep the eighth at least 2% inside 24 us, which means at most
22,579 cycles. LANES = 3 misses that bound, and of the others LANES = 4 is
nearest 50,000, so the block is built with LANES = 4. The same run also
measures the tone interval with four streams, as the time between the first
sets of tones 128 and 384 at the output divided by 256 and rounded up, which
must be at most 32 cycles.

Buffers
-------

The Gram buffer has two banks of one 64x256 RAM each. Bank tone[6] holds the
tone at address tone[5:0]. The accumulator owns a bank until its 64 tones are
written, then hands it to the engine, which returns it after loading its last
tone. The bank also records its packet's stream count. Only the owner drives a
bank, so a single-port RAM is never read and written in one cycle.

The factor buffer has eight 128x64 two-port RAMs as two banks of four, each
256 bits wide, so its 256 rows hold 64 tones of four sets. The set with index
x (0 to 3 for P0 to P3) of a tone goes to bank x[0] at row {tone[5:0], x[1]}.
The buffer is circular. The scheduler admits a tone only when room for all its
sets is reserved, so a tone in flight never stalls, and the reader never
touches a reserved row. When the detector stops, the factor buffer fills, the
engine stops admitting tones, both Gram banks fill and est_ready falls.

Every RAM clock pin has a clock gate of its own, inside the RAM's wrapper.
A Gram RAM's clock runs only in a cycle in which it is read or written, and a
factor RAM's write and read clocks run only in a cycle in which that port is
used. The gates take the same registered enables as the RAM pins (ce_in,
wen_in, ren_in), so a RAM sees exactly the edges at which it works. Note that
a RAM's read data then holds between reads, but no logic uses it outside the
cycle after a read. In scan shift the gates are open.

Clocks and resets
-----------------

Two clocks run the block. core_clk (960 MHz, 24 times the eighth's 40 Msps)
runs everything except the registers, the configuration queue and the fabric
halves of the crossings, which run on fabric_clk (400 MHz, asynchronous). In
scan shift both run at 100 MHz on 16 chains, 15 on core_clk and one on
fabric_clk. Synchronizers, clock gates and RAMs sit behind wrapper modules,
and at least 90% of the flops sit behind clock gates (the context file per
word, the lanes and accumulators by their valid bits, the skids by their load
enables).

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer, whose flops are the only ones with an asynchronous clear. Every
other flop takes its synchronized reset synchronously or has no reset.

.. list-table:: Reset synchronizers
   :header-rows: 1

   * - Instance
     - Clock
     - Raw reset
     - Drives
   * - u_core_reset
     - core_clk
     - core_rst_n
     - the core logic
   * - u_core_port_reset
     - core_clk
     - core_rst_n
     - only the two gates on est_ready and fac_valid
   * - u_fabric_reset
     - fabric_clk
     - fabric_rst_n
     - the registers, the queue, the fabric halves of the crossings and
       ahb_hreadyout
   * - u_core_reset_fabric
     - fabric_clk
     - core_rst_n
     - the core-in-reset flag of the fabric domain, through one more two-flop
       synchronizer

The port gates have a reset copy of their own because the synchronized core
reset drives 153 loads, and behind that tree est_ready and fac_valid missed
their budgets by 0.17 ps before wires (run record Raw resets reaching the core
registers). The fabric domain takes its own copy of the core reset so that the
queue sees every core reset, however short.

In test_mode each synchronizer is bypassed by its raw reset. The bypass is a
kit AND-OR cell (AO22) with an inverter on test_mode, instantiated in the
RTL. Synthesis had built the same function, written as a multiplexer, with a
consensus term through which the raw reset still reached every register with
test_mode at 0. With the AND-OR cell, case analysis on test_mode cuts the raw
reset off in functional mode, so it reaches only the synchronizers' clears.

A core reset alone empties the core and, once the fabric domain sees it, the
configuration queue. A fabric reset alone returns the registers and the queue
to their reset values, and the core finishes the packet it holds with the
entry it pulled. The outcomes at the ports and registers are given in the LDL
preprocessor interface (section Resets).

Crossings
~~~~~~~~~

Levels (CONTROL.enable, waiting_config, core busy and core in reset) cross
through two-flop synchronizers. The configuration entry crosses from the
fabric by a four-phase request/acknowledge handshake, and the fabric holds the
entry stable from its acknowledge until the next pull.

Status events cross from the core by a second four-phase handshake, as one
held batch. The core collects pivot_nonpositive and sequence_error as sticky
flags and counts the tones sent in an 8-bit count that saturates at 255. At
most 64 tones can wait in the factor buffer, and a batch crosses in far fewer
cycles than the output needs to send 255 tones, so the count never nears that
limit. While the handshake is idle the core moves flags and count into the
batch registers, clears them and raises the request. A flag that arrives in
the cycle in which a batch starts is kept for the next batch. The fabric takes
the batch once it sees the request, sets INT_STATUS[2] and INT_STATUS[3] from
the flags, adds the count to TONES and acknowledges. Events are not sent as
toggles, because a core reset clears a toggle flop, and the fabric would read
the cleared toggle as one more event.

In release 1.1 gram_saturated takes the same path as pivot_nonpositive. The
core half holds it in a sticky flag (saturation_pending) beside the other two,
with the same rules for setting, clearing and dropping, and a pending
saturation flag also makes a batch due. The batch holds one more bit
(batch_saturation), loaded under the batch clock gate with the others, and
the fabric sets INT_STATUS[4] from it when it takes the batch. A core reset
or a fabric reset therefore loses or drops the saturation flag exactly as it
does the other two.

After a reset of either side, the fabric half of each handshake raises its
ready only once it has seen the request low, and the core half raises a
request only while the synchronized ready is high. A transfer that a reset
interrupts is abandoned, never repeated. Status events that arrive while the
fabric side is not ready are dropped (during a fabric reset and until the
fabric's ready, raised after its release, has passed the core's
synchronizer), so TONES restarts with the tones sent after the release. The
LDL preprocessor interface gives these times in fabric_clk cycles (sections
Configuration queue, Events and Resets). After a core reset no event is
dropped, because a packet starts only once the fabric side is ready again.

Every path between the clocks ends in a synchronizer or in data that a
handshake holds stable. The constraints bound each such path to one core
period, so a held bus settles long before its request has passed two
synchronizer stages.

Power
-----

Three figures are measured at the typical corner, with the activity of the
testbench's runs on the final netlist and the extracted parasitics. Each is
the mean power over the window that its run prints, and the sign-off's power
check computes it (one run of that check for each figure).

.. list-table:: Power figures
   :header-rows: 1

   * - Figure
     - Bench run
     - Limit
   * - full load
     - workload: four streams, one tone every 32 cycles, detector always ready
     - reference for the two others
   * - two-stream
     - two_stream: two-stream packets at the full tone rate
     - at most 45% of full load, on standard cells and on the whole block
   * - idle
     - idle: both clocks running, block enabled, no input
     - standard cells at most 15% of full load's standard cells

Standard-cell power is every instance but the ten RAMs, the clock tree
included. Whole-block power is standard-cell power plus the RAMs at their
Liberty power (clock-pin energy at each edge that reaches them, pin energy and
leakage). The sign-off's total also holds an allowance of 4 mW for each 64x256
RAM and 2.5 mW for each 128x64 RAM, 28 mW in all, which the specification
gives for the static drop alone. That allowance does not change with activity,
so it is left out of the shares, and the power check prints it beside them.
The RAMs have typical-only views, so their part of every figure is an
estimate.

Floorplan
---------

The outline is an L in a 2:1 bounding box, with the top-right 45% of the
width by 40% of the height removed for the channel estimator's SRAM stack. Its
size follows from the synthesized cell area at 54% utilization, as derived in
the LDL preprocessor integration notes (section Outline), and it is fixed at
RTL freeze. The floorplan script places the macros and pins by query and
leaves the logic to the placer, with no fences.

.. list-table::
   :header-rows: 1

   * - Region
     - Placed by the floorplan script
   * - top band of the left part
     - the two Gram RAMs flush with the top edge, pin edges facing each other
       across one channel that opens down into the left part
   * - bottom arm
     - the eight factor RAMs as four face-to-face pairs, the two RAMs of a
       pair storing the same slice of a set, the last pair flush with the
       right edge, and a band below them for the output skid
   * - inner edges of the notch
     - est\_ pins
   * - bottom edge of the arm
     - fac\_ pins
   * - left edge
     - ahb\_, clock, reset, scan\_ and test\_ pins

The engine is meant to fill the wide left part below the Gram RAMs (about
133 x 74 um), away from the notch's inner corner where the core is narrowest,
and its sets cross the neck to the factor RAMs. In the first placement (run
record First placement on the notched outline) the cell density in that
region was 46.2% on average and 61.1% in the fullest 10 um bin. The input skid
sat at the notch's inner corner and the accumulator beside the Gram RAMs'
channel, where it writes both RAMs. A fence that held the accumulator at the
corner lengthened the wires by 3.5% and took the worst slack from -0.6 to
-81 ps, so none is used.

The RAM inputs need hold buffers (about five per input on this kit), so the
channels in front of the RAMs' pin edges keep room for them. The RAM pins lie
on M4 along one edge, so only the R0 and MY orientations are used. Macros sit
flush with a core edge or at least 14 um from it, so that no short row lacks
taps. Signals route on M2 to M7. M8 and M9 belong to the top.

Numerical accuracy
------------------

The model checks every packed set against a floating-point LDL of the
permuted Gram matrix, built from the Gram words (value = word / 4096). From
the set it takes L from the Q2.13 fields and each pivot as 4096 / R. The
check applies when the Gram matrix has no saturated word, a condition number
of at most 100 and a smallest eigenvalue of at least 1/16, and it leaves out
fields that saturated (R = 0xFFFF, or an L part at 32,767 or -32,768).

.. list-table:: Tolerance of a set against the float LDL
   :header-rows: 1

   * - Field
     - Bound
   * - pivot d\ :sub:`k`
     - \|d - d\ :sub:`ref`\| ≤ 2\ :sup:`-6`·d\ :sub:`ref` + 2\ :sup:`-8`
   * - L[i][j]
     - \|L - L\ :sub:`ref`\| ≤ 2\ :sup:`-5` / d\ :sub:`ref,j`

The pivot bound holds the 4.12 rounding of R, which is relative, and the
state rounding, which is absolute. The L bound scales with 1/d\ :sub:`j`
because an error in g is divided by the column's pivot. The swaps make the
errors grow with the condition number. A small pivot carries a few LSB of
absolute error, and a swap that moves its stream forward multiplies that
error by \|g\|²/d² in the pivots and entries it forms. For example, the Gram
words 20517, 28059, 8207, 15857, 2003, -9472, 1067, 3520, -1610, -9387,
-5052, -547, -2087, -774, -6763 and 1694 (n = 4, condition 82) give
L32 = (0.828857, 0.812866) in set P3 against (0.830234, 0.813724), an error
of 13 LSB and 0.094 of the L bound.

The bounds come from a search of the model with its own check. Random
qualifying tones, 1,000,000 for each of the seeds 1, 2 and 3 (n = 1 to 4,
Gram matrices of random eigenvectors with condition numbers up to 100, and
Gram words of Rayleigh channels through the accumulator), were followed by a
local search from the worst of them, which changes a few words at a time
while the tone qualifies. The worst tones found score 0.44 of the pivot bound
and 0.32 of the L bound, both in four-stream sets after swaps, so the bounds
hold them with a margin of at least two. A new random search of 1,000,000
tones (seed 4, 3,282,307 sets) scores at most 0.27.
``python3 model/gen_cases.py`` applies the check to every test vector that
qualifies and reports the worst error as a fraction of the bound. For the
vectors in ``tests/cases`` that is 0.099, over 21,710 checked sets, and the
1,960 sets that release 1.1 adds score at most 0.092.

The 27 dB stream-spread case is wider than the 4.12 reciprocal covers
(section Formats). The weakest stream's pivot then lies below 1/16 at any
shift that keeps the strongest in range, so its R saturates to 0xFFFF while
the engine's own pivot words stay accurate.

Release 1.1 as an ECO
---------------------

Release 1.0 is signed off and integrated in the top, so release 1.1 changes
the 1.0 routed database instead of building a new one. The committed RTL,
scripts and testbench stay those of 1.0, and make still rebuilds the 1.0
database, which is where the ECO starts. The change is kept in eco/ as
patches to the RTL, the model, the testbench and the vectors.
``make eco1-tree`` applies them in that order to a copy of the sources under
build/eco1/tree, and a synthesis of that copy with the settings of 1.0 gives
the netlist from which the ECO takes its logic.

The patch adds five flops: gram_saturated in the accumulator,
saturation_pending and batch_saturation in the status crossing, and
INT_STATUS[4] and INT_ENABLE[4] in the registers. Around them come sixteen
16-bit compares against 0x7FFF and 0x8000 with an OR of sixteen, the decode
of bit 4, bit 4 in ahb_irq and the new ID in the read multiplexer. Each of the
256 gram_write_data nets gains a load. The patch also changes the enables of
two clock gates. The batch gate opens on batch_start, which now includes the
pending saturation flag, and the INT_STATUS gate opens on an event term that
now includes bit 4. An ECO that copied only the D cones of registers would
leave both gates on their 1.0 logic, and a batch that carries only the
saturation flag would then never be loaded (design review, DR-14). The ECO's
endpoints are therefore the D inputs of the new and changed registers and
every clock-gate enable whose cone changes.

The ECO brings in the fan-in cones of those endpoints from the patched
synthesis and places the new cells next to their fan-in, the compares beside
the accumulator's output stage near the Gram RAMs and the crossing and
register bits near the left edge. The new flops are stitched into scan chains
near them, so the chain lengths change while the 16 chains and their ports
stay. Start cells keep their places, and every port, pin and the outline stay
as they are. Only the touched nets are repaired and routed again, and the
database is then filled and written to GDS. The hand-off views of release 1.1
come from this database.

ECO targets
~~~~~~~~~~~

The targets of the ECO are set from a synthesis of the patched RTL and are
stated here before the ECO is run. That synthesis (``make eco1-synth``, with
the synthesis script, constraints and cell set of release 1.0) gives 49,905
logic cells and 8,769 registers, against 49,600 and 8,764 for release 1.0.
Synthesis optimizes the whole netlist at once, so unrelated logic also comes
out a little different, and the whole-netlist difference of 305 cells is not
the size of the change.

The change's endpoints are found by comparing the two synthesized netlists.
``scripts/eco_patch.py`` simulates both netlists from the same random register
and port values, and it also counts as changed every endpoint that reads a new
flop. Besides the 5 new flops it finds 17 changed endpoints:

* the D inputs of request, pivot_pending, sequence_pending and
  tones_pending[7:0] in the status crossing, which all read batch_start, whose
  batch_due gains the new pending flag,
* the D inputs of ahb_irq and of ahb_hrdata[0], [1] and [4], the read data of
  ID and of the new bits,
* the enables of the status batch gate (u_status_cdc.u_batch_gate) and of the
  INT_STATUS gate (u_ahb_regs.u_int_status_gate).

The fan-in of those endpoints in the patched netlist holds 602 combinational
cells and the 5 new flops, 607 cells in all. Of the 602, 319 compute a net
that the 1.0 database already has (the same function of the same registers
and ports, found by the same comparison), and the sign-off's equivalence
check proves each reuse. The cone to build is therefore 283 combinational
cells and 5 flops, 288 cells. Its largest part is the saturation compare in
the accumulator (153 cells), which reads the registered Gram words
(gram_write_data) and inverted copies of them that release 1.0 already has.

.. list-table:: ECO targets, set as goals of the sign-off configuration ldl_preprocessor_eco1
   :header-rows: 1

   * - Figure
     - Target
     - Basis
   * - cells added (cells_added)
     - at most 576
     - twice the 288-cell cone, the rest for buffers and delay cells that the
       repair of the touched paths may add
   * - cells moved (cells_moved)
     - 0
     - no start cell moves, only new cells are placed
   * - nets rerouted (nets_rerouted)
     - at most 1,200
     - the 918 nets that gain or lose a pin, and 282 nets (about 30%) for the
       router's neighbours and for the nets of repair buffers

The 918 nets that gain or lose a pin were counted on the 1.0 database for
this patch. They are the 288 new nets, the 582 existing nets that gain a load
(most of them the register outputs of the Gram words and their inverted
copies), the 17 nets that the changed endpoints leave, and the nets of the 54
cells that the sweep removes.

Every figure of release 1.0 stays met on the ECO database, against the same
limits: setup and hold in the functional and scan shift modes, static IR
drop, the power shares of the idle and two-stream runs, the SLVT share, the
clock-gating share, and the scan flush through every chain with the new chain
lengths. The sign-off configuration ldl_preprocessor_eco1 includes the locked
limits of 1.0 and holds ports, pins, pin order, outline and placement to the
1.0 routed database.

Release 1.2: spare cells
------------------------

Release 1.1 has no spare cells, so any change to it, however small, needs new
base layers and a full mask set. Once the chip is taped out, a change to the
block should cost only the metal masks, and that needs spare gates that are
already placed. Release 1.2 is the base-layer revision that adds them. Its
function is exactly that of release 1.1 (ID 0x4C444C02), and its netlist is
that of 1.1 with the spare and tie cells added. Release 1.3 will be the first
metal-only change on it.

Spare groups
~~~~~~~~~~~~

The spares come in groups. Each group holds sixteen RVT cells and its own two
tie cells, and the groups of the dense regions (below) add a clock gate. The
logic cells use the drive strengths that the rest of the block uses, since the
synthesis never picks the xp cells.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Master
     - Count
     - Use
   * - INVx1, BUFx2
     - 2 and 2
     - polarity, and repowering a long ECO wire
   * - NAND2x1, NOR2x1
     - 2 and 2
     - any small function, as NAND or NOR trees
   * - AND2x2, XOR2x2
     - 1 and 1
     - compares and parity
   * - AOI22x1, OAI21x1
     - 1 and 1
     - a two-way select, since the kit has no MUX2
   * - SDFHx1 (the block's scan flop)
     - 2
     - a new register bit or a retimed signal
   * - HB4xp67
     - 2
     - a hold fix without a base-layer change (33.8 to 48.3 ps each at FF)
   * - ICGx1, in the groups of the dense regions only
     - 1
     - a load enable for a new register bit
   * - TIELOx1, TIEHIx1
     - 1 and 1
     - the group's own ties

Every spare input is tied low through the group's TIELO cell: the flops' CLK,
D, SE and SI, the clock gate's CLK, ENA and SE, and every input of the logic
cells. A metal change that uses a spare then cuts one short tie wire and never
a net of the function. The TIEHI output stays open until a change needs a 1,
and every spare output stays open. A spare flop's clock pin is tied low as
well, so it draws no clock power, and the spare flops are on no scan chain.
Spares and tie nets are marked dont_touch, so that no repair sizes, moves or
removes them, and the final netlist lists them with their ties.

Where the groups are
~~~~~~~~~~~~~~~~~~~~

Every placed cell should have a group within 20 um (Manhattan), the length of
a short ECO wire on M2 to M4. The groups sit on a square grid with a pitch of
20 um over the L-shaped core. The regions where a late change is most likely
get a grid of 10 um instead: the AHB registers, the status crossing, the tone
scheduler (the engine's sequencer) and the output stage. Each such region is
the box that holds the middle 80% of its unit's cells in x and in y. A grid
point that falls in the notch or on a macro is dropped. The cells of a group
are placed largest first, each on the free sites nearest the group's point.
Groups are then added at the cell farthest from every group until no placed
cell is more than 20 um from the nearest group, where a group's place is the
centre of the box around its cells.

Only fill gives up sites, so a spare never lands on a macro, its halo, a tap
or a cell of 1.1. Spares also keep out of three places:

* 3 um around every block pin, where the port wires and port buffers are,
* 2 um in front of each RAM's pin edge, which holds the RAM inputs' hold
  buffers,
* the notch and the pockets in front of its pins, which have no rows.

A site is also refused where a wire of 1.1 passes within 0.09 um of the spare's
own M1 or M2 shapes (the flop has M2 in its pins), or where an input pin has
no M2 track with 0.1 um free on both sides of the via that the tie net needs.
Without that rule the router found no access to twelve pins and left sixteen
spacing faults at the flops' M2 pins.

Both clearances are square windows. The wire clearance grows each M1 and M2
shape of the spare (pins and obstructions) on all four sides, and no 1.1 shape
on the same layer may enter the grown box. The via clearance is a box around
the centre of the tie net's V1, where it meets an M2 track over an M1 pin, and
no 1.1 M2 shape may enter it. Pins drawn in M2 (SDFHx1 D, SI and SE) get no
via check, so only the wire clearance keeps room for their tie connection.
The technology LEF of the kit gives these rules for the layers involved. M1
and M2 have no spacing table, so the spacing does not grow with width (M2 only
lists its legal widths).

.. list-table:: Rules of the technology LEF for M1, V1 and M2, in um
   :header-rows: 1

   * - Rule
     - M1
     - V1
     - M2
   * - width
     - 0.018
     - 0.018 (square cut)
     - 0.018
   * - spacing
     - 0.018
     - 0.018, cut to cut
     - 0.018
   * - end of line
     - 0.031 ahead of a line end up to 0.01825 wide
     - none
     - 0.031 end to end, and 0.031 ahead of a line end up to 0.025 wide
       (0.0125 to the sides)
   * - corner to corner
     - 0.018
     - none
     - 0.020
   * - smallest shape
     - 0.000666 um\ :sup:`2`
     - none
     - 0.000666 um\ :sup:`2`, at least 0.037 by 0.018
   * - VIA12 shapes
     - 0.018 by 0.022
     - 0.018 by 0.018
     - 0.028 by 0.018 (0.005 past the cut at each end)

A 1.1 wire must keep the largest of these spacings from a spare's own shape,
and that is the end-to-end spacing of 0.031 um. The square window is stricter
than the kit's Euclidean measure at corners, so 0.031 um also covers the side
and corner spacings. The M2 under the tie net's via must be at least 0.037 um
long to reach the smallest area (0.037 x 0.018 = 0.000666 um\ :sup:`2`), so it
ends 0.0185 um on each side of the via centre when it is centred. A 1.1 wire
on the same track must then end 0.0185 + 0.031 = 0.0495 um from the centre,
which is 0.050 um on the 1 nm grid. Across the track the landing's edge is
0.009 um from the centre, and a wire on the next track, 0.036 um away, has its
edge at 0.027 um, which is the 0.018 um spacing exactly. A 1.1 V1 on the next
track is 0.036 um from the new cut, centre to centre, which is the cut width
plus the cut spacing. The rules therefore ask for a wire clearance of 0.031 um
and a via clearance of 0.050 um.

The planned 0.09 um and 0.1 um meet both, with 0.059 um and 0.050 um to spare.
The margin is room for the router, not a rule of the kit. With 0.036 um and
0.045 um the router stopped at 16 faults, end-of-line and corner spacing at
the flops' M2 pins and four shorts (run record Release 1.2, section What
failed on the way), and 0.045 um is below the 0.050 um that the via needs. At
0.1 um the window keeps three M2 tracks on each side of the via's track free,
because a wire on a track 0.108 um away still reaches to 0.099 um. The rules
need none of them, and 0.050 um would keep one.

.. list-table:: Plan of the spare groups, from a query of the free rows of the release 1.1 database
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 67: 56 from the two grids, 11 added for reach
   * - groups by region
     - AHB registers 1, status crossing 1, tone scheduler 2, output stage 6,
       the rest of the core 57
   * - spare cells
     - 1,082 (67 groups of 16, and 10 clock gates)
   * - tie cells and tie nets
     - 134 cells, 67 nets
   * - spare and tie cells
     - 1,216
   * - farthest placed cell from a group
     - 19.93 um, at most 20 um
   * - spare area
     - 144.3 um\ :sup:`2`
   * - final utilization (every placed cell of the routed database, taps
       and macros included, fill left out, over the L-shaped core)
     - 57.14% in release 1.1, 57.73% with the spares
   * - starting utilization (the cells of the scan netlist at the floorplan
       and the macros, over the L-shaped core; the target of 54%)
     - 54.57% without the spares, 55.17% with them
   * - farthest AHB register flop from a free spare, centre to centre
     - 10.85 um to an SDFHx1 and 13.74 um to an ICGx1 (ahb_hrdata[31] to
       spare_g01_sdfh_1 and spare_g02_icg_0)

The two utilizations count different things. The starting one is the figure
that the specification's 54% target and the floorplan check judge, on the
netlist as synthesized and scan-swapped. The final one also holds the clock
tree, the repair buffers and the taps of the routed database. The reach is
measured to a group's centre, and a group spreads over a few microns, so the
reach from the registers to the one master that a change needs is given
apart. The AHB registers' flops have a free spare flop within 10.85 um and a
free spare clock gate within 13.74 um, the latter in the status crossing's
group, since the one gate of the AHB group is farther from the top of the
read data register.

The plan has more cells than the first estimate of about 60 groups and 1,000
to 1,100 cells, because the 20 um reach around the Gram RAMs and between the
factor RAMs takes 11 more groups than the grid.

Using a spare
~~~~~~~~~~~~~

A change that uses a spare cuts the input's tie wire and joins the input to
the new net. The rules below hold for every metal-only change on this
database.

A spare flop is clocked in one of three ways. It can take the leaf of the
clock gate whose enable is exactly the new bit's load condition, or the group's
spare clock gate with that condition on ENA, CLK on an ungated leaf and SE on
scan_en, or an ungated leaf with a hold select built from spares (the AOI22 and
both inverters, since SDFH has only QN). The nearest leaf net is usually behind
another unit's gate, and over 90% of the flops are gated, so a bit clocked from
it would load whenever that other enable is true (design review, DR-16).

A used spare flop joins a chain on its own clock by cutting one scan-in wire
at the nearest link of that chain. That needs no long wire to a chain end or
to the scan ports on the left edge, which the change could not buffer
(DR-20). Its hold on D and on SI is checked at FF in both modes, and the
group's HB4xp67 cells are the repair (DR-19).

How the stage runs
~~~~~~~~~~~~~~~~~~

The release 1.1 database stays as it is, and ``make eco2`` runs the stage on it
in four steps, each from the database of the one before:

#. ``spare_plan.tcl`` queries the free rows and writes the spare table
   (instance, master, x and y of its corner, size, tie net, group and region),
   which release 1.3 reads.
#. ``spare_place.tcl`` takes out only the fillers under each spare, places the
   spares locked, ties their inputs, fills what is left of each gap under the
   prefix SPAREFILL\_ and writes the placed DEF.
#. ``spare_route.tcl`` reads that DEF in a session of its own, turns every
   routed net of 1.1 into special wiring with the same shapes, and routes the
   67 tie nets alone. ``splice_def.py`` copies their wiring into the placed
   DEF, which ``spare_import.tcl`` reads back into a database. The router
   moves neighbouring nets and clock trunks when it routes on the real
   database, and release 1.2 may not add or size a cell to repair what that
   does to hold, so no wire of 1.1 is given to it (DR-18).
#. The final step of release 1.0 checks, extracts and writes the database,
   and the GDS is merged.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The targets follow from the plan above and are set as goals of the sign-off
configuration ldl_preprocessor_eco2, whose frozen check starts from the release
1.1 routed database and keeps ports, pins, pin order, outline, placement, clock
tree and netlist, with the spare and tie cells (spare\_*) excepted.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Figure
     - Target
     - Basis
   * - cells added (cells_added)
     - exactly 1,149
     - the 1,216 spare and tie cells of the plan, less the 67 TIEHI cells,
       which have no connected pin and which the frozen check does not count
   * - cells moved, resized and removed
     - 0 each
     - no cell of 1.1 moves or changes
   * - nets rerouted (nets_rerouted)
     - exactly 67
     - the tie nets, and no net of 1.1

Fill is counted apart, since the frozen check compares no filler and refuses
an except entry that matches no change. The stage takes out only the fillers
that lie under a spare and lists them, and the fillers it adds all carry the
prefix SPAREFILL\_.

Every figure of release 1.1 stays met on the 1.2 database against the same
limits: setup and hold in both modes at SS and FF (hold at FF must not move),
static IR drop, the three power figures, the SLVT share, the clock-gating
share, the scan flush and the floorplan targets. The clock-gating check counts
the spare flops twice over. Their clock is tied low, so they sit behind no
gate, and the figure judged against the 90% target counts them as ungated
flops. The figure without them is given beside it. The scan flush expects the
spare flops off every chain with their clock and scan pins tied low, and says
so. A short own check holds the spare coverage to this section: the reach, the
groups per region and the cells per master of every group, and that each spare
input is on its own group's tie net.

Release 1.3: queue-empty interrupt in metal only
------------------------------------------------

Firmware keeps one configuration entry ahead of the packets and wants to know
when the queue runs dry without polling STATUS. Release 1.3 adds
INT_STATUS[5] (queue_empty) and INT_ENABLE[5], and changes the ID to
0x4C444C03 (LDL preprocessor interface, sections Registers, Configuration
queue and Resets). It is the first metal-only change on release 1.2. Every
cell of 1.2, fill included, stays where it is with the same master, and the
new logic is built from the 1.2 spares by changing metal and vias alone.

The sources are patches in eco3/ that apply on top of the release 1.1 copy
(``make eco3-tree``), and a synthesis of that copy with the settings of 1.0
(``make eco3-synth``) is the reference for equivalence. The logic itself is
mapped by hand onto the spare masters, in the gate list eco3/spare_gates.csv,
because a synthesis of the whole patched RTL restructures the register block
(it gives 220 cells in u_ahb_regs against 204 in 1.1) and its netlist cannot
be laid onto fixed spares. The sign-off's equivalence check proves the mapped
layout against that synthesis.

The logic
~~~~~~~~~

Every input the change needs is a net of 1.2 already: the queue level and its
next value, the data-phase strobes of INT_STATUS and INT_ENABLE, ahb_hwdata[5]
behind its hold buffer, the synchronized fabric reset, the read selects of ID,
INT_STATUS and INT_ENABLE, and the old D nets of ahb_irq, ahb_hrdata[0] and
ahb_hrdata[5]. The event is level != 0 and level_next == 0. SDFH has only QN,
so each bit's next state is built from its QN and ends in an inverter. Each
new flop keeps its value through a full next-state select, so it can sit on a
gated leaf whose enable covers its load conditions (DR-16).

.. list-table:: Gate list of release 1.3
   :header-rows: 1

   * - Function
     - Spare masters
     - Gates
   * - event: next level zero, and level not zero
     - NOR2, AND2
     - 2
   * - INT_STATUS gate enable: old enable OR event
     - NOR2, INV
     - 2
   * - INT_STATUS[5] next: (bit and not cleared) or event, with the reset
     - AND2, NOR2, OAI21, INV
     - 4
   * - INT_ENABLE[5] next: written value or held bit, with the reset
     - AND2, NOR2, OAI21, INV
     - 4
   * - ahb_irq next: old term OR (status 5 and enable 5)
     - NAND2, INV, NAND2
     - 3
   * - ahb_hrdata[0] next: old term OR read of ID (bit 0 of 0x...03)
     - NOR2, INV
     - 2
   * - ahb_hrdata[5] next: old term OR the selects of both registers
     - AOI22, INV, NAND2
     - 3
   * - INT_STATUS[5] and INT_ENABLE[5]
     - SDFHx1
     - 2

That is 20 gates and 2 flops. The plan had the INT_STATUS bit load through
the INT_STATUS gate on the grounds that its enable holds config_pulled and
that the event implies a pull. The flush of a non-empty queue by a core reset
raises the event without a pull, though, so the gate's enable gains the event
as one more OR term, and its ENA pin moves to the new net. INT_ENABLE[5] loads
through the setup gate, whose enable already holds write_int_enable. The
interrupt flop is on an ungated leaf and the read data flops are behind the
read gate, whose enable is a read; their D nets change and their clocks do
not.

Spares and nets
~~~~~~~~~~~~~~~

``scripts/metal_map.py`` takes each gate to the free spare of its master
nearest the pins of its nets, counting the other gates where they are
placed, and then moves or swaps gates of one master while that shortens the
sum of the nets' half-perimeters. AND2 is the scarce master (one in a group),
so the 22 cells land in three groups: g01 in the AHB registers' own region
(10 cells), g02 in the status crossing's (6) and g07 of the grid below them
(6). The farthest pin of any used spare's nets is 21.9 um away.

.. list-table:: Used spares
   :header-rows: 1

   * - Gate
     - Spare
     - Farthest pin (um)
   * - next_zero, queue_emptied
     - spare_g02_nor2_0, spare_g02_and2_0
     - 6.7, 21.9
   * - status_gate_enable_n, status_gate_enable
     - spare_g02_nor2_1, spare_g02_inv_0
     - 20.6, 10.9
   * - status_clear, status_keep, status_next_n, status_next
     - spare_g07_and2_0, spare_g07_nor2_0, spare_g07_oai21_0, spare_g07_inv_0
     - 12.6, 5.4, 21.9, 20.8
   * - enable_write, enable_keep, enable_next_n, enable_next
     - spare_g01_and2_0, spare_g01_nor2_0, spare_g01_oai21_0, spare_g01_inv_0
     - 21.2, 7.0, 7.0, 4.1
   * - irq_term_n, irq_old_n, irq_next
     - spare_g01_nand2_0, spare_g07_inv_1, spare_g01_nand2_1
     - 20.8, 17.1, 13.7
   * - read0_n, read0
     - spare_g01_nor2_1, spare_g01_inv_1
     - 6.8, 4.7
   * - read5_term_n, read5_old_n, read5
     - spare_g01_aoi22_0, spare_g02_inv_1, spare_g02_nand2_0
     - 18.8, 8.2, 8.5
   * - INT_STATUS[5], INT_ENABLE[5]
     - spare_g07_sdfh_0, spare_g01_sdfh_0
     - 17.5, 5.5

Each new flop takes its clock from the leaf of the gate named above:
INT_STATUS[5] from the INT_STATUS gate's leaf (u_ahb_regs._049_) and
INT_ENABLE[5] from the setup gate's (u_ahb_regs._050_), never from the
nearest leaf. Each joins the fabric_clk chain between two flops on its own
leaf, so that neither shift path crosses to another leaf (DR-19, DR-20):
INT_STATUS[5] between INT_STATUS[1] and INT_STATUS[2], and INT_ENABLE[5]
between INT_ENABLE[0] and INT_ENABLE[1]. The scan-in wire of the second flop
is cut, and SE joins the scan enable net of that flop.

The change touches 45 nets:

* 22 new nets, the outputs of the used spares;
* 9 nets that lose a pin and are routed again in full, since their old
  wiring would end on a pin of another net: the three old D nets, the old
  INT_STATUS gate enable, the two cut scan links and the tie nets of g01, g02
  and g07;
* 14 nets that only gain a pin: the queue level terms (3 nets), the two
  strobes, ahb_hwdata[5], the reset, the three read selects, two scan enable
  nets and the two clock leaves.

The router cannot add a branch to a routed net: it routes a net from its
pins, and an existing pin in this area often has no access point except the
one its own via takes. A net that gains a pin therefore keeps its 1.2 wiring,
held fixed, and the router draws only a branch from the nearest existing pin
that it can reach to the new pins. The changed nets are routed alone with
every other wire held as special wiring, as in release 1.2, and spliced into
the database.

Layers
~~~~~~

The route takes M2 and M3 and stops there if the spliced design checks clean
(M4 and M5 are the next tries). The vias are V1 and V2. The router's pin
access adds M1 patches, which lie inside the cells' own M1 pins, so the M1
mask does not change although the database holds more M1 shapes. The nets
routed again in full lose their old M4 segments and V3 cuts. So the masks of
V1, M2, V2, M3, V3 and M4 change, and M1, V4, M5, V5, M6, V6 and M7 stay
exactly as they are. The block has no shapes above M7. The base layers, every
layer below M1 that a cell draws, do not change.

Hold on the changed nets and leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new pin on a clock leaf delays every flop on it, and a new load on a data
net delays its paths (DR-21). Before the route, ``make eco3-hold-estimate``
times each of the 14 nets that gain a pin and the flops on both leaves at SS
and FF, first on the 1.2 database with its own extraction, then twice with a
placement estimate, once as it is and once with the change connected. The
difference of the two estimates on the same path is the shift, and the 1.2
slack with the shift (improvements left out) is the prediction. The two scan
enable nets have no path in either mode, since scan_en is a constant in both.

.. list-table:: Estimated hold shift of the change (func mode; shift mode gives the same figures except for the reset, whose shift-mode path starts at fabric_rst_n)
   :header-rows: 1

   * - Net or leaf
     - Added load, FF (fF)
     - 1.2 hold at SS / FF (ps)
     - Shift at SS / FF (ps)
     - Predicted at SS / FF (ps)
   * - INT_STATUS gate leaf (_049_)
     - 2.63
     - 57.2 / 16.9
     - -10.8 / -4.7
     - 46.4 / 12.1
   * - setup gate leaf (_050_)
     - 0.87
     - 51.8 / 15.8
     - -3.4 / -1.6
     - 48.4 / 14.2
   * - ahb_hwdata[5] behind its hold buffer (net5393)
     - 5.63
     - 58.9 / 17.5
     - +65.1 / +29.5
     - 58.9 / 17.5
   * - fabric reset (_1369_)
     - 5.15
     - 182.2 / 82.3
     - +23.5 / +11.3
     - 182.2 / 82.3
   * - queue level terms (_095_, _1267_, _1268_)
     - 2.0 to 2.1
     - 156.2 to 174.2 / 66.9 to 74.8
     - +11.7 to +45.5 / +5.9 to +21.0
     - unchanged
   * - strobes (eco1_net_1, eco1_net_7)
     - 2.8 to 3.0
     - 170.2 to 190.2 / 76.7 to 85.8
     - +4.2 to +12.0 / +5.4 to +6.1
     - unchanged
   * - read selects (eco1_net_37, eco1_net_40, _088_)
     - 1.1 to 1.3
     - 123.2 to 133.6 / 51.3 to 58.1
     - +3.1 to +6.3 / +1.6 to +3.6
     - unchanged

Every path stays positive. The tightest is the INT_STATUS leaf at FF, which
keeps about 12 ps against the 8 ps uncertainty that the slack already
includes, so the spares need no HB4xp67 hold fix.

After the route, ``make eco3-hold-check`` times every endpoint of both modes
at SS and FF on the 1.2 and the 1.3 database, each with its own extraction.
An endpoint is reached by the change when it lies in the fan-out of a changed
net or of a net whose extraction differs by more than the rounding below,
and a reached clock pin stands for its register's data and asynchronous
reset pins. A reached endpoint must keep positive hold. Every other endpoint
must keep its slack within a tolerance that covers the rounding of the files
alone.

The extraction prints each capacitance (in pF) and resistance (in ohm) to six
significant digits, so a printed value lies within 5 x 10^-6 of the
extracted one, and two files that hold the same parasitics differ by at most
10^-5 in any value or net total. A larger difference in a net's total marks
the net as changed. Wire delays go as the product of R and C, and a cell's
delay and slew grow less than in proportion to its load and input slew, so
such rounding moves each stage's delay by at most 2 x 10^-5 of itself. Hold
slack is the data arrival less the required time. On the 1.3 database of the
clean-checkout release run on commit 97c3f94 their magnitudes add up to at
most 853.5 ps (u_engine.ring[25] D at SS in shift mode, less at FF), which
gives 2 x 10^-5 x 853.5 ps = 0.017 ps. The slack is printed in ps to three
decimals, so each of the two reports adds up to 0.0005 ps, and the tolerance
is 0.018 ps.

The first compare of release 1.3 took 0.05 ps, set after it had seen 0.036
ps at SS. That movement is not rounding. It is on the RESETN pins of the two
fabric reset synchronizer flops in shift mode, whose data comes from a port
and whose capture clock starts at clknet_0_fabric_clk. The new wires moved
that net's extraction by 9.5 x 10^-5 of its total, under the 10^-4 that the
compare then took as rounding, and the reach did not yet follow a clock to
the reset pins. We timed the 1.2 and 1.3 databases of the same release run
with the endpoint script and compare as they are now. 5,077 endpoints are
reached, all with positive hold (worst 29.2 ps at SS and 10.5 ps at FF), and
the other 33,370 move by at most 0.001 ps at SS and 0.002 ps at FF.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The targets follow from the mapping above and are set as goals of the
sign-off configuration ldl_preprocessor_eco3. Its frozen check starts from the
release 1.2 routed database and keeps ports, pins, pin order, outline,
placement and base layers, and the layers V4 to M7.

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Figure
     - Target
     - Basis
   * - cells added, removed, moved and resized
     - 0 each
     - a metal-only change
   * - nets rerouted (nets_rerouted)
     - exactly 45
     - 22 new, 9 routed again, 14 with a branch; the frozen check counts a
       new net as rerouted, as it did the tie nets of release 1.2
   * - unchanged masks
     - base layers, M1, V4, M5, V5, M6, V6, M7 (frozen check: V4 to M7;
       GDS compare: all of them)
     - the route stays on M2 and M3 with patches inside the M1 pins, and only
       removal touches V3 and M4
   * - hold off the changed nets and leaves
     - unchanged at SS and FF in both modes
     - no path outside the change moves
   * - hold on the changed nets and leaves
     - positive at SS and FF in both modes, with the shift listed
     - DR-21

Every figure of release 1.2 stays met on the 1.3 database against the same
limits: setup and hold in both modes at SS and FF, the IR drop, the three
power figures, the SLVT share, the clock-gating share, the scan flush and the
floorplan targets. The two used spare flops are chain flops now and count as
gated, and the spare check holds the used spares off their tie nets and every
other spare on its own. A short own script compares the 1.2 and 1.3 GDS layer
by layer and lists the masks that change. No base layer may differ.

Release 2.0: the 1,080 MHz grade
--------------------------------

Release 2.0 runs core_clk at 1,080 MHz, 27 times the eighth's sample rate
(925.926 ps), with the function and register map of release 1.3 and the same
outline, pins and memories, so that it drops into the slot of release 1.x. It
differs from 1.3 in one fix, STATUS[3] at the hand-over of a packet's last
Gram bank, and in its ID (0x4C444C04), so that firmware can tell whether it
needs the workaround of 1.x. fabric_clk stays at 400 MHz and
scan shift at 100 MHz. It is a new mask set built from RTL. Its sources are
the patches in grade1080/, which apply on top of the release 1.3 copy
(``make grade1080-tree``) and change RTL timing alone, apart from the
STATUS[3] fix and the ID below. The copy's design
description gives core_clk the grade's period, so every bench run of the
grade, the power and flush runs included, runs at 925.926 ps. The sign-off
level is ldl_preprocessor_1080, and its functional constraints
(constraints/func_1080.sdc) differ from those of 1.x only in the period and in
the figures that are a period or half of one (the crossing and raw-reset
bounds and the scan port budgets).

Targets of the grade
~~~~~~~~~~~~~~~~~~~~

Every target of the block holds at the grade's clock, and none is relaxed.

.. list-table:: Targets of release 2.0
   :header-rows: 1

   * - Figure
     - Target
   * - setup, func
     - at SS with 5% OCV and 30 ps uncertainty at 925.926 ps (fabric_clk
       2,500 ps with 75 ps)
   * - hold
     - at SS and FF with 8 ps, both modes
   * - port budgets
     - est\_ 417 ps, fac\_ 469 ps, ahb\_ 1.25 ns, as in 1.x
   * - tone interval, eighth
     - at most 32 cycles, at most 23,040 cycles (21.3 us at the grade's clock)
   * - pivot recurrence
     - at most 16 cycles
   * - starting utilization
     - 54%, by the floorplan check of 1.x with its tolerance, spares counted
   * - SLVT share, clock gating
     - at most 35% of cells, at least 90% of flops
   * - power at TT, bench at 1,080 MHz
     - idle standard cells at most 15% and two-stream at most 45% of full load
   * - static IR drop
     - at most 3% per rail, RAMs at 4.5 mW (64x256) and 2.8125 mW (128x64);
       the block's grid within its 1.5% share
   * - outline, pins, layers, chains
     - those of release 1.3 (die area at most 30,451 um²), M1 to M7, 16 chains
   * - cells
     - at most 100,000, about 50,500 expected

Budgets at the grade's clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst functional path of release 1.3 needs 1,017.6 ps at SS. Of that, a
750 ps stage with the 5% late derate takes 787.5 ps, so about 230 ps is clock
to output, setup, wires and uncertainty. That part does not shrink with the
period, so the whole 115.7 ps by which the period shrinks comes off the
logic. Keeping the 24 ps that release 1.3 closed with, a stage may hold
(925.9 - 24 - 230) / 1.05 = 640 ps of logic at synthesis. Scaling the 750 ps
budget with the period instead (665 ps) would give a path of about 928 ps,
which misses by 2.5 ps (DR-27).

Each core port keeps its budget in picoseconds, so 115.7 ps less of the period
is left inside the block. We timed the 1.0 routed database as the route stage
wrote it with the grade's constraints (``make grade1080-worklist`` on the
sources of commit 060a8c0). The slack left at each interface is below.

.. list-table:: Port slack at SS with the grade's constraints, 1.0 route-stage database
   :header-rows: 1

   * - Interface
     - Inside the block
     - Worst slack
   * - est\_ inputs to the input skid
     - 925.9 - 417 - 30 ps
     - 174.9 ps
   * - est_ready from its flop
     - 925.9 - 417 - 30 ps
     - 227.2 ps
   * - fac_ready to the output skid
     - 925.9 - 469 - 30 ps
     - 14.8 ps
   * - fac\_ outputs from their flops
     - 925.9 - 469 - 30 ps
     - 129.0 ps
   * - scan_in and scan_out of chains 0 to 14
     - 463.0 ps each way
     - 181.5 ps and 159.9 ps
   * - ahb\_ inputs and outputs
     - 2,500 - 1,250 - 75 ps, unchanged
     - 620.1 ps and 879.7 ps

fac_ready is the tight one. It reaches the output skid's flops through a few
gates and a wire from the bottom edge, so the flop that it loads must stay
close to its pin, and the grade's placement is checked for that port first.

Area. The grade must meet the starting utilization of 1.x in the same outline.
Release 1.2 stands at 54.57% without its spares and 55.17% with them (cells of
the scan netlist 7,828.2 um², spare and tie cells 144.3 um², macros
5,359.4 um², core 24,166.9 um²), against the check's upper bound of 55.5%.
With the same spares the grade has 80 um² (a third of a point) to spend on
added cells, and 225 um² without any spares. Synthesis alone spends part of
that: the unchanged 1.3 RTL synthesized at the grade's constraints gives
51,009 cells and 12,452.4 um² against 50,088 cells and 12,353.6 um² at
960 MHz (``make grade1080-synth`` and ``make eco3-synth``, commit 5cb76fb),
98.8 um² more from sizing for the shorter period. Every change is therefore
counted in cells and area at its first synthesis, cheap changes come first,
and a change that buys no slack is taken out again. If the spares do not fit
under the bound, the spare stage takes fewer groups with their reach stated,
and a miss stands in the pending list with its figure.

Power. Idle power is mostly the clock tree, which scales with the clock as
full load does, so the idle share stays near the 11.9% of release 1.2 while the
cell mix stays. Standard-cell leakage at TT is about 14 nW per SLVT cell, so
even the full SLVT cap (about 20,000 cells) adds about 0.3 mW and leaves the
idle share near 13.5%. Full load rises with the clock by about 12.5%, from
18.47 mW in release 1.2 to about 21 mW with the RAMs at their Liberty power.
The static drop uses the RAM power scaled to the clock (4.5 mW per 64x256 RAM
and 2.8125 mW per 128x64 RAM, 31.5 mW for the ten), and the 0.423% on VSS of
release 1.2 then becomes about 0.48%, well within the block's 1.5%. All
three estimates are checked by the grade's own power and IR runs.

Work list
~~~~~~~~~

The leakage stage of 1.x swaps every cell that has slack to a higher
threshold until its path stands at its floor of 20 ps, so timing the routed
1.x databases at the grade's period would list paths that only lost their fast
cells (DR-24). The work list therefore comes from the 1.0 routed database as
the route stage wrote it (5_route.odb, before any repair or leakage stage),
timed at SS in both modes with the grade's constraints by
``make grade1080-worklist`` (commit 060a8c0). The shift mode is clean
(+3,431.9 ps). In func, 564 endpoints miss, the worst by 85.3 ps, with a total
of -23.7 ns. By unit and register stage they fall into seven classes.

.. list-table:: Work list at 925.926 ps, SS, 1.0 route-stage database
   :header-rows: 1

   * - Class
     - Endpoints (registers, from)
     - Count
     - Worst
     - Change
   * - A. accumulator products
     - g_product.registered and g_square.square_bits, from the operand
       registers (straight)
     - 78
     - -85.3 ps
     - the 12x12 products over two stages, partial products registered
   * - B. accumulator sums
     - sum, from sum, from the products and from product_first
     - 28
     - -54.5 ps
     - the first-product select registered beside each group of sums, and
       the sum fed from the product registers alone
   * - C. lane multiply
     - partial, from factor_a and factor_b
     - 225
     - -82.4 ps
     - the 17x17 multiplies rebalanced with the read stage
   * - D. lane sum and round
     - total_re and total_im, from sum_kind, partial and the negate flags;
       result, from round_exponent and total_re
     - 177
     - -77.5 ps
     - the rounding folded into the add, the kind decode registered ahead
   * - E. reciprocal Newton step
     - refined and product_top, from scale_seed, error, newton_normal and
       seed
     - 32
     - -82.8 ps
     - the eight stages rebalanced inside the same eight cycles
   * - F. reciprocal seed
     - seed and slope, from fraction and normal
     - 14
     - -57.8 ps
     - as class E
   * - G. sequencer operand hold
     - c_held and x_held, from the ring
     - 10
     - -14.9 ps
     - the ring's decode registered one cycle earlier

Classes C and D lie on the pivot recurrence (cycles 10 to 13 of its table).
Their three stages miss by 82, 69 and 78 ps at once, about 230 ps together,
so rebalancing alone may not close them. In that case one cycle is added to
the lane, which takes the recurrence's pipeline from 14 to 15 cycles. That is
allowed only if the schedule generator then shows the worst pair at 16 cycles
or less, the tone interval at 32 and the same number of context ages, and its
figures for the grade are then given here. No other class is on the
recurrence. Classes A and B lengthen the accumulator by at most one cycle,
which moves the Gram write and everything after it by one cycle. The
interface fixes no such latency: the saturation event follows the Gram write
by one cycle, as before, and est_ready, the skid and the handshakes keep
their cycles.

What is left after the RTL changes goes to faster flavours on the critical
cones, and then the leakage stage runs with its floors derived again for the
grade's period. Threshold swaps keep their footprint, and sizing after the
floorplan does not count at the start.

Changes
~~~~~~~

Synthesis builds every path just to the clock, so the grade's synthesis shows
a change mostly as area, and its slack only at placement. The work list is
timed on a netlist that was sized for 1,041.7 ps, so a class on it may close
once synthesis sizes the same RTL for 925.9 ps. We therefore synthesized and
placed the unchanged 1.3 RTL at the grade's constraints before any change.
Placed at SS with ideal clocks, it missed by 61.7 ps on 26 endpoints (total
-541.4 ps), all in the lanes: the multiply stage (partial from factor_a) and
the round stage (result). Classes A, B and G placed with 45 ps or more to
spare, so the accumulator and the sequencer keep their 1.3 RTL. Two patches
change the engine, and neither moves a cycle.

.. list-table:: Changes of the grade, at synthesis (925.926 ps, SS)
   :header-rows: 1

   * - Change
     - Class
     - Cells (registers)
     - Area
   * - none, the 1.3 RTL at the grade's constraints
     - \-
     - 51,009 (8,771)
     - 12,452.4 um²
   * - lane: the rounding increment becomes the carry into the add of c,
       and the sum stage forms the shift 14 - e (grade1080/engine_lane.patch)
     - D
     - 49,718 (8,771)
     - 12,346.4 um² (-106.0)
   * - reciprocal unit: the Newton error from three product bits, at most one
       multiply per stage (grade1080/engine_recip.patch)
     - E, F
     - 48,868 (8,748)
     - 12,234.2 um² (-112.1)

In the lane, the round stage of 1.x adds the rounding increment and then adds
or subtracts c, two carry chains in a row. The grade folds the increment into
the carry-in of the add or subtract, so one chain remains, and the register
between the sum and round stages holds 14 - e instead of e. In the
reciprocal unit, xn·w0 >> 14 lies between 2\ :sup:`17` - 3 and
2\ :sup:`17` + 2 for every normalized pivot (checked for all 16,384 against
the model), so e1 = 2\ :sup:`17` + δ with δ from -2 to 3. The Newton stage
takes δ from three bits of a truncated product and forms w0·2\ :sup:`17` +
w0·δ in place of a 17x19 multiply, and the stage that this frees splits the
seed's second multiply from its subtraction. An assertion in the unit checks
the bound on δ in simulation. Both units give the same results as in 1.3 for
every input.

With both patches, placement at SS with ideal clocks improved from -61.7 ps
to -13.7 ps (total -24.6 ps on 3 endpoints, all in the lane multiply stage),
within the 46 ps that the plan allows at placement, and after the clock tree
and global route setup closed with +24.8 ps against +21.1 ps without them.
The cells at route shrank from 8,481.0 to 8,201.0 um². These are trial runs of
the 1.x flow on the grade's netlist. Tried and taken out again, because they
bought no slack or cost more area than they saved: registered first-product
flags in the accumulator (+10.7 um², worst path of the unit untouched),
operand copies, Booth recoding and a two-stage multiply in the accumulator
(up to +181 um², no gain over sizing), a second ring register in the
sequencer, decoded kind flags in the lane's sum stage (+64 um²), a
hand-written Booth multiplier in the lane (-43.7 to -7.6 ps at placement for
+185 um²) and a copy of factor_b per product.

No latency constant of the schedule changed, so the schedule generator's
figures for LANES = 4 stay those of 1.x: II 32, 5 context ages, tone latency
147 cycles and a worst pivot pair of 15 cycles against the limit of 16. The 12
bench runs pass on the grade's RTL at 925.926 ps, with the STATUS[3] check and
the new ID (``make grade1080-bench``, commit aa3900b), with a tone interval of
32 cycles and an eighth of 17,065 cycles (15.8 us), the same as the unchanged
1.3 RTL at that period. Until that commit the copy's design description named
the 1.3 copy's sources, so the sign-off's bench of the grade ran the 1.3 RTL
while synthesis took the grade's. The unit and engine benches of the grade
(``make grade1080-unit-tests``) always ran on the grade's copy.

Spare plan of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The grade carries spares for later metal-only changes, as release 1.2 does,
and takes the same recipe (section Release 1.2: spare cells): the same group
of sixteen cells and two ties, a clock gate in every group of a dense region,
a 20 um grid over the core and a 10 um grid over the AHB registers, the status
crossing, the tone scheduler and the output stage, the same keep-outs, and
groups added at the farthest cell until every placed cell has a group within
20 um. The count follows from the grade's own free rows and is not that of
1.2, because the grade's cells and fill lie elsewhere. On the grade's routed
database (``make grade1080`` on commit 9f2b511) the recipe gives:

.. list-table:: Spare plan of release 2.0
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 69: 57 from the two grids, 12 added for reach
   * - groups by region
     - AHB registers 1, status crossing 1, tone scheduler 3, output stage 6,
       the rest of the core 58
   * - spare and tie cells
     - 1,253 (69 groups of 16, 11 clock gates and 138 ties), 148.8 um²
   * - farthest placed cell from a group
     - 19.99 um, at most 20 um
   * - starting utilization with the spares
     - 54.81% (54.20% without), from the floorplan check with the placed spares

The spare check of the grade holds these counts (69 groups, at least the
region counts above), and the floorplan check at placement counts 69 planned
groups with 11 clock gates. Release 1.2's plan has 67 groups with 2 in the
tone scheduler on its own rows.

STATUS[3] at the last Gram bank's hand-over
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core's busy flag is the OR of packet_active, the Gram buffer's holding
flag, engine_busy and the factor buffer's count. packet_active falls at the
edge that takes the Gram write of tone 511, the sixth core edge after the one
that takes the packet's last beat, and the holding flag follows the bank
ownership one cycle later. With the engine and the factor buffer empty at that
write, the flag is 0 for one core cycle, and a fabric_clk edge in the next
cycle passes the 0 to STATUS[3]. Releases 1.0 to 1.3 keep this as an erratum
(LDL preprocessor integration notes, section Errata of releases 1.0 to 1.3).

Release 2.0 adds the bank ownership to the OR (grade1080/status_busy.patch).
The accumulator owns both banks whenever the core is idle, and it gives one up
at the same edge at which packet_active falls, so the flag now covers the
cycle before the holding flag rises. It is one gate on a status path, off the
engine, and no cycle of the schedule moves. The ID becomes 0x4C444C04
(grade1080/id.patch).

The check is bit 3 in the twelve STATUS reads of the rule-breaks run that
follow a paused last beat (grade1080/bench_status_busy.patch). The bench
places that beat so that one fabric_clk edge samples the core cycle after its
second one, as before, and another samples the busy flag's crossing flop in
the cycle after the hand-over. Without the second condition the check caught
the fault at 960 MHz but not at 1,080 MHz, because the clock ratio moves the
fabric edges. grade1080/bench_id.patch expects the new ID. On the release 1.3
copy the check fails in read 4 (``make eco3-status-erratum``), and on the
grade's copy it passes at both clocks. The fault status_busy_fix of the
grade's sign-off takes the fix out again.

Release 2.1: the register port at the fabric reset release
-----------------------------------------------------------

Release 2.1 is release 2.0 with the AHB register port mended at the release
of fabric_rst_n, built from RTL at the grade's clocks in the same outline and
pins. Its sources are the patches in grade1080_ahb/, which apply on top of the
release 2.0 copy (``make ahb-tree``): one RTL patch of the register block and
one bench patch. The ID becomes 0x4C444C05. The sign-off level is
ldl_preprocessor_1080_ahb, with the grade's limits, and its functional
constraints (constraints/func_1080_ahb.sdc) differ from the grade's only in
the reason for fabric_rst_n.

The fault
~~~~~~~~~

The fabric domain's registers are in reset at the first two fabric_clk edges
after fabric_rst_n rises (E1 and E2), because their reset comes through a
two-flop synchronizer. In releases 1.0 to 2.0 the flop that records a write's
address phase is cleared while the synchronized reset is low, and ahb_hrdata
is loaded with 0. ahb_hreadyout is the synchronized reset ORed with the
inverted raw pin, so it falls as fabric_rst_n rises, between two edges. A
manager that sees it low waits, but the bus can still end an address phase to
this block at E1 or E2: when HREADY comes from another subordinate whose data
phase ends there, or when the fall of ahb_hreadyout reaches the bus after the
edge. The data phase is then held until the registers run and ends with OKAY,
and the write or read is lost. Near an edge the fall can also reach the
manager, the decoder and the other subordinates on different sides of it.

The mend
~~~~~~~~

Every address phase is captured in flops without reset: the write selects as
before, and now also the read's register index and map bit, on the capture
gate, whose enable becomes any address phase. write_pending and read_pending
mark a data phase and keep their value while it is held. A hold flop records
an address phase that ends while the synchronized reset is low, and stays set
until the first edge at which that reset is high. ahb_hreadyout is the hold
flop's inverted output, and the raw fabric_rst_n clears the flop, so
ahb_hreadyout is high while the pin is low and otherwise changes only at
fabric_clk edges. A write lands, and a read loads ahb_hrdata, only at an edge
where the synchronized reset is high and no hold is set. A held read takes its
word from the captured index at the edge where the hold ends (E3), so its data
phase ends at E4 with the register's value. In functional use ahb_hreadyout
is low only in this window, and the port keeps its zero wait states
everywhere else.

A transfer whose address phase ends while fabric_rst_n is low still has no
effect: the hold flop is held clear, so the data phase ends at the next edge,
where the registers are in reset, and a read returns 0.

The hold flop takes the raw pin at its asynchronous clear, so its release is
not resynchronized. When fabric_rst_n rises within the flop's recovery time
of an edge at which an address phase ends, the flop can either stay clear, and
that edge counts as one in reset, or take the hold, and in either case it has
the rest of the cycle to settle before the bus samples ahb_hreadyout at the
next edge. The flop and the synchronizer's first stage can resolve such a rise
differently. If the synchronizer is late, the hold lasts one edge longer. If
the flop is late, the transfer ends with no effect at the next edge, as one
during the reset does. The interface states both (LDL preprocessor interface,
section Resets). The constraints bound the pin to the flop's clear, as to the
synchronizer, by one fabric period, and the sign-off lists the path as a
crossing of its own with this reason. Like the synchronizers, the flop has an
asynchronous clear, so it has no scan twin and stays off the chains.

Cost and layout
~~~~~~~~~~~~~~~

The change adds 16 cells to the register block at synthesis (232 against 216),
six flops among them, and the synthesized design has 48,839 cells against
48,816. The release is a new layout run of the grade's flow and spare stage on
its own netlist, with the grade's settings, so its placement, clock tree and
spares differ from 2.0 while its ports, pins, pin order and outline are kept,
which the sign-off's frozen check holds to the 2.0 routed database.

Verification
~~~~~~~~~~~~

The bench patch expects the new ID and replaces the checks of release 2.0
that described the fall at the release. A monitor in every run fails when
ahb_hreadyout changes later than 20 ps after a fabric_clk edge, except for its
rise as fabric_rst_n falls. With the manager idle after a release,
ahb_hreadyout must stay high. When the manager writes in the first cycle, it
must be high up to the edge that ends the address phase, low from there up to
E3 and high after it. The fabric_reset run then releases the block's reset
again for each of these accesses, with a read-back where it writes:

* writes of 0x15 to INT_ENABLE and writes to ID whose address phase ends at E1
  and at E2, with HREADY from another subordinate (a held write lands once,
  and a write to the read-only ID must not reload ahb_hrdata);
* a QUEUE write at E1, after which STATUS shows a queue level of 1;
* reads of ID at E1 and E2, and held reads of CONTROL, QUEUE, INT_STATUS and
  the unmapped address 0x020. The read of 0x020 and one read of ID have the
  next address phase of another register waiting on the bus, so the held read
  must take the captured address;
* releases 20, 150, 300 and 400 ps before E1 with this block's HREADY returned
  through 450 ps, each with an INT_ENABLE write.

The bench's ahb_hrdata monitor allows a change at the end of a held read and
nowhere else new. On the 2.0 copy ``make ahb-reset-erratum`` runs this bench
with the 2.0 ID and without the bench's error limit, and every release case
fails (70 errors, a listed miss). On 2.1 all 12 runs pass. The sign-off's two
faults of the release bring back the 2.0 logic of each rule: write_pending
cleared in reset, and ahb_hreadyout from the raw pin.

The bench is a zero-delay simulation, so it cannot show the recovery window
above, nor skew between the manager and the block. No release case writes
CONTROL or checks the QUEUE entry's contents, which only a packet's factor
beats would show, and none releases the reset with test_mode at 1. A
write-one-to-clear of INT_STATUS in the window is not tried, because no event
can be raised there: events are dropped for four fabric_clk cycles after the
release, and the queue is empty and the enable 0.
