Release run of record: both revisions, uninterrupted
====================================================

``make -j4 release`` ran once, uninterrupted, on a clean clone of commit
f9a5c1e, in an empty build folder, with an empty home folder and only the
kit's and the tools' paths in its environment, at the pinned thread counts
(kpn_gen 4, and 5 for detailed routing, kpn_app 4, kpn_top 6, the respins
and revision B's views 2, revision B's sign-off runs 4)::

  R=/var/cache/kpn-rel3; mkdir -p $R/build $R/home; git clone -q MAIN $R/main
  cd $R/main; ln -sfn $R/build build
  env -i PATH=/usr/local/bin:/usr/bin:/bin:/opt/eda/bin HOME=$R/home \
    FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk make -j4 release

It started at 01:41:30 UTC and ended at 08:02:59 UTC with status 0, after
22,889 s (6 h 21 min)::

  start 2026-12-27T01:41:30Z commit f9a5c1e423ac9c8653cacaaf8c3a196de055069e
  end 2026-12-27T08:02:59Z rc=0 elapsed 22889 s

Every level of both revisions passed sign-off with the release bars, the
project's checks passed on both revisions, every bad case failed as it
must, and ``make handoff`` built the views of both revisions (30 files for
revision A, 41 for revision B). This is the build of record of both
revisions, and commit f9a5c1e is release 1.0 (doc/release.rst).

