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
256-bit Gram set and writes it to the Gram buffer. The engine loads one tone
per frame into a slot of the context file, runs the base factor and the swaps
on it, and hands each set to the factor writer, which packs it into the factor
buffer. The output sends complete tones in tone order.

.. list-table:: Units and their first size estimate at LANES = 4
   :header-rows: 1

   * - Unit
     - Job
     - Cells
   * - input skid, gram_accumulator
     - one beat every two cycles, 16 multipliers of 12 x 12 bits, exact 27-bit
       sums, noise, shift, rounding and saturation
     - 8,000
   * - gram_buffer
     - two 64x256 single-port RAMs, bank ownership and handover
     - 600
   * - reciprocal unit
     - normalize, quadratic seed, one Newton step, one result per cycle
     - 2,500
   * - update lanes
     - LANES pipelines of four 16 x 16 multipliers each
     - 15,000
   * - context file
     - S tone slots of about 40 words of 16 bits in flops, three read ports per lane
     - 18,000
   * - tone scheduler
     - admission, slot allocation, generated schedule
     - 2,000
   * - factor writer, factor buffer control, output skid
     - L = g·r packing, circular buffer of 64 tones
     - 3,000
   * - registers, configuration queue, synchronizers, resets
     - AHB-Lite, handshakes, interrupt
     - 1,500

These figures come from the plan, before synthesis, and the total of about
50,000 cells is checked against the first synthesis.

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
``python3 model/recip_table.py --sv rtl/ldl_recip_table_pkg.sv`` writes it as
the package ``ldl_recip_table_pkg`` (c0 17 bits, c1 13 bits, c2 9 bits) and
checks every positive word exhaustively. It reports a worst seed error of 1.93
LSB of Q1.17 and a worst mantissa error of 1 LSB of Q1.15 against
RNE(2\ :sup:`29` / xn), and it exits non-zero beyond 2 and 1 LSB. The
mantissa is never low, and it is 1 LSB high for 1,231 of the 16,384
normalized inputs.

The unit is fully pipelined with a latency of 8 cycles (normalize 1, seed 2,
Newton 4, rescale 1). A copy register at every lane takes its result.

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
reciprocal mantissa, with its four 16 x 16 multipliers. Products that are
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
and for d'\ :sub:`k+1` after d'\ :sub:`k` in a swap. The limit is 16 cycles,
and we plan 14.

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
     - copy register at each lane
   * - 11 to 12
     - multiply of the precomputed product by r
   * - 13
     - subtract and round
   * - 14
     - write of the dependent pivot

The product that the multiply-subtract needs (\|g\|² or the Schur term) is
formed while the reciprocal is in flight, so only the multiply by r and the
subtraction sit on the recurrence.

Schedule
~~~~~~~~

*This subsection is completed with the engine.* A tone's work is a fixed list
of about 90 operations for four streams, with 16 reciprocals. A script
generates the schedule as a SystemVerilog package for each LANES value and
stream count, in a frame of II = ceil(128/LANES) cycles per tone, and checks
every pivot pair against the 16-cycle limit. Fewer streams use the same frame
with the unused operations suppressed. The context file holds
S = ceil(tone latency / II) + 1 tone slots, about 7 at LANES = 4. The slot
table, the tone latency and the operation list per cycle are to be added
here.

Throughput and latency
----------------------

The engine admits one tone per frame of II cycles, whatever the stream count,
so two-stream packets also run at the full tone rate. The input is faster
than that (a tone every 8 cycles), and the output needs at most 4 cycles per
tone, so the engine sets the rate. The Gram buffer lets the engine start once
the first bank of 64 tones is written, 512 cycles after the first beat at the
input's full rate. An eighth then takes 512 + 512·II cycles plus the latency of
the last tone and its output, about 300 cycles.

.. list-table:: Eighth latency against the detector's 24 us (23,040 cycles)
   :header-rows: 1

   * - LANES
     - II
     - Cycles
     - Time
     - Inside 24 us
   * - 3
     - 43
     - 22,828
     - 23.78 us
     - 0.9%
   * - 4
     - 32
     - 17,196
     - 17.91 us
     - 25.4%
   * - 5
     - 26
     - 14,124
     - 14.71 us
     - 38.7%
   * - 6
     - 22
     - 12,076
     - 12.58 us
     - 47.6%

