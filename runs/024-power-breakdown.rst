Power breakdown of release 1.0 and the memory clock gates
=========================================================

Release 1.0 was rebuilt from commit 2492571, whose design and flow are
those of f9a5c1e, in an empty folder with the pinned thread counts:
``make -j4 final-gen final-app``, then ``final-top`` beside ``signoff-gen``
and ``signoff-app``. The partitions repeat runs/023 exactly: kpn_gen 41,612
placed cells with 2,008 hold buffers, kpn_app 25,356 with 3,301, the same
slack, and SIGNOFF PASS with 28 checks each (lock, frozen, antenna,
rebuilt, levels and faults were not applicable in these runs, which were
not release runs; runs/023 passed 29). The top's build had not finished
when this record was written, so its breakdown, the class count of its
hold buffers and its sign-off are still to come.

Breakdown
---------

``make breakdown-gen breakdown-app`` (``flow/report``) splits each
partition's sign-off power and its placed cells by the way the flow makes
each cell, and checks that the classes add up to the sign-off figures. The
register clock pins are an estimate: the sign-off netlist, parasitics and
activity timed with every data net still, each clock pin's internal power
scaled by its toggle rate on the workload. The memories are not counted
among the placed cells. Power at TT on the workload, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - kpn_gen cells
     - kpn_gen
     - kpn_app cells
     - kpn_app
   * - Clock tree buffers
     - 377
     - 4.443
     - 337
     - 3.484
   * - Clock gates
     - 24
     - 0.036
     - 10
     - 0.008
   * - Register clock pins (estimate)
     -
     - 3.742
     -
     - 3.053
   * - Registers, less their clock pins
     - 4,955
     - 3.331
     - 3,975
     - 1.596
   * - Combinational logic
     - 29,543
     - 6.801
     - 15,150
     - 2.785
   * - Hold buffers
     - 2,008
     - 0.266
     - 3,306
     - 0.120
   * - Repair buffers
     - 3,112
     - 1.335
     - 1,175
     - 1.026
   * - Port buffers, spares, copies, ties
     - 1,593
     - 0.119
     - 1,403
     - 0.137
   * - Memories, Liberty power
     - (1)
     - 3.537
     - (4)
     - 13.372
   * - Memories, stated power
     -
     - 3.000
     -
     - 8.000
   * - Total
     - 41,612
     - 26.608
     - 25,356
     - 33.582

The tile's logic is split between the projection (3.635 mW) and the softmax
(3.045 mW), and the application's between the 25 tap lanes (1.382 mW), the
adder tree, the kernel store and the window. Leakage is 0.262 mW in the
tile and 0.586 mW in the application, most of it the memories', so a swap
from SLVT to LVT saves under 0.1 mW at either level. The hold buffers
draw 0.27 and 0.12 mW: they matter for area, not power.

Each memory's Liberty charges 1.345 pJ on every edge of its clock pin,
with no condition on its enable (``fakeram_256x64``, ``fakeram7_64x256``
and ``fakeram7_256x256`` alike), 3.2 mW at 1.188 GHz. That is the whole of
the memories' Liberty power, and it follows the clock, not the enable. The
activity that the sign-off's power check used gives each memory's enable::

  kpn_gen preset memory        ce_in high in 18,338 of 21,817 clocks (84.1%)
  kpn_app line memory, each    ce_in high in  6,025 of 21,817 clocks (27.6%)

The banks are timed by the top's sign-off, which has not run on this
build. Counted on the RTL in the workload run with counting memory models
(a probe, not a check of the project), each bank is enabled in 7,681 of
the 21,817 clocks (35.2%).

The gates
---------

A clock gate in each memory wrapper, enabled by the memory's own enable,
removes the idle edges. On those shares the gates save about 9.3 mW in the
application (4 x 3.2 mW x 72%) and 8.3 mW in the top's banks (4 x 3.2 mW x
65%), about 17.5 mW of the 185.3 mW, where the target is 9.3 mW. The tile's
memory would give 0.5 mW a tile, and its enable comes from the request
logic in the same clock, so its clock is not gated and the tile does not
change. The change is in ``rtl/kpn_sram_256x64.sv`` and
``rtl/kpn_sram_256x256.sv`` (commit 0dc725e), and the specification's
Floorplan and clocking section gives it. The bench, coverage and mutant
checks of sign-off pass on the application and the top with the survivors
of release 1.0.

