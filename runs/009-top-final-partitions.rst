The top on the final partitions
===============================

The top was built on the partitions of runs/008 by the scripts of commit
1bceb5c (``make final-top NUM_THREADS=6 ROUTE_THREADS=6``) and signed off
in full at commit 7a9fe74 (``make signoff-top NUM_THREADS=8
SIGNOFF_FLAGS=--record``). It routes with no violation and streams to GDS
with the partitions merged, but misses setup and hold.

.. image:: ../doc/images/kpn_top_final.png
   :width: 640

What changed since the trial route
----------------------------------

* The RTL of commit 6447b95 removed the die-crossing paths of the trial:
  the feature clock-gate enables (-355.6 ps), ``pw_address`` to the tiles
  (-252.6 ps) and ``feat_ready`` to ``feat_valid`` (-207.7 ps).
* The trial's extracted clock figures were wrong: read_spef had dropped the
  parasitics of 1,001 trunk, tap and delay nets (STA-1652) whose names
  equalled their drivers'. With the nets renamed, no STA-1652 remains.
* The trunk's delay chains are fitted to SS and FF together, refitted on
  global-route wires in a stage of their own (``flow/route/top_trunk.tcl``),
  and hold is repaired at the tree stage with a 15 ps margin.
* The top's legalizer may move a cell up to 400 rows (DPL-0036 on one
  register in the lane beside bank 1 with the final outlines).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Global route
     - Routed, extracted, after the threshold ECO
   * - Setup at SS (WNS, TNS, endpoints)
     - -75.0 ps, -2,990 ps, 73
     - -296.6 ps, -2,684 ps
     - -203.7 ps, -2,025 ps, 61
   * - Hold at FF (WNS, endpoints)
     - -1.1 ps
     - -8.2 ps, 26
     - -15.3 ps, 32
   * - Insertion of the top's registers, SS / TT / FF
     - 513.0 / 398.3 / 336.7 ps
     -
     - 444.5 / 341.6 / 286.7 ps
   * - Spread of the top's registers, SS / FF
     - 74.2 / 54.3 ps
     -
     - 68.2 / 72.8 ps
   * - Partition registers against the top's, SS / FF
     - -15.6 to +12.7 / -11.8 to +9.8 ps
     -
     - +16.5 to +36.7 / +7.4 to +28.5 ps

The die is 469.15 x 221.40 um with 12,240 cells of its own (2,631 hold
buffers); routing took 51 minutes on 6 threads and ended with no
violation.

The worst setup paths are the feature stage's credit loop
(``u_features.taken[1]`` to ``tile[1].in_flight`` and ``send``, -203.7 ps):
the counter of the far east tile was placed beside that tile while the drain
logic sits beside the buffer in the west, so the loop crosses the
application twice. The partition reset (``u_reset.core_n_reg`` to
``u_gen1/rst_n``), the preset copies and ``s_axis_feat_tvalid`` into the
position counters follow. These call for RTL changes (the credit count
beside the buffer with only flops facing the tiles, a kept reset copy for
each partition, a registered TVALID) and a placement region for the credit
logic. Hold misses at FF are short scan paths between taps; the top has no
hold stage after routing yet.

Sign-off
--------

Verdict::

  SIGNOFF FAIL kpn_top (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Bench, gate-level simulation, RTL and equivalence checks, crossings, grid,
routing, LVS and DRC of the merged GDS pass (DRC took 39 minutes of the
run's 40). The failures, each now a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Finding
   * - slack
     - setup -203.7 ps at SS (61 endpoints), -51.5 ps at TT; hold -15.3 ps
       at FF (32 endpoints), in both modes
   * - electrical
     - 380 pins over the 320 ps slew limit at SS. 244 of them hang on the
       one tie-low cell of the synthesized netlist (16.8 ns): the placement
       stage's tie repair looks for the R flavour of the tie cell, and the
       netlist has the L flavour, so the net was never split. The others
       are die-crossing nets that no repair after global routing buffered
       (up to 0.94 ns). One flop output drives 46.8 fF against 46.1 fF.
   * - clocks
     - port skew 42.6 ps at TT and 46.4 ps at FF against 42.1 ps, on one
       register of the preset write
   * - ir
     - VDD drop 2.14% against 2.0% at the east tree tap buffer
   * - structure
     - 19 constant outputs and 9 unread inputs not yet listed; they are
       listed now with their reasons (upper bits of the 16-bit luma buses,
       word-aligned addresses, the zero bits of the identity register,
       PENABLE), and a structure run on the same database passes
   * - levels
     - the tile's own run fails its VSS drop

The total power is 184.6 mW at TT on the workload, of which the memories
take 177.9 mW as the specification states their power.

Flat timing
-----------

``make check-flat`` (the project's flat timing of the top with every
partition's netlist and parasitics, ``checks/flat_timing.tcl``) failed in
all four sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
   * - func SS
     - -203.7 ps, 119 endpoints
     - -25.4 ps, 309 endpoints
   * - func FF
     - +28.5 ps
     - -32.5 ps, 1,661 endpoints
   * - shift SS / FF
     - as in function mode
     - -25.4 / -32.5 ps

The slot path (the application's read position to a bank's write enable)
meets in flat timing: setup +28.4 ps at SS and hold +130.8 ps at FF, from
``u_app/kernel_read.krd_east_column[0]_reg`` to ``u_bank1.sram.memory/we_in``.

The worst hold paths cross into the application:
``u_east_return.kernel[125]_reg`` to ``u_app/kernels.store[6].content[125]``
(-32.5 ps at FF), which the application's timing view does not show to the
top's own timing. The check also reports drivers whose parasitics are only
partly annotated (905 in the top, 224 in each tile, 67 in the
application); that is not analysed yet. The clock check of both final
partitions (``make check-clock-gen check-clock-app``) passed in all 12
sessions: tile insertion 235.7 / 182.5 / 155.2 ps at SS / TT / FF with a
skew of 55.5 ps at SS, application 202.8 / 161.5 / 140.8 ps with 33.8 ps.
