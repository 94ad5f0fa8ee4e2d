Routed partitions and their sign-off runs
=========================================

Both partitions now run from the netlist to GDS in make (``make final-app``,
``make final-gen``): clock tree, routing with fill, an ECO stage on the
routed database, the final database with its parasitics, GDS and views.
Both partitions were built by the scripts of commit 4992a8f (``make
final-L NUM_THREADS=4 ROUTE_THREADS=5``); the application was signed off at
commit a9e22b1 and the tile at commit 6544189. Between these commits the
partitions' sources and configurations did not change; the GDS script
gained an optional merge of blocks, which a partition does not use.

.. image:: ../doc/images/kpn_app_final.png
   :width: 160

.. image:: ../doc/images/kpn_gen_final.png
   :width: 480

What changed on the way
-----------------------

A trial route of each partition and a full sign-off run of the trial
application found five faults, each mended in the flow or the RTL before
the runs below:

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Finding
     - Cause
     - Fix
   * - ``DRT-0255``, no access to memory pins
     - the memories' pins sat off the M4 tracks
     - memories step by rows until their pins sit on tracks
   * - setup -28.9 ps at SS on the kernel FIFO's gate enables
     - enables decoded from ``krd_west_kernel_valid``, late in the cycle
     - the entry at the write pointer loads while free; enables from flops
   * - 1,466 spare supply pins on no net (grid, ir)
     - ``global_connect`` passes over dont_touch instances
     - flag lifted around it in the final stage; the stage stops on a loose pin
   * - setup -36.3 ps at global route from ``luma_valid``
     - the port's only buffer lay 100 um inside (90 ps, 160 ps of slew)
     - input buffers pulled beside their ports; full global route after repair (``GRT-0228``)
   * - the flow's final report 44 ps kinder than sign-off
     - extraction alone does not reach the timer
     - parasitics read back per corner, constraints read in between

The final figures, from the flow's own report and from sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - kpn_app flow
     - kpn_app sign-off
     - kpn_gen flow
     - kpn_gen sign-off
   * - Die (um)
     - 64.37 x 205.20
     - 64.37 x 205.20
     - 157.25 x 97.20
     - 157.25 x 97.20
   * - Setup WNS at SS
     - +9.4 ps
     - +6.0 ps
     - +5.6 ps
     - +5.6 ps
   * - Hold WNS at FF
     - +3.9 ps
     - +3.2 ps
     - -5.8 ps (12 endpoints)
     - -5.8 ps (12 endpoints)
   * - Insertion at SS / TT / FF
     - 202.8 / 161.5 / 140.9 ps
     - 202.8 ps latency, 33.3 ps skew
     - 234.1 / 180.9 / 153.6 ps
     - 234.1 ps latency, 42.0 ps skew
   * - Utilization
     - 52.08%
     - 52.08%
     - 50.54%
     - 50.54%
   * - Placed cells
     - 24,617
     - 24,617
     - 42,166
     - 42,166
   * - Hold buffers, threshold swaps
     - 2,671, 65
     -
     - 1,980, 25
     -
   * - Router violations
     - 0
     - routing and DRC pass
     - 0
     - routing and DRC pass
   * - Power, static drop
     -
     - 33.4 mW, 0.52% (3.6 mV)
     -
     - 26.8 mW, 0.76%

Each drop is measured with the partition fed only where the top's M7
straps cross its M6 pins (282 points a net on the application, 380 on the
tile, from ``make feed-points``). On the plan's M6 grid (0.288 um every
4.32 um) the tile dropped 1.68% this way against its 1.0% share, since 86 um
of its width under the reserved band is fed sideways along M6, and 0.27% when
fed over every pin. Its M6 is now 0.544 um every 2.16 um. The application's
feed points were taken on the placed top before the application grew by
0.43 um; the generator now stops on that outline until the top is placed
again.

Sign-off verdicts::

  SIGNOFF PASS kpn_app: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL kpn_gen (not signed off): 25 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tile's two failures stand in ``signoff/pending``:

* slack: hold misses by up to 5.8 ps at FF on 12 scan paths, each a flop's
  output wired straight to a neighbour's scan input, where the capturing
  flop's clock comes 39 ps later. The threshold ECO cannot slow a launching
  flop whose other paths bind setup; a hold buffer on each scan input needs
  a routed ECO, which is not part of the flow yet. The same misses count in
  shift mode. A trial of one, outside the flow, put a BUFx2 before each of
  the 23 scan inputs within 3 ps of a miss, routed globally in incremental
  mode with the touched nets' wires removed, and kept every other wire; the
  detailed router's first pass left 178 violations, at about 20 minutes a
  pass on 3 threads, and the trial was stopped at its one-hour limit.
* rtl: 208 of 5,014 registers' next states are not shown equal to the RTL.
  Synthesis names the 450 bits of the projection's accumulator array
  (25 words of 18 bits) as ``accumulator[0][0]`` to ``[287]`` and
  ``accumulator[1][0]`` to ``[161]``, so 119 of them find no RTL partner.
  Whether that explains every unproved point, including 17 bits of
  ``projection.product[1]`` shown to differ, is not known yet. 47 RTL
  registers (softmax exponents and held taps, one tile's logits) are
  unpaired too and are not analysed yet. The final netlist is proved equal
  to the synthesized one (equiv), and the bench passes on it (gatesim).

The die grew from 63.94 to 64.37 um in width, since the floorplan sizes the
core from the synthesized cell area for 52% and the kernel FIFO change
added 31 cells. The first record of ``runs/signoff.csv`` comes from this run.

Hold at routing
---------------

The ECO stage (``flow/route/eco.tcl``) times the routed database on its
extracted parasitics, one corner a session as sign-off does, and swaps
threshold flavours where setup or hold misses by the margin of 5 ps,
without moving a wire. On the application it took hold at FF from +0.3 to
+3.9 ps (under the 5 ps margin before) for 65 swaps, and setup at SS from
+10.3 to +9.4 ps.

Clock check
-----------

``make check-clock-gen check-clock-app`` on the final netlists and
parasitics passed in all 12 sessions (two levels, two modes, three
corners). The constraints set no clock-path slew limit and the
specification no bar for insertion or skew, so these are figures:

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion mean SS / TT / FF
     - Skew SS / TT / FF
     - Memories ahead of the mean, FF to SS
     - Worst clock-path slew
   * - kpn_gen
     - 234.1 / 180.9 / 153.6 ps
     - 42.0 / 35.2 / 32.2 ps
     - 70.5 to 93.7 ps
     - 81.0 ps at SS
   * - kpn_app
     - 202.8 / 161.5 / 140.9 ps
     - 33.3 / 28.0 / 28.8 ps
     - 46.2 to 85.6 ps
     - 84.8 ps at SS

The specification asks for the memories about 60 ps early; the tile's
preset memory is up to 34 ps earlier than that at SS, and sign-off finds
no hold miss at its inputs.