A first tree stage put each gate in place of the buffer beside the memory's
pin. The long wire from the tap then ended at the gate's clock pin, with a
135 ps edge at TT against the 60 ps that sign-off allows, so the gate
became the memory clock's driver at its tap instead, and the buffer beside
the pin stayed. The gate's clock pin then read 51.7 and 58.3 ps at TT on
the two candidates' tree stages below, and no clock pin of the first
candidate's final database was above 40.2 ps. In the top the gate stands between the pin buffer
and the bank.

Candidate application
---------------------

The first candidate build of the application kept its derived core width,
which the smaller netlist took from 62.208 to 61.776 um. It routed and
finished (25,374 cells, 3,383 hold buffers, setup +6.1 ps, hold +2.5 ps on
its final report) on the wrong outline, so it was not signed off. The
floorplan now keeps the frozen width (``setting(core_width)``).

The second candidate, on the frozen outline, failed in two ways:

* After routing and the ECO stage, 148 endpoints miss setup at SS by up to
  21.4 ps, all of them paths from the input ``krd_west_kernel_valid`` to the
  kernel store's registers. Release 1.0 met them by 5.4 ps at the same
  stage. The netlist and placement changed with the gates, and these port
  paths carry the application's tightest budget.
* The hold stage stopped in detailed routing with ``[ERROR DRT-1231] Pin
  window_stage.tap[17][0]_reg/SE does not have access point``. The
  partitions' hold stage has no restart session like the top's.

So neither a final database nor a power figure of the gated application
exists yet. Two line memories reach only 29 ps of their 60 ps lead at FF
on this build (34 ps on the tree stage's report, 39 ps in release 1.0).

Gated banks with the partitions of release 1.0
----------------------------------------------

The top with gated banks was started on the partitions of the rebuild above,
as an experiment for the gates and not as a candidate. Its tree stage hung
the four gates as planned: bank leads of 42 to 48 ps at FF (42 to 51 ps in
release 1.0), 1,400 hold buffers from the tree stage (1,364), 11,363 cells
(11,381) and setup +11.0 ps at SS on placement wires (-5.1 ps). It had not
finished routing when this record was written.

Partition views
---------------

The view stage now writes each partition input's setup check itself: the
routed partition is timed with the derates of flat timing and the input
driven at 100 ps, and the check is the clock period less the worst slack of
the paths from that input. Timed again without derates at an ideal slew,
the same formula gave the values that ``write_timing_model`` wrote within
0.04 ps on both partitions. Every input but the clock also gets a 100 ps
``max_transition``, which the top's repair and the sign-off's electrical
check then hold. On the routed partitions of the rebuild above:

.. list-table::
   :header-rows: 1

   * - Partition
     - Inputs with a setup check
     - Change at SS
     - Change at FF
   * - kpn_gen
     - 103
     - +29.7 to +41.1 ps (median +39.1)
     - +20.5 to +30.9 ps (median +25.5)
   * - kpn_app
     - 485
     - +31.5 to +48.9 ps (median +36.8)
     - +22.1 to +32.2 ps (median +26.3)

On the application at SS the derates give a median of +14.5 ps and the
100 ps slew +23.4 ps. ``make check-views-lib-bad`` fed the rewrite an
unreadable value, a renamed input and a check moved by 1 ps, and each
stopped it. The new views were compared with flat timing only on a
stand-in top (release 1.0's top at its global stage, before routing and
hold repair): ``make check-views`` at SS passed with the views at most
6.5 ps pessimistic, where the old views read up to 35.9 ps optimistic on
paths into the application. That stand-in is not a routed top, so the
comparison is still to come. On it 41 partition inputs were above 100 ps
(runs/019 left 27 on the routed top), and the top's repair must now bring
them under the limit.

Not done
--------

The top's breakdown and hold-buffer classes of release 1.0, any build of
the gated application or top to sign-off, a routed top on the new views,
the removal of unneeded top hold buffers, revision B on a new
base, the recording runs and the release run of 1.1.