Time
----

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Targets
     - Time (UTC)
   * - 1
     - ``final-gen``, ``final-app``, ``respin-app``, ``views-app-b``
     - 01:41 to 03:36 (application final 02:59, tile final 03:27)
   * - 2
     - ``final-top`` beside ``signoff-gen``, ``signoff-app``, ``signoff-app-b``
       one at a time
     - 03:36 to 05:38 (partitions' sign-off 03:38 to 04:38)
   * - 3
     - ``signoff-top``, ``respin-top``, revision A's checks
     - 05:38 to 07:00
   * - 4
     - ``signoff-top-b``, revision B's checks, the bad cases
     - 07:00 to 07:58 (the top's sign-off of revision B 07:09 to 07:58)
   * - release
     - ``handoff``, ``image-top-labelled``
     - 07:58 to 08:03

In step 3 the four job slots went first to revision A's timing checks
(flat timing, the clock checks and the two view comparisons), so the top's
sign-off and its respin started at 05:45 and 05:47, about eight minutes
after the step began. In step 4 revision B's checks and the bad cases
took the slots first in the same way, and the top's sign-off of revision B
started at 07:09, nine minutes after the step began. The release took
those 17 minutes longer than it would have with the sign-off runs first.

Beside steps 2 to 4 ran the recording runs below, one at a time in a
second clone, at 3 or 4 cores.

.. list-table:: Stage run times (s), from the stages' own reports
   :header-rows: 1

   * - Stage
     - kpn_gen
     - kpn_app
     - kpn_top
   * - place
     - 303
     - 156
     - 211
   * - clock tree
     - 610
     - 306
     - 132 (trunk 179)
   * - global route
     - in route
     - in route
     - 288
   * - route
     - 2,784
     - 2,033
     - 1,990
   * - hold
     - 1,926
     - 1,737
     - 1,980
   * - patch
     -
     -
     - 2,086

The application's respin routed in 2,080 s at 2 threads, and the top's in
4,372 s, also at 2 threads (4,298 s in runs/022).

Repeatability
-------------

Each level agrees with the build of runs/022, stage by stage
(``checks/compare_builds.py``, as ``make check-repeat``)::

  kpn_gen:             repeat: PASS 19 outputs agree
  kpn_app:             repeat: PASS 19 outputs agree
  respin of kpn_app:   repeat: PASS 5 outputs agree
  kpn_top:             repeat: PASS 20 outputs agree
  respin of kpn_top:   repeat: PASS 5 outputs agree

SPEF differs only in its ``*DATE`` line and GDS only in its dates.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Verdict with the release bars
   * - ``kpn_gen``
     - A, and B as its base
     - ``SIGNOFF PASS kpn_gen: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``kpn_app``
     - A
     - ``SIGNOFF PASS kpn_app: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``kpn_app_b``
     - B
     - ``SIGNOFF PASS kpn_app_b: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``kpn_top``
     - A
     - ``SIGNOFF PASS kpn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``kpn_top_b``
     - B
     - ``SIGNOFF PASS kpn_top_b: 31 passed; not applicable: antenna, rebuilt, faults``

Each run also compared its figures with ``runs/signoff.csv`` (``record``)
and passed. The top of revision B counts 31 checks where runs/019 counted
30, because runs/019's run wrote the record (``--record``) and did not
compare it.

Figures
-------

Function mode, TNS 0 at every corner. Hold buffers and cells are those of
the final stage's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - kpn_gen
     - kpn_app
     - kpn_app_b
     - kpn_top
     - kpn_top_b
   * - Die (um)
     - 155.95 x 97.20
     - 64.37 x 205.20
     - 64.37 x 205.20
     - 469.15 x 221.40
     - 469.15 x 221.40
   * - Utilization
     - 50.57%
     - 52.49%
     - 52.49%
     - 84.96%
     - 84.96%
   * - Placed cells
     - 41,612
     - 25,356
     - 25,356
     - 12,591
     - 12,591
   * - Hold buffers
     - 2,008
     - 3,301
     - 3,301
     - 2,123
     - 2,123
   * - Setup SS / FF (ps)
     - +13.5 / +159.7
     - +4.6 / +48.2
     - +4.6 / +48.2
     - +52.3 / +176.4
     - +48.1 / +171.7
   * - Hold SS / FF (ps)
     - +16.4 / +7.4
     - +18.6 / +6.9
     - +18.6 / +6.9
     - +3.4 / +5.2
     - +3.4 / +5.2
   * - Drop VDD / VSS
     - 0.74% / 0.85%
     - 0.51% / 0.38%
     - 0.51% / 0.38%
     - 1.85% / 1.70%
     - 1.85% / 1.70%
   * - Power at TT
     - 26.6 mW
     - 33.6 mW
     - 33.6 mW
     - 185.3 mW
     - 185.3 mW
   * - Spare gates used
     -
     -
     - 21
     -
     - 4 and a spare flop

Both respins moved no base cell and left no router marker on the change
(application: ``gates_used 21``, top: ``gates_used 4``,
``spare_flops_used 1``; both ``moved_instances 0``,
``router_markers_on_change 0``). The shift mode's slacks are +361.9 ps of
setup at SS and +3.4 ps of hold at SS at the top (+362.5 ps and +3.4 ps in
revision B).

Checks and bad cases
--------------------

Revision A (step 3)::

  check: kpn_gen, 14 items, 0 failed
  check: kpn_app, 26 items, 0 failed
  check: kpn_top, 30 items, 0 failed
  xprop: PASS rtl, no control output unknown after reset
  xprop: PASS netlist, no control output unknown after reset
  scan: PASS kpn_gen, scan: PASS kpn_app, scan: PASS kpn_top
  slvt: PASS kpn_gen: SLVT 13.0% of cells, limit 28.0%
  slvt: PASS kpn_app: SLVT 5.5% of cells, limit 28.0%
  slvt: PASS kpn_top: SLVT 8.4% of cells, limit 28.0%
  spares: PASS kpn_gen area: 139.0 um2 of spares, 2.46% of 5646.7 um2 of logic, limit 2.0%
  spares: PASS kpn_app area: 83.8 um2 of spares, 2.28% of 3679.2 um2 of logic, limit 2.0%
  spares: PASS kpn_top area: 68.8 um2 of spares, 3.85% of 1787.4 um2 of logic, limit 2.0%
  flat: ss func setup worst 13.6 ps u_gen0/softmax.scale_held[7]_reg/QN (u_gen0) -> ...
  flat: ff func hold worst 5.2 ps u_bank2.write_kernel[161]_reg/QN (kpn_top) -> u_bank2.sram.memory/wd_in[161] (kpn_top)
  flat: ss func slot setup 115.7 ps, ff func slot hold 78.8 ps
  flat: PASS ss func, ff func, ss shift, ff shift
  clock: PASS, every level, mode and corner (18 sessions)
  views: ss max 10 paths, largest difference views - flat 0.3 ps
  views: ff min 10 paths, largest difference views - flat -2.3 ps

Revision B (step 4)::

  xprop: PASS netlist, no control output unknown after reset
  scan: PASS kpn_app, scan: PASS kpn_top
  flat: PASS ss func, ff func, ss shift, ff shift
  flat: ss func setup worst 13.6 ps, ff func hold worst 5.2 ps
  flat: ss func slot setup 115.7 ps, ff func slot hold 78.8 ps
  spares: PASS kpn_app_b area: 83.8 um2 of spares, 2.28% of 3679.2 um2 of logic, limit 2.0%
  spares: PASS kpn_top_b area: 68.8 um2 of spares, 3.85% of 1787.4 um2 of logic, limit 2.0%
  xor: kpn_app: 18 layers below M1, 0 failing; xor: PASS
  xor: kpn_top: 18 layers below M1, 0 failing; xor: PASS
  rounding: 14336 vectors, 0 wrong
  rounding and sticky benches, each change alone: 12 runs each, 0 failing

Each bad case failed as it must (``failed as it must`` or
``stopped as it must`` in the log): the four-state reset without the luma
stage's position reset, the broken scan chains, the SLVT-heavy netlist, the
sparse spare grid, the wrong floorplan settings, the unjoined SPEF and the
SPEF with a net dropped, the 20 ps clock-slew limit, the views without
their derates, the missing and the cut power grid for the feed points, the
hand-off SDC that sources a file and reads a variable, revision B's bench
on the frozen RTL and on the frozen top, the XOR with one base cell moved
and with a missing layout, and the rounding check on the truncating base
(1,023 of 14,336 vectors wrong).

Hand-off and picture::

  manifest: 30 files, build/handoff/A/manifest.txt
  manifest: 41 files, build/handoff/B/manifest.txt
  image: build/kpn_top/final_labelled.png (1000 x 471), 13 labels

The labelled picture equals ``doc/images/kpn_top_labelled.png`` byte for
byte.

Not run
-------

``make check-repeat-bad`` is not part of ``make release`` (it ran by hand,
runs/021). The repeatability comparisons above were run by hand with
``checks/compare_builds.py`` against the build folder of runs/022.

Record renewed
--------------

``runs/signoff.csv`` was renewed from this build by runs of their own with
``--record``, in a second clone of f9a5c1e whose ``build`` names the same
folder, so that the release run's clone stayed as checked out (a release
run may not record, and the release bars were not given to these runs)::

  signoff run signoff/LEVEL.toml --record -j 4 --out /var/cache/kpn-rel3/record/LEVEL

at 4 cores for the partitions and 3 for the tops.

Each run passed with ``record`` not applicable (figures written, not
compared), one fewer check than the release run of its level:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of the recording run
     - Change to ``runs/signoff.csv``
   * - ``kpn_gen``
     - ``SIGNOFF PASS kpn_gen: 28 passed``
     - none: the 13 figures equal their rows
   * - ``kpn_app``
     - ``SIGNOFF PASS kpn_app: 28 passed``
     - setup slack 0.005429 to 0.004557 ns, hold 0.006951 to 0.006865 ns,
       cell area 3,759.37 to 3,764.61 um2, power 33.586 to 33.5821 mW,
       wire 122,405 to 122,506 um (its row was written by an earlier run)
   * - ``kpn_app_b``
     - ``SIGNOFF PASS kpn_app_b: 29 passed``
     - none
   * - ``kpn_top``
     - ``SIGNOFF PASS kpn_top: 29 passed``
     - none
   * - ``kpn_top_b``
     - ``SIGNOFF PASS kpn_top_b: 30 passed``
     - none
