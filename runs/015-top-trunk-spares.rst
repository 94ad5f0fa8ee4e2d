Spares along the top's clock trunk, and the partitions' view derate
===================================================================

The top was rebuilt from its floorplan with spare cells that also cover
the clock trunk (commit afb5a6f), then patched again after flat timing
found a hold miss that the flow had read as met (commit ba9a086). The
partitions are those of runs/010. Commands: ``make final-top``, then
``make signoff-top SIGNOFF_FLAGS=--record``, ``make check-spares-top`` and
``make check-timing``, at the pinned thread counts (top 6).

Spares over the trunk
---------------------

The spare stage covers every logic cell of the placement within 25 um, but
the tree stage adds its trunk buffers, taps and delay chains later. In
runs/014 the node above the east tiles stood where placement had put no
logic, and its branch stood up to 61.6 um from a spare. The top's settings
now derive the trunk nodes from the floorplan (``trunk_nodes`` in
``flow/pnr/kpn_top.tcl``, which the tree stage uses too), and the spare
stage covers 235 points every 5 um along the trunk's wires as if they were
logic cells::

  Spare cover: 235 points along the clock trunk
  Spare grid: pitch 35.4 um, 50 groups and 2 to cover the rest, 1 units a group, reach 25.0 um

The two new groups stand in the north strip, g51 at (369.5, 220.2) and
g50 at (399.3, 213.4). The east strip's tap now clocks three spare flops
(g49, g50, g51) through a chain of 20 delay buffers. A first version
covered the nodes alone; the tree stage then put that chain at the middle
of its registers, 29.3 um from the nearest spares, and it was replaced
before routing.

The partitions' views carry the late derate
-------------------------------------------

After the patch stage of the first build, the flow read +4.5 ps of hold
at FF, and the top's sign-off passed its slack check, but the project's
flat check failed::

  flat: FAIL ff func hold wns -1.2 ps, tns -2.8 ps, 3 failing endpoints

The three endpoints are bank 1's write registers behind tile 1's kernel
outputs. For the same path the tile's view gives 190.6 ps from its clock
pin to ``kern_data[78]`` at FF, and the flat netlist 181.9 ps, a ratio of
1.048. A view is written from the partition's own constraints, so every
arc carries the late derate of 1.05, and the top derates it again (0.95
early). The views are therefore about 5% slow for the top's hold checks on
partition outputs and 5% pessimistic for its setup checks.

The patch stage now times the partitions' arcs early with 0.95 / 1.05.
Timed that way, the three endpoints read -2.2, -2.1 and -1.8 ps, about
1 ps below the flat figures. The patch then buffered 61 endpoints (84
cells) instead of 13. The views themselves, the hold stage and the
sign-off configuration are unchanged: sign-off times the top on the views
as given, so its hold figure on partition outputs stays optimistic and the
flat check is what judges them.

Slew across the application
---------------------------

The same first sign-off failed electrical on one pin::

  fail slew/func/SS: 1 pins over; worst place1308/A 0.6129 ns (at most 0.32)

A BUFx24 in the west gap, which the patch had sized up from BUFx16f,
drove one load 116 um away in the east gap. The net went round the
application through the strip. The patch now gives such nets the hold
stage's strip repeaters after its sizing; it put 10 buffers on three nets,
two of which it had left alone before.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/012
     - First build (patch of runs/012)
     - Final (patch of ba9a086)
   * - Farthest cell from a spare
     - 61.6 um, 25 cells beyond 30 um
     - 25.6 um
     - 25.6 um
   * - Spare groups, share of logic area
     - 52, 3.60%
     - 54, 3.73%
     - 54, 3.71%
   * - Setup at SS (flow)
     - +31.5 ps
     - +28.4 ps
     - +28.2 ps
   * - Hold at FF (flow, views as given)
     - +5.0 ps
     - +4.5 ps
     - +4.5 ps
   * - Flat hold at FF
     - +5.0 ps
     - -1.2 ps (3 endpoints)
     - +4.5 ps
   * - Flat setup at SS
     - +13.6 ps
     - +13.6 ps
     - +13.6 ps
   * - Pins over the slew limit (sign-off)
     - 0
     - 1 (0.61 ns)
     - 0
   * - Placed cells, hold buffers
     - 13,329, 2,874
     - 13,390
     - 13,456, 2,971
   * - Static drop VDD / VSS
     - 1.87% / 1.93%
     - 1.87% / 1.93%
     - 1.87% / 1.93%

The flat slot path reads +119.9 ps setup at SS and +68.9 ps hold at FF.
The first build's sign-off was stopped after its electrical failure and
is not recorded.

What was not done
-----------------

* The views are still written with the derate. Writing them without it
  would let the hold stage and sign-off time partition outputs correctly,
  but changes every stage of the top.
* The hold stage times partition outputs on the views as given, and only
  the patch corrects them.

Clean checkout
--------------

``make -j2 signoff`` started at 00:50 in a fresh clone of commit 3659d1e
with an empty build folder and no HOME of its own. The clone was moved to
each later commit of this run before the stages that read its changes: the
top's settings and tree script (afb5a6f) and ``make signoff``'s order
(ff1345a, ae88710) before the top's floorplan, and the patch (ba9a086)
before the top's patch stage. None of these touch the partitions' stage
keys. The run was stopped once, at 03:18 after both partitions had reached
GDS, and resumed on ae88710 so that the top is built beside the
partitions' sign-off runs; those two runs started again from the
beginning.

Both partitions pass sign-off::

  SIGNOFF PASS kpn_app: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kpn_gen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile came out with the final database and netlist of runs/010, byte
for byte. The application did not: its placement stage mirrored 4,197
cells against the recorded 4,196, and every stage after it differs. The
rebuilt application reads setup +4.6 ps at SS (record +5.4 ps), hold
+6.9 ps at FF (+7.0 ps), 3,764.6 um2 of cells (3,759.4 um2), 33.6 mW and
0.51% / 0.38% drop. The mirroring step is therefore not repeatable at a
fixed thread count, and the top of this run stands on a slightly different
application than the top above. Its result was not in when this record
was written.
