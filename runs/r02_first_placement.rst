First placement on the notched outline
======================================

The first full-size layout ran synthesis, the floorplan with the scan swap,
global placement, the scan stitch and legalization in about 40 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 246.240 x 123.120 um, notch 110.808 x 49.140 um
   * - core area
     - 24,078.8 um²
   * - utilization
     - 54.47% at the floorplan, 55.43% after placement
   * - setup WNS, ideal clocks
     - +7.9 ps, TNS 0
   * - engine region density
     - 46.2% average, 61.1% in the fullest 10 um bin
   * - scan
     - 15 core chains of 569 to 570 flops, one fabric chain of 210

The placer put the accumulator beside the Gram RAMs' channel rather than at
the notch's inner corner, and only the input skid sat at the corner. A trial
with the accumulator and the skid fenced at the corner raised wire length by
3.5% and took WNS from -0.6 to -81 ps, so no fence is applied.

The placed and stitched netlist was proved equal to the RTL in 17 s.

Open after this run: the router's end-of-line rule between the pins on the
notch's edges and the notch itself, and a possible IR hot spot at the
reciprocal unit under the place-and-route tool's default activity (2.4% and
3.1% on VDD and VSS against 0.6% and 0.7% with a uniform 4 W/mm² load). The
sign-off's ir check with the bench's activity decides.
