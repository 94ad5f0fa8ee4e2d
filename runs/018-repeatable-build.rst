Repeatable partition builds
===========================

Two builds of kpn_app at the same commit and thread count parted in their
clock tree stage (runs/016), and the application of runs/010 differs from
that of runs/015 and runs/016 by 75 placed cells. Both come from the
placer's mirroring step, ``optimize_mirroring``, which the placement and
clock tree stages of the partitions now run in an openroad session of its
own. Two fresh builds of each partition by the changed scripts, at the
pinned thread counts, agree byte for byte at every stage, and with the
build of record of runs/016.

Inputs of the earlier builds
----------------------------

Between commit 3ad22ef, whose scripts built runs/010, and commit 9c84d07,
no partition stage script (``flow/pnr``, ``flow/route`` apart from the
top's), no RTL file of the application, no constraint and no part of
synthesis changed. The make files changed only in where the thread counts
come from: runs/010 gave ``NUM_THREADS=4 ROUTE_THREADS=4`` on the command
line, and the application is now pinned to the same 4 and 4. runs/010 kept
the synthesis and floorplan of the build of runs/008, made by the same
synthesis script from the same RTL. Its build folder no longer exists, so
its databases could not be compared, but runs/015 records that its
placement mirrored 4,196 cells where every later build mirrored 4,197, and
that every stage after placement differs.

Cause
-----

The placement stage of kpn_app was run 16 times by the scripts of 9c84d07
at 4 threads, each from the power-grid database of runs/016: six times as
the flow runs it, six times without address space layout randomization
(``setarch x86_64 -R``), and four times with the database written just
before the mirroring step. Five sessions (two plain, three without
randomization) ended with::

  [INFO DPL-0020] Mirrored 4196 instances
  [INFO DPL-0021] HPWL before           99869.0 u

and eleven with 4,197 and the same HPWL before. The two results differ in
the orientation of one flop, ``kernels.store[7].content[86]_reg`` (R0 or
MY). The four databases written before the step are the same byte for
byte. Two clock tree stages run from the same placed database also agreed
byte for byte before the step, and then mirrored 6,001 and 6,000 cells,
the two counts of runs/016, whose databases differ in ``hold4655`` alone.

The step keeps the nets' bounding boxes in a hash map keyed by the net's
address, and sorts the nets by half-perimeter alone (disassembly of
``dpl::OptimizeMirroring::run`` in the installed openroad). Nets of equal
length keep the order of the map, and the cells on their box edges are
tried in that order, each kept mirrored if its nets shrink. The nets that a
stage creates (tie and port buffers, spares, scan, repair buffers, the
tree) are allocated after multi-threaded steps, whose own allocations leave
the heap in a different state from run to run, so their addresses, and with
them the order, change. Address space layout randomization is not the cause,
since sessions without it parted as well. A session that only reads the
database and mirrors is single-threaded up to the step, and it gave the
same orientations every time: seven sessions on the placement (environments
of 1 kB to 100 kB, another folder, with and without randomization) and two
on the clock tree stage.

The clock tree stage's difference never reached the routed database,
because the routing stage legalizes again at its start and puts nearly
every cell back in its row's orientation: ``cts.odb`` holds 6,754 mirrored
cells and ``route.odb`` 754. A difference in placement goes on into the
clock tree stage's repair and changes everything after it.

Fix
---

``mirror_cells`` (``flow/pnr/setup.tcl``) writes the legalized database,
runs ``optimize_mirroring`` in a child openroad session that reads it, and
copies the changed orientations back by ``setLocationOrient``, which keeps
each cell's lower-left corner as the step itself does. The placement stage
(``flow/pnr/place.tcl``) and the partitions' clock tree stage
(``flow/route/cts.tcl``) call it after ``detailed_placement``. The child's
report goes into the stage log::

  [INFO DPL-0020] Mirrored 4197 instances
  [INFO DPL-0021] HPWL before           99869.0 u
  [INFO DPL-0022] HPWL after            99001.5 u
  [INFO DPL-0023] HPWL delta               -0.9 %
  Mirrored cells copied back: 4197

The child's orientations are those that most sessions took: the placed and
tree databases of both partitions come out as those of runs/016, byte for
byte.

Comparison
----------

Each partition was built twice from an empty build folder in two clones of
commit 9c84d07 with the change (``make final-app``, ``make final-gen``), at
the pinned thread counts. The application's builds ran side by side; the
tile's ran side by side except for their routing and hold stages, which ran
one after the other for memory. "Before" is the build of record of runs/016
against the second build of the application at the same scripts.

.. list-table::
   :header-rows: 1

   * - Output
     - kpn_app before
     - kpn_app after
     - kpn_gen after
   * - ``synth.v``
     - same
     - same
     - same
   * - ``floorplan.odb``, ``pdn.odb``
     - same
     - same
     - same
   * - ``place.odb``, ``place.def``, ``spares.csv``
     - same (4,197 and 4,197; 4,196 in 5 of 16 sessions)
     - same (4,197)
     - same (11,718)
   * - ``cts.odb``
     - differs: one orientation (6,000 and 6,001)
     - same (6,000)
     - same (12,466)
   * - ``route.odb``, ``eco.odb``, ``hold.odb``, ``tune.odb``
     - same
     - same
     - same
   * - ``final.odb``, ``final.def``, ``final.v``
     - same
     - same
     - same
   * - SPEF of every stage
     - same but the ``*DATE`` line
     - same but the ``*DATE`` line
     - same but the ``*DATE`` line
   * - ``final.gds``
     - same but the dates of the library and its cells
     - same but the dates
     - same but the dates
   * - Against runs/016's build of record
     -
     - every database the same
     - every database the same

Every stage log of the two builds reads the same once times, memory and
folder names are set aside. Besides the dates above, the hold stage's
report holds the router's wall-clock time (``router_runtime_s``).

Run times of the application, side by side: place 137 s, cts 287 s, route
1,825 s, eco 113 s, hold 1,393 s, tune 116 s, final 109 s, 4,043 s in all.

What was not run
----------------

* The top. Its placement stage runs ``flow/pnr/place.tcl`` and so takes the
  new step; its tree stage (``flow/route/top_cts.tcl``) still calls
  ``optimize_mirroring`` in the stage's own session, where runs/014 saw
  5,603 against 5,604 mirrored cells. Every stage key of every level
  changes with ``flow/pnr/setup.tcl``.
* Other thread counts. The builds ran only at the pinned counts.
* Sign-off was not run again. The final databases, DEF and netlists of both
  partitions are those of runs/016.
