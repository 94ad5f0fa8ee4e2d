First routes of the top
=======================

The top was taken through its clock tree, routing, fill and GDS on the
partitions' trial views (routed by the same scripts before the grid and
FIFO changes of runs/006), in a build area of its own. It routed with no
violation but is far from timing, and no sign-off run of the top exists.

Pin access
----------

The first detailed route stopped with ``DRT-0073`` on partition pins
(``u_app/cfg_height[0]``, ``u_gen0/clk``) and ``DRT-0206`` on bank pins:
the blocks sat half a track (0.024 um) off the top's M4 and M5 tracks. The
floorplan now moves each tile, the application and each bank by the least
step that puts all its signal pins on the tracks, and stops if one stays
off. With that, detailed routing went 2,328, 221, 77 and then 0 violations
in 38 minutes on 6 threads.

Clock tree
----------

The tree builder alone laid the clock across the partitions, where M1 to M6
are blocked and M7 runs north to south under the reserved bands, so the
routed wires detoured: insertion rose from 517 to 682 ps at SS after global
routing and the top's registers spread over 348 ps. The tree is now a
placed trunk from the port along the north strip, down the lanes beside the
banks and into the tile channels, with tap buffers and delay chains that
put each partition's clock pin at its view's insertion delay and the banks
60 ps early.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder alone, global route
     - Placed trunk, global route
     - Placed trunk, routed and extracted
   * - Setup at SS
     - -878 ps
     - -344.5 ps (241 endpoints)
     - -355.6 ps (142 endpoints)
   * - Hold at FF
     - -302 ps
     - -21.7 ps (147 endpoints)
     - -52.4 ps (815 endpoints)
   * - Insertion at SS
     - 682 ps
     - 509 ps
     - 402 ps
   * - Spread of the top's registers at SS
     - 348 ps
     - 121 ps
     - 161 ps
   * - Partition registers against the top's, SS
     -
     - -71 to +54 ps
     - -61 to +121 ps

Open
----

* The balance is set on the clock wire estimate at placement and does not
  survive routing: the west tiles end early, the east tiles and the
  application late. It has to be judged and set again on global-route
  wires.
* The worst setup paths end at the clock-gate enables of the feature
  stage (``u_features.tile[1].gate.icg/ENA``, -356 ps), whose gates are
  clocked early by the depth of their own trees while the enables cross the
  die.
* The ECO stage was not run on the top, so nothing repaired hold after the
  tree stage.
* No top GDS, drop or sign-off run on the partitions of runs/006 exists;
  the flat timing and clock checks (``make check-timing``) wait for it.
