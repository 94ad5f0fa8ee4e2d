The top on the new RTL and the mended views
===========================================

The top was built on the partitions of runs/010, with their mended views,
from the RTL of commit 2d675cd and the scripts of commit 9f0ad5e (``make
final-top NUM_THREADS=6 ROUTE_THREADS=6 TOP_FINAL_INPUT=eco``), and signed
off in full (``make signoff-top NUM_THREADS=8 SIGNOFF_FLAGS=--record``).
The hold stage was left out of this run for time: the first routing stage's
session did not exit after writing its database, and stopping it made make
delete the database, so routing had to run again.

What changed since runs/009
---------------------------

* RTL (commit 2d675cd): the feature credit count is split into a send
  count beside the buffer and a take count beside each tile, each partition
  gets its own reset flop, and the feature position registers catch up
  through a registered accept.
* The partition views carry their wires (runs/010). The top's tree is
  balanced to insertion delays of 243 ps (tile) and 226 ps (application)
  at SS, against 202 and 146 ps before.
* Placement holds the feature credit registers in a block between the west
  banks during global placement (``flow/pnr/kpn_top.tcl``). Without it,
  tile 3's count went beside tile 3 and the credit loop missed setup by
  421 ps on global-route wires.
* A stage on global-route wires (``flow/route/top_global.tcl``) splits long
  nets on the placement estimate with slew and capacitance margins, then
  repairs setup on global-route wires in a bounded number of moves.
* The tiles' scan ports stand above the tile strips outside the M7 bands,
  and APB above the west lane. Over the band, the scan wires to tile 2
  missed setup by up to 190 ps; APB over the band drew the register file
  there, and global routing overflowed.
* M7 carries two strap pairs in each 10.8 um, with the feed points where
  they were.

Two placements were tried and dropped. A block of the luma stage's
registers at the west port crowded the channel's mouth (the feature
buffer's paths missed setup by 733 ps at global route), and with APB over
the west tile's band global routing kept 24,648 overflows after five
iterations.

Results
-------

The die is 469.15 x 221.40 um with 12,770 cells of its own (2,613 hold
buffers from the tree stage); routing took 54 minutes on 6 threads and
ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (WNS, TNS, endpoints)
     - Hold at FF
   * - Placement, ideal clock
     - -36.9 ps, -621 ps, 49
     -
   * - Tree
     - -111.0 ps, -4,887 ps, 51
     - -0.3 ps
   * - Trunk fit, global route
     - -185.3 ps, -10,505 ps, 96
     - -8.8 ps
   * - Global stage, before and after repair
     - -228.2 / -158.2 ps, -7,752 ps, 62
     - 86 endpoints under +8 ps
   * - Routed, extracted, after the threshold ECO (31 swaps)
     - -159.2 ps, -7,331 ps, 53
     - -3.3 ps, 2 endpoints

On extracted wires the top's registers have 500.1 / 383.6 / 321.0 ps of
insertion at SS / TT / FF with a spread of 53.7 / 46.2 / 43.3 ps. The
partitions' registers come -5.8 to +12.2 ps (SS) and +25.5 to +34.8 ps (FF)
from the top's mean.

Every setup miss but one is the luma stream's TVALID (52 endpoints): it
selects the next state of the luma stage's position, geometry and credit
registers (49 bits), and arrives 380 ps into the clock. The other is
``s_axis_feat_tlast`` into the feature stage's framing flag (-35.8 ps).

Sign-off
--------

The run read the ``signoff/pending`` of runs/009, so its rows for the
capacitance and port-skew items, which no longer fail, were reported as
rows to remove; ``signoff/pending`` now holds the rows of this run.
Lock, size, structure, design, crossings, parasitics, corners, grid,
equivalence, constraints, exceptions, placement, SDC, routing, RTL, bench,
gate-level simulation, power, coverage, macros, mutants and LVS pass.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Finding
   * - slack
     - setup -161.5 ps at SS (53 endpoints), -56.0 ps at TT, -2.8 ps at
       FF, all but one on ``s_axis_luma_tvalid``; hold -2.1 ps at SS
       (``scan_in[53]`` into the APB chain) and -3.3 ps at FF (2
       endpoints), in both modes
   * - electrical
     - 206 pins over the 320 ps slew limit at SS (worst 0.90 ns) on
       die-crossing nets such as the staged feature beat to tile 3's skid
       registers, in both modes; ``scan_in[53]`` meets logic with no
       buffer
   * - clocks
     - only the two stale port-skew rows
   * - ir
     - VDD 2.16% against 2.0% at bank 3's clock delay chain in the east
       lane (273.9, 85.1); VSS 1.66%. The lane's rows between the
       application and bank 3 have one M5 strap pair and no feed point, so
       the doubled M7 did not lower the drop there
   * - levels
     - only the stale row for the tile's drop, which now passes

DRC of the merged GDS passes (46 minutes of the run) and LVS passes.
The verdict::

  SIGNOFF FAIL kpn_top (not signed off): 24 passed; failed: slack, clocks, electrical, levels; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing
-----------

``make check-flat`` (every partition's netlist and parasitics under the
top's) failed in all four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -146.3 ps, 53 endpoints (luma TVALID)
     - -2.1 ps, 1 endpoint (``scan_in[53]`` into the APB chain)
   * - func FF
     - -13.3 ps, 40 endpoints (luma TVALID)
     - -17.1 ps, 7 endpoints (scan inputs into each tile's first spare flop)
   * - shift SS / FF
     - +290.7 / +438.0 ps
     - -2.1 / -17.1 ps, as in function mode

The hold miss into the application's kernel FIFO (-32.5 ps in runs/009) is
gone with the mended views. The slot path meets: setup +126.4 ps at SS
(``u_app/kernel_read.krd_east_column[0]_reg`` to ``u_bank1.sram.memory/we_in``)
and hold +73.2 ps at FF. The check still reports drivers whose parasitics
are only partly annotated (907 in the top, 224 in each tile, 67 in the
application): these are the nets that cross a partition's edge, of which
the top's SPEF holds one part and the partition's the other; this is not
analysed further, and the check fails on it.

What is left
------------

* Register the luma stream's TVALID, TLAST and TUSER as the feature
  stream's are, and the feature TLAST into its framing flag. The luma
  change is written and passed the top's unit test and bench outside this
  run (latency stays at 9 clocks); it needs a new top.
* Repair slew after routing on the die-crossing nets.
* Run the hold stage to the end.
* Feed the east lane's rows: a strap pair in the lane beside the banks,
  or the lane's clock buffers away from the bank corners.
