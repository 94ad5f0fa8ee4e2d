Partitions on the mended grid, and views with wires
===================================================

Both partitions were rebuilt from their power grid by the scripts of commit
3ad22ef (``make final-gen NUM_THREADS=4 ROUTE_THREADS=5``, ``make final-app
NUM_THREADS=4 ROUTE_THREADS=4``); their synthesis and floorplans did not
change. Their timing views were written again by the script of commit
a57becd, and both were signed off with the feed points of the top's new
grid (``make signoff-app`` at commit c87aa45 and ``make signoff-gen`` at
commit 4795a07, ``NUM_THREADS=4 SIGNOFF_FLAGS=--record``).

.. image:: ../doc/images/kpn_app_final.png
   :width: 160

.. image:: ../doc/images/kpn_gen_final.png
   :width: 480

What changed
------------

* The tile's VSS drop of 1.88% came from one rail. The core M5 straps
  stopped where the memory's halo begins, which is exactly the VSS rail of
  the row below the halo, so pdngen set no M2 to M5 via on that rail west of
  the first strap beside the memory (x = 36.7 um). The core grid now stops
  half a row inside the halo above and below a macro
  (``flow/pnr/pdn.tcl``). A probe of the new grid shows a via on that rail
  under every strap from x = 2.1 um on.
* The placement's tie repair named the first tie flavour in the libraries
  (R), while synthesis had used the L flavour, so no tie net was ever
  split. ``flow/pnr/place.tcl`` now repairs each tie master that the netlist
  holds: 10 ties were added in the tile, 104 in the application (one
  tie-low net had 104 loads), and the top's net of 244 loads is split too.
* ``corner_slack`` reported the first path group's slack, not the worst
  one. At the top that was the APB clock's (+316 ps).
* The timing views had no wires. ``flow/route/abstract.tcl`` ran
  extract_parasitics and wrote the views without reading the result back,
  so the timer saw pin loads only. The views now read the final stage's
  SPEF. On the signed-off partitions of runs/008 that changed the insertion
  delay at SS from 202 to 257 ps (tile) and from 146 to 216 ps
  (application), and the hold constraint of the application's kernel inputs
  at FF by about +40 ps. That difference is the flat check's -32.5 ps of
  hold into the kernel FIFO, which the top's run on the old views had not
  seen (runs/009). The top of runs/009 was therefore balanced and signed off
  against wrong views.
* The top's M7 carries two strap pairs in each 10.8 um, so each partition
  has twice the crossing points where it is fed (564 a supply in the
  application, 676 in the tile). The top's own feed points stay where they
  were (see runs/011).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - kpn_gen
     - kpn_app
   * - Die, core (um)
     - 155.95 x 97.20, 153.79 x 95.04
     - 64.37 x 205.20, 62.21 x 203.04
   * - Utilization (routed)
     - 50.57%
     - 52.45%
   * - Placed cells, hold buffers
     - 41,612, 2,008
     - 25,281, 3,227
   * - Setup at SS, flow after the tree / final
     - +6.4 / +13.5 ps
     - -26.1 / +7.9 ps
   * - Hold at FF, flow after the ECO / final
     - -25.3 / +7.4 ps
     - +1.0 / +7.6 ps
   * - Sign-off setup at SS, hold at FF
     - +13.5 ps, +7.4 ps
     - +5.4 ps, +7.0 ps
   * - Static drop, VDD / VSS
     - 0.74% / 0.85%
     - 0.51% / 0.38%
   * - Power at TT
     - 26.6 mW
     - 33.6 mW
   * - Insertion at SS / TT / FF, skew at SS
     - 235.2 / 181.9 / 154.6 ps, 37.9 ps
     - 206.1 / 163.7 / 142.6 ps, 39.7 ps
   * - Router violations (route, hold stage)
     - 0, 0
     - 0, 0
   * - Runtime, cts / route / hold (min)
     - 16 / 75 / 41
     - 9 / 44 / 41

Insertion and skew come from ``make check-clock-gen check-clock-app``, which
passed in all 12 sessions.

Sign-off
--------

::

  SIGNOFF PASS kpn_app: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS kpn_gen: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile's first run on the rebuilt layout failed one item only: its drop,
now 0.85% on VSS, had left the pending row ``kpn_gen:ir:drop/VSS`` with
nothing to cover, and sign-off asks for such a row to be removed. The row
was taken out of ``signoff/pending`` (commit 4795a07) and the run repeated.
Both partitions now pass sign-off. Their cell bars, equivalence, crossings,
gate-level simulation, DRC and LVS pass in the same runs.
