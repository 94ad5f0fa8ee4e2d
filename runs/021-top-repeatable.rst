Repeatable top builds
=====================

The partitions repeat byte for byte since their mirroring step runs in a
session of its own (runs/018). The top's clock tree stage still called
``optimize_mirroring`` in its own session, whose order of nets of equal
length follows their addresses. Commit 551d018 replaces that call in
``flow/route/top_cts.tcl`` with ``mirror_cells`` from
``flow/pnr/setup.tcl``, as the partitions' stages do. Two builds of the top
by these scripts, in separate folders, agree at every stage, and from the
trunk stage on they agree with runs/019.

Builds
------

Both builds start from the same partitions. Those of the first build are
copies of the partitions of runs/016, which two fresh builds reproduce
byte for byte (runs/018). The second build is the top of the release run
(runs/022), which made its partitions from the RTL in an empty folder and
reproduced those of runs/016 at every stage.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Folder
     - Command
   * - first
     - 551d018
     - own clone, partitions copied from runs/016
     - ``make final-top``, with ``-o`` on the partitions' views and layouts
   * - second
     - 8e99a3f
     - clean clone, empty build folder
     - ``make -j3 release`` (runs/022)

Between the two commits, no script or setting that a stage of the top
reads changed. The commits in between add make rules for revision B, the
release target, the labelled picture and ``make check-repeat``, and none
of them is named in a stage's content key.

Both builds ran at the pinned thread counts (6, and 6 for detailed routing).

Comparison
----------

``make check-repeat`` (``checks/compare_builds.py``) compares two build
folders stage by stage. Databases, netlists and DEF must agree byte for
byte, SPEF apart from its ``*DATE`` line and GDS apart from the dates of
the library and its cells. Its bad case (``make check-repeat-bad``), two
folders whose SPEF differ in one net's capacitance, fails as it must::

  repeat: FAIL 1 of 2 outputs differ: final.spef

The first build against the top of runs/019, whose tree stage mirrored in
its own session::

  repeat: place.odb      same
  repeat: cts.odb        DIFFERS
  repeat: trunk.odb      same
  ...
  repeat: final.odb      same
  repeat: final.gds      same but the dates
  repeat: FAIL 1 of 20 outputs differ: cts.odb

The tree stage of runs/019 mirrored 4,836 cells and the first build's
4,837 (DPL-0020). The one cell is ``clock_delay_u_app_2``, a delay buffer
of the application's clock branch, placed R180 in one and MX in the other.
The trunk stage takes the delay buffers out and balances the branches
again, so from its database on the two agree, and the first build's final
database, netlist, parasitics and layout are those of runs/019.

The two builds by the present scripts (``make check-repeat
REPEAT_FIRST=... REPEAT_SECOND=...`` on their ``build/kpn_top``)::

  repeat: synth.v        same
  repeat: place.odb      same
  repeat: cts.odb        same
  repeat: trunk.odb      same
  ...
  repeat: hold.spef      same but the *DATE line
  repeat: patch.odb      same
  repeat: final.odb      same
  repeat: final.gds      same but the dates
  repeat: PASS 20 outputs agree

Both mirrored 4,837 cells in the tree stage. The release run's top took
1,560 s to route, 1,572 s for its hold stage and 1,737 s for its patch
stage.

Stage times of the first build
------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - place
     - 181
     - 1.6
   * - cts, trunk, global
     - 116, 178, 259
     - 2.0
   * - route
     - 2,018
     - 12.0
   * - eco
     - 114
     - 2.7
   * - hold
     - 1,847
     - 11.5
   * - patch
     - 1,822
     - 13.5
   * - final
     - 92
     - 2.3

The first build ran beside other work on the machine, so its times are
longer than those of runs/019 (route 1,656 s, hold 1,536 s, patch 1,738 s).
