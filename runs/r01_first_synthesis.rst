First synthesis and the lane count
==================================

The whole block was synthesized at the SS corner with RVT, LVT and SLVT cells,
registers kept by name and flops mapped only to types with a scan twin. Logic
cells are counted without buffers and ties.

.. list-table:: Cells by unit, LANES = 4
   :header-rows: 1

   * - unit
     - logic cells
     - plan
   * - Gram accumulator
     - 9,766
     - 8,000 (with the input skid)
   * - input skid
     - 566
     -
   * - Gram buffer
     - 1,462
     - 600
   * - engine lanes (4)
     - 20,224
     - 15,000
   * - context file
     - 7,669
     - 18,000
   * - reciprocal unit
     - 2,492
     - 2,500
   * - sequencer, set packer, engine top
     - 2,337
     - 2,000 (scheduler)
   * - factor buffer and output skid
     - 4,196
     - 3,000
   * - registers, queue, crossings, reset synchronizers
     - 909
     - 1,500
   * - top level (one gate)
     - 1
     -
   * - total
     - 49,622
     - about 50,000

The lanes came out larger than planned and the context file far smaller. The
context file moves each tone one age per frame, so a read port sees only the
words its operations touch (at most 22 inputs) instead of every slot.

.. list-table:: Cells and eighth length by lane count
   :header-rows: 1

   * - LANES
     - logic cells
     - SLVT share
     - II
     - eighth (cycles, by schedule)
     - eighth inside 24 us by 2%
   * - 3
     - 43,072
     - 10.0%
     - 43
     - about 22,700
     - no (limit 22,579)
   * - 4
     - 49,622
     - 10.6%
     - 32
     - 17,041 (bench, workload run)
     - yes
   * - 5
     - 55,539
     - 11.1%
     - 26
     - about 14,000
     - yes
   * - 6
     - 61,631
     - 11.3%
     - 22
     - about 12,000
     - yes

LANES = 4 is the allowed value nearest 50,000 cells, so it stays. The figures
for LANES 3, 5 and 6 come from synthesis and the schedule generator's latency
only. The bench ran at LANES = 4 alone.

The synthesis timing estimate missed by 12 ps under a 5% extra late derate
that is used only in synthesis. With the func constraints and no wires, the
worst path was est_ready at -0.17 ps (the synchronized reset with 153 loads,
then an AND gate to the port) and the next the engine sequencer at +17.8 ps.
A build that kept the lane hierarchy missed by 50 ps, because four identical
lanes were built once for the tightest place, so the lanes are flattened into
the engine.
