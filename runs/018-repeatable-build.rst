Repeatable partition builds
===========================

Two builds of kpn_app at the same commit and thread count parted in their
clock tree stage (runs/016), and the application of runs/010 differs from
that of runs/015 and runs/016 by 75 placed cells. Both come from the
placer's mirroring step, ``optimize_mirroring``. The placement and clock
tree stages of the partitions now run that step in an openroad session of
its own. Two fresh builds of each partition by the changed scripts, at the
pinned thread counts, agree byte for byte at every stage, and agree with
the build of record of runs/016.

Inputs of the earlier builds
----------------------------

Between commit 3ad22ef, whose scripts built runs/010, and commit 9c84d07,
no partition stage script changed, nor the application's RTL, its
constraints or the synthesis script. The make files changed only in where
the thread counts come from: runs/010 gave ``NUM_THREADS=4
ROUTE_THREADS=4`` on the command line, and the application is now pinned
to the same counts. runs/010 kept the synthesis and floorplan of the build
of runs/008, made by the same script from the same RTL. Its build folder
no longer exists. runs/015 records that its placement mirrored 4,196 cells
where the later builds mirrored 4,197.

Cause
-----

The placement stage of kpn_app was run 16 times by the scripts of 9c84d07
at 4 threads, each from the power grid database of runs/016: six times as
the flow runs it, six times without address space layout randomization
(``setarch x86_64 -R``), and four times with the database written just
before the mirroring step. Five sessions (two plain, three without
randomization) ended with::

  [INFO DPL-0020] Mirrored 4196 instances
  [INFO DPL-0021] HPWL before           99869.0 u

and eleven with 4,197 from the same HPWL. The two results differ in the
orientation of one flop, ``kernels.store[7].content[86]_reg`` (R0 or MY).
The four databases written before the step are the same byte for byte. Two
clock tree stages run from one placed database also agreed byte for byte
before the step, and then mirrored 6,001 and 6,000 cells, the two counts of
runs/016, whose databases differ in the orientation of ``hold4655`` alone.

The step keeps the nets' bounding boxes in a hash map keyed by the net's
address, then sorts the nets by half-perimeter alone (disassembly of
``dpl::OptimizeMirroring::run`` in the installed openroad). Nets of equal
length keep the order of the map, and the cells on their box edges are
tried in that order. So the result depends on the addresses of the nets.
Those that a stage creates (ties, port buffers, spares, scan, repair
buffers, the tree) are allocated between multi-threaded steps, which most
likely leave the heap in a different state from run to run; the allocator
itself was not traced. Address randomization is not the cause, since
sessions without it parted as well. A session that only reads the database
and mirrors gave the same orientations every time: seven sessions on the
placement (environments of 1 kB to 100 kB, another folder, with and without
randomization) and two on the clock tree stage.

The 4,196 placement was run on through the remaining stages by the changed
scripts. It gives the application of runs/010 to the last digit: 25,281
cells with 3,227 hold buffers, 3,759.4 um2, utilization 52.45%, setup
-26.1 ps after the tree and +7.9 ps at the end, hold +1.0 ps after the ECO
and +7.6 ps at the end, insertion 206.1 / 163.7 / 142.6 ps at SS, TT and
FF. The application of runs/010 is therefore the one mirroring result, and
that of runs/015 and runs/016 the other.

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

The child takes the orientations that most in-session runs took, so the
placed and tree databases of both partitions are those of runs/016, byte
for byte, and so is everything after them.

Comparison
----------

Each partition was built twice from an empty build folder, in two clones of
commit 9c84d07 with the change (``make final-app``, ``make final-gen``), at
the pinned thread counts. The application's builds ran side by side. The
tile's ran side by side except for their routing and hold stages, which ran
one after the other for memory. "Before" compares the build of record of
runs/016 with the second build of the application at the same scripts.

.. list-table::
   :header-rows: 1

   * - Output
     - kpn_app before
     - kpn_app after
     - kpn_gen after
   * - ``synth.v``, ``floorplan.odb``, ``pdn.odb``
     - same
     - same
     - same
   * - ``place.odb``, ``place.def``, ``spares.csv``
     - same, 4,197 mirrored (4,196 in 5 of 16 sessions)
     - same, 4,197
     - same, 11,718
   * - ``cts.odb``
     - one orientation differs, 6,000 and 6,001 mirrored
     - same, 6,000
     - same, 12,466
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
   * - Databases against runs/016
     -
     - all the same
     - all the same

The stage logs of each pair read the same once times, memory and folder
names are set aside. Apart from the dates above, the hold stage's report
holds the router's wall-clock time (``router_runtime_s``).

Run times, first build of each pair (s):

.. list-table::
   :header-rows: 1

   * - Level
     - place
     - cts
     - route
     - eco
     - hold
     - tune
     - final
     - Build
   * - kpn_app
     - 137
     - 287
     - 1,825
     - 113
     - 1,395
     - 111
     - 103
     - 4,043
   * - kpn_gen
     - 292
     - 574
     - 2,177
     - 210
     - 1,635
     - 189
     - 124
     - 9,378 for the pair

What was not run
----------------

* The builds ran by a first text of ``mirror_cells``. The text kept differs
  in its comment, a ``catch`` around the child's script, and ``exec``
  without ``-ignorestderr``. With the text kept, the placement and clock
  tree stages of both partitions were run once more from runs/016's
  databases and gave its ``place.odb``, ``place.def``, ``spares.csv`` and
  ``cts.odb`` byte for byte; the later stages were not run again.
* The top was not built. Its placement stage runs ``flow/pnr/place.tcl``
  and so takes the new step. Its tree stage (``flow/route/top_cts.tcl``)
  still calls ``optimize_mirroring`` in the stage's own session, where
  runs/014 saw 5,603 against 5,604 mirrored cells. ``flow/pnr/setup.tcl``
  is in every stage key of every level, so every level builds again.
* Other thread counts were not tried.
* Sign-off was not run again; the final databases, DEF and netlists of
  both partitions are those of runs/016.
* The SPEF and GDS dates were left as they are. ``write_spef`` has no
  option to leave the date out. The GDS writer of KLayout leaves its dates
  out with ``SaveLayoutOptions.gds2_write_timestamps = False``, which
  ``flow/route/stream.py`` does not set.
