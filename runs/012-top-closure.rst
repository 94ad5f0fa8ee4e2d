The top with registered stream flags, slew repair and its hold stage
===================================================================

The top was rebuilt from the RTL of commit 75f6467 on the partitions of
runs/010, routed, taken through its hold stage and a final patch, and signed
off in full (``make final-top NUM_THREADS=6 ROUTE_THREADS=6``, then ``make
signoff-top NUM_THREADS=8 SIGNOFF_FLAGS=--record``). The scripts are those of
commit 7a67a2b, with the patch stage (``flow/route/top_patch.tcl``) added
after the first sign-off of this run.

What changed since runs/011
---------------------------

* RTL (commit 75f6467): the luma position lags the stream by one clock and
  catches up through the registered accept, as the feature position did, so
  ``s_axis_luma_tvalid`` reaches only TREADY, ``luma_valid`` and
  ``luma_sof``. Both streams register TLAST and TUSER and check the framing
  one clock after the accept. ``cfg_width`` and ``cfg_height`` follow the
  registers between frames (interface table changed).
* Power grid: the M5 strap of a pair that meets a bank's halo goes back
  beside its partner. In the east lane the VDD strap at x 274.45 had met
  bank 3's halo, and the lane's cells drew their current along 4 um of M2
  rail.
* Global stage: drivers of pins over the slew limit on global-route wires
  are sized up, or get a strong buffer.
* Hold stage: a buffer at any input port that meets logic directly; 22 ps
  of extra hold margin on the tiles' scan inputs and 5 ps on other partition
  inputs; buffer chains in the lanes and the north strip for nets across the
  application; the router's DRT-1231 is taken up by routing the pin's net
  again.
* Patch stage: hold buffers and slew repair on the hold stage's extraction.

Slew across the application
---------------------------

The application stands from the core's south edge to the north strip, and
M7, the top's highest layer, runs north. A net from the west half to the
east half therefore goes round the application through the strip, or
through the single track below it, on the lower metals. In runs/011 a BUFx2
drove one load 102 um away through 290 um of wire (M2 91 um, M3 133 um,
M7 47 um) and the load saw 0.90 ns of slew at SS. Sizing on global-route
wires took the count over 320 ps from 223 to 139 pins. Drivers sized up to
BUFx24 still left loads at 0.44 ns, because the wire's resistance, not the
driver, set the slew.

The hold stage now gives each such net a chain of buffers: one every 90 um
down each lane and one at each end of the strip (98 nets, 388 buffers).
After routing, sign-off read 2 pins over the limit, against 206.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (WNS, TNS, endpoints)
     - Hold at FF
   * - Placement, ideal clock
     - +9.1 ps, 0, 0
     -
   * - Tree
     - -14.5 ps, -14.5 ps, 1
     - -0.8 ps
   * - Trunk fit, global route
     - -70.3 ps, -292.3 ps, 9
     -
   * - Global stage, before and after setup repair
     - -73.3 / +5.5 ps; -10.6 ps, -25.9 ps, 4 after slew sizing
     - 408 endpoints under +8 ps
   * - Routed (41 minutes, no violation), extracted, threshold ECO
     - +18.9 ps, 0, 0
     - -5.4 ps, 5 endpoints
   * - Hold stage (174 hold buffers, 484 slew cells, 1,014 nets routed
       again in 35 minutes, no violation)
     - +32.2 ps, 0, 0
     - -5.0 ps, 2 endpoints

