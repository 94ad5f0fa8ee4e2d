First synthesis and the multiplier count
========================================

The first synthesis of every level at full size mapped to ASAP7 LVT with
SLVT where a path needed it (``flow/synth/synth.tcl``, SS libraries, ideal
clocks).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SLVT
     - Estimate
   * - kpn_gen, 25 multipliers, delay-optimal ABC script
     - 39,724
     - 4,260
     - 15.6%
     - 24,000
   * - kpn_gen, 25 multipliers, default script at 600 ps
     - 36,009
     - 4,819
     - 13.2%
     - 24,000
   * - kpn_gen, 20 multipliers, default script at 600 ps
     - 31,517
     - 4,386
     - not recorded
     - 24,000
   * - kpn_app
     - 20,246
     - 3,970
     - 7.9%
     - 20,000
   * - kpn_top, own cells
     - 5,898
     - 1,897
     - 5.0%
     - 10,000

The tile is 50% over its estimate whichever multiplier count is chosen. Its
cells go to the projection (13.2k), the exponent lanes (8.5k), the normalize
lanes (7.2k), the softmax registers and sums (3.7k) and the maximum tree
(3.3k). The softmax is already shared over the four clocks of a pixel, with
7 exponent and 7 normalize lanes, because 25 parallel lanes would add about
30k cells.

``MULTIPLIERS`` stays at 25. At 20 the tile is 31.5k cells, nearer the
estimate but still 31% over it, and synthesis misses the period by 82 ps on
the lane operand multiplexers, which needs two more stages (about 900
flops). It also gives up the specification's one pixel per clock within a
row, which is what 4K120 needs. Both counts lie well inside the locked bar
of 48,000 cells a tile.

The default ABC script at 600 ps replaced the delay-optimal script for the
tile: 3,700 fewer cells and still met before placement (+32.6 ps).
