Final partitions and their sign-off runs
========================================

Both partitions were built again by the scripts of commit 5d8b2c2 (``make
final-gen NUM_THREADS=4 ROUTE_THREADS=5``, ``make final-app NUM_THREADS=4
ROUTE_THREADS=4``) and signed off on the files of commit 5d8b2c2 (``make signoff-gen
signoff-app NUM_THREADS=4 SIGNOFF_FLAGS=--record``), with the tile's
earlier rows taken out of ``signoff/pending``; commit 1bceb5c after it
changed only the top's files. The application passes; the tile
fails one item, its static drop on VSS.

.. image:: ../doc/images/kpn_app_final.png
   :width: 160

.. image:: ../doc/images/kpn_gen_final.png
   :width: 480

Register names in the tile
--------------------------

The RTL check of the tile's first sign-off run left 208 of 5,014 registers
unproved. Two causes were found in its list of points:

* Synth's memory passes folded the projection's unpacked arrays
  (``accumulator`` and ``product``, 25 words each) into two wide words and
  named the flops after those, so that ``product[1][0]`` of the netlist was
  another bit than the RTL's, and the check reported 17 bits as different.
  The exponent table's address register (``level``) was pulled behind the
  table, whose output register then carried the name ``mantissa``.
  Synthesis of the tile now maps arrays and tables to flops and logic before
  those passes (``MAP_MEMORIES_EARLY`` in ``flow/synth.mk``). The
  application's and the top's netlists were compared byte for byte with
  and without the setting and left without it.
* With the names restored, 89 registers still differed, all behind 11 RTL
  registers that synthesis removes because their next state is a constant
  one: the upper bits of the tap numbers that a compare group cannot change
  and the reciprocal's leading bit. They are listed under ``[[retimed]]`` in
  the tile's configuration, so that what they feed rests on the check's
  random runs.

On the new netlist the RTL check passed with 596 of 15,371 points on
random cycles (the multipliers). The tile's synthesized cell count fell
from 36,557 to 36,113, since the merged words had kept unused bits, and its
core from 155.09 to 153.79 um in width.

Hold and slew on the routed database
------------------------------------

A sign-off run of the rebuilt tile before any new stage failed twice::

  fail hold/func/FF: -0.00048 ns (at least 0), projection.product[8][3]_reg/QN to projection.finish[3].tap[8].load.logit[5]_reg/SI
  fail slew/func/FF: 5 pins over; worst _52967_/A2 0.3218 ns (at most 0.32)

The five pins hang on one net that a BUFx10 drives to 55 loads. A hold
stage (``flow/route/hold.tcl``) now follows the threshold ECO. It reads the
routed database with its extracted wires, upsizes the driver of any pin
within 5% of the slew limit, puts a BUFx2 before every endpoint under +8 ps
at FF (+3 ps at SS and TT) while the setup slack there stays above +3 ps,
legalizes only the changed cells, routes the changed nets again
(incremental global route, then detailed route) and refills. On the
application its buffers and the router's detours cost setup (+9.4 to
-9.0 ps at SS), so a tune stage (``flow/route/tune.tcl``) swaps threshold
flavours once more before the final stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - kpn_gen
     - kpn_app
   * - Endpoints under the margin
     - 179 (scan inputs but a few)
     - 272
   * - Hold buffers added
     - 180
     - 270
   * - Drivers upsized for slew
     - 1 (``place3493``, BUFx10 to BUFx24)
     - 0
   * - Nets routed again
     - 361
     - 465
   * - Detailed route
     - 47 min, 5 threads, 316 to 0 violations
     - 36 min, 4 threads, 335 to 0 violations
   * - Setup at SS, flow, before / after hold / after tune
     - +13.8 / +13.8 / +13.8 ps
     - +9.4 / -9.0 / +5.5 ps (44 swaps)
   * - Hold at FF, flow, before / after
     - -0.5 / +6.3 ps
     - +3.9 / +6.2 ps

The first attempt at the stage kept every other net's wires as fixed
special shapes, so that the router would see only the changed nets; its
router reached no violation but OpenROAD crashed while writing the access
points back (``drt::io::Writer::updateDbAccessPoints``). The stage now
lets the detailed router revisit the whole block, which took 36 to 47
minutes.

The upsized buffer did not bring every pin within the 5% margin (13 pins
stay between 304 and 320 ps at FF); sign-off finds none over the limit.

Sign-off
--------

Verdicts::

  SIGNOFF PASS kpn_app: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL kpn_gen (not signed off): 26 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - kpn_gen
     - kpn_app
   * - Die / core (um)
     - 155.95 x 97.20 / 153.79 x 95.04
     - 64.37 x 205.20 / 62.21 x 203.04
   * - Utilization
     - 50.60%
     - 52.23%
   * - Placed cells / hold buffers
     - 41,671 / 2,075
     - 24,887 / 2,941
   * - Setup at SS (WNS, TNS)
     - +13.8 ps, 0
     - +2.1 ps, 0
   * - Hold at FF
     - +6.3 ps
     - +5.4 ps
   * - Clock latency / skew
     - 235.7 / 55.5 ps
     - 202.8 / 33.9 ps
   * - Power at TT, workload
     - 26.7 mW
     - 33.4 mW
   * - Static drop, worst rail
     - 1.88% (VSS), limit 1.0%
     - 0.52%

The RTL check of the tile passed on the final netlist, with the
multipliers' points on random runs.

The tile's drop sits on one rail::

  fail drop/VSS: 1.8834 % (at most 1), 13.2 mV at spare_g30_flop_0 (8.127, 46.44)

The rail at y = 46.44 um is the top rail of the last row under the
memory's halo. The core M5 straps end on it, at the halo's edge, so
pdngen sets no via there, and the rail is fed only from x = 36.7 um, past
the memory (the power grid databases of both tile builds hold no VSS via
at that height west of it). The earlier tile had the same hole and read
3.9 mV there, under a lighter load. The fix is in the grid, a strap end or
a row of vias below each macro halo, and so needs a new tile layout. The
item stands in ``signoff/pending``.

Feed points
-----------

The feed points of both partitions were generated again from the top's
grid, placed with the final outlines (``make feed-points``): the tile is
1.30 um narrower, which moved the die to 469.15 x 221.40 um and shifted
the crossings of the top's M7 straps with the partitions' M6 pins.