Sign-off of the hold stage's result (first sign-off of this run):
setup +32.9 ps at SS, +113.4 ps at TT, +156.0 ps at FF; hold -5.0 ps at FF
(2 endpoints: a tile skid register into a luma register's scan input
behind a new slew buffer, and bank 3's write data into its SRAM); 2 pins
over the slew limit (0.48 and 0.36 ns); static drop 1.87% VDD and 1.93%
VSS; DRC and LVS pass; 13,314 placed cells, 1,943 um2 of cell area,
185.5 mW at TT on the workload. The run failed on these and on the levels
check, whose partition records predated the RTL change::

  SIGNOFF FAIL kpn_top (not signed off): 25 passed; failed: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The ``ir`` failure was the stale pending row of the drop, which now passes.

The two slew misses are nets from the channel between tiles 0 and 2 to the
north strip. The M7 band over tile 0 sends them east along the channel and
up beside the band, 250 um with 50 um on M2 and M3, behind a BUFx24. The
patch stage puts a buffer in the channel at the band's edge (x 119.7), so
that the climb starts there from a fresh driver.

Patch
-----

The patch stage read the hold stage's extraction, buffered 9 hold endpoints
under its margins (13 cells) and gave the two climbing nets their buffers
at the band's edge (2 cells), then routed 26 nets again (43 minutes on 6
threads, no violation). On fresh extraction the flow read setup +31.5 ps at
SS, hold +5.0 ps at FF and +25.2 ps at SS, and no pin over the slew limit.
The final database has 13,329 cells (1,944.5 um2, 2,874 hold buffers) and
503.1 / 385.7 / 322.8 ps of insertion at SS / TT / FF with a spread of
63.5 / 63.9 / 64.4 ps; the partitions' registers come -1.6 to +17.1 ps
(SS) and +17.6 to +44.4 ps (FF) from the top's mean.

Sign-off
--------

The patched top passes every check that applies::

  SIGNOFF PASS kpn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Hold stage (first sign-off)
     - Patch (final)
   * - Setup at SS / TT / FF
     - +32.9 / +113.4 / +156.0 ps
     - +35.2 / +112.3 / +156.5 ps
   * - Hold at SS / FF
     - +24.9 / -5.0 ps (2 endpoints)
     - +25.2 / +5.0 ps
   * - Pins over the slew limit (SS)
     - 2 (worst 0.48 ns)
     - 0 (worst 0.306 ns)
   * - Input ports without a buffer
     - 0
     - 0
   * - Static drop VDD / VSS
     - 1.87% / 1.93%
     - 1.87% / 1.93%
   * - Placed cells, cell area
     - 13,314, 1,943.0 um2
     - 13,329, 1,944.5 um2
   * - Power at TT on the workload
     - 185.5 mW
     - 185.5 mW
   * - DRC, LVS
     - pass, pass
     - pass, pass

The drop is worst at the east lane's south tree tap on VDD (272.8, 35.9)
and below bank 1 on VSS (309.1, 121.0). Against runs/011 the VDD drop fell
from 2.16% and the VSS drop rose from 1.66%; the cause of the rise was not
analysed, and the 2.0% limit leaves 0.07 points on VSS.

Flat timing
-----------

With each partition's parasitics joined to the top's at its pins
(``checks/spef_stitch.py``), every loaded net of the flat netlist is
annotated. ``make check-flat`` on the final databases passes all four
sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Slot path setup / hold
   * - func SS
     - +13.6 ps (inside tile 0)
     - +13.5 ps
     - +129.0 / +178.8 ps
   * - func FF
     - +139.7 ps
     - +5.0 ps
     - +379.1 / +85.9 ps
   * - shift SS
     - +340.7 ps
     - +13.5 ps
     -
   * - shift FF
     - +519.3 ps
     - +5.0 ps
     -

On the hold stage's result the same check had failed at FF on the two
hold misses that sign-off read (-5.0 ps). Flat, the clock reaches the
top's registers with 63.5 ps of spread at SS and all 26,484 registers with
73.6 ps; the banks' SRAMs are clocked 66 to 81 ps ahead of the top's mean
(``make check-clock-top``, which passes in both modes at SS, TT and FF on
the joined parasitics).

The project's other checks on the final databases: ``make check-slvt``
passes (SLVT 13.0%, 5.5% and 7.7% of the cells of kpn_gen, kpn_app and
kpn_top), ``make check-place-top`` passes (30 items, channels 10.82 um, M7
blocked over 33.4% of the die width, six chains of at most 478 flops), and
``make check-spares`` passes for both partitions but fails for the top. Its
spares cover 3.60% of its logic area, yet the east strip's clock tap, trunk
buffer and 22-cell delay chain stand at (401, 213), where the trunk stage
put them after the spares were placed, up to 61.6 um from the nearest spare
(25 cells beyond 30 um). The clean-checkout ``make signoff`` has not run.