LANES is chosen after the first synthesis as the value nearest 50,000 cells
among those that keep the eighth at least 2% inside 24 us, which rules out
LANES = 3. The workload run of the testbench measures tone_interval_cycles
and eighth_cycles, which replace the estimated 300 cycles above.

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

Floorplan and clocking
----------------------

The outline is an L in a 2:1 bounding box of width W and height H, with the
top-right 0.45 W by 0.4 H removed for the channel estimator's SRAM stack. Its
area is therefore 0.82·W·H = 1.64·H². From the plan's estimate of 7,500 um² of
cells and 5,359 um² of macros (two 64x256 RAMs of 33.25 x 46.8 um and eight
128x64 RAMs of 8.36 x 33.6 um) at 54% utilization, the core needs 23,813 um²,
so H = 120.5 um, W = 241 um and the notch is 108.5 x 48.2 um. The floorplan
script recomputes these figures from the synthesized cell area and the core
margin, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - notch inner corner, both sides
     - input skid and gram_accumulator, next to the est\_ pins on both inner
       edges of the notch
   * - top band of the left part (46.8 um)
     - the two Gram RAMs flush with the top edge, pins facing each other across
       one channel that opens down to the engine
   * - left part below the Gram band (about 132 x 74 um)
     - the engine, with the context file at the centre, lanes around it and the
       reciprocal unit beside the file, and the scheduler
   * - bottom arm (108.5 x 72.3 um)
     - the eight factor RAMs as four face-to-face pairs, channels opening up to
       the neck and down to the output skid
   * - bottom edge of the arm
     - output skid and the fac\_ pins
   * - left edge
     - registers, synchronizers and reset logic, with the ahb\_, clock, reset,
       scan\_ and test\_ pins

The engine stays in the wide left part, away from the inner corner of the
notch where the core is narrowest, and its sets cross the neck to the factor
RAMs. The RAM inputs need hold buffers (about five per input on this kit), so
the channels in front of the pin edges keep room for them. The RAM pins are on
M4 on one edge, so only R0 and MY orientations are used. Macros sit flush with
a core edge or at least 14 um from it, so that no short row lacks taps.
Signals route on M2 to M7. The grid uses M1 and M2 followpins, M5 and M6
straps, and M7 straps that are the block's supply pins, while M8 and M9 belong
to the top.

Two clocks run the block. core_clk (960 MHz, 24 times the eighth's 40 Msps)
runs everything except the registers and their half of each handshake, which
run on fabric_clk (400 MHz, asynchronous). In scan shift both run at 100 MHz
on 16 chains, 15 on core_clk and one on fabric_clk. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Synchronizers, clock gates and RAMs sit behind wrapper modules, and at
least 90% of the flops sit behind clock gates (the context file per word, the
lanes and accumulators by their valid bits, the skids by their load enables).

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
     - \|d - d\ :sub:`ref`\| ≤ 2\ :sup:`-8`·d\ :sub:`ref` + 2\ :sup:`-10`
   * - L[i][j]
     - \|L - L\ :sub:`ref`\| ≤ 2\ :sup:`-9` / d\ :sub:`ref,j`

The pivot bound holds the 4.12 rounding of R, which is relative, and a few
LSB of state rounding, which are absolute. The L bound scales with
1/d\ :sub:`j` because an error of a few LSB in g is divided by the column's
pivot. ``python3 model/gen_cases.py`` applies this check to every test vector
that qualifies and reports the worst error as a fraction of the bound. In the
present vectors that is 0.40, over 12,494 sets.

The 4.12 reciprocal covers a 21 dB pivot spread within a tone (see Formats).
In the 27 dB stream-spread case the weakest stream's pivot lies below 1/16 at
any shift that keeps the strongest in range, so its R saturates to 0xFFFF
while the engine's own pivot words stay accurate.
