Release run: both revisions from an empty folder
================================================

``make release`` builds both revisions with ``make signoff`` under the
release bars and then the hand-off views. It was started twice on a clean
clone with an empty build folder, an empty home folder and only the kit's
and the tools' paths in its environment, at the pinned thread counts
(kpn_gen 4, and 5 for detailed routing, kpn_app 4, kpn_top 6, the respin
and revision B's views 2, revision B's sign-off runs 4). Neither start ran
uninterrupted to its end, so this is not yet the build of record. The
second start's databases were carried on by the same make targets. Every
level of revision A and the application of revision B pass sign-off with
the release bars on them, and the project's checks pass on both revisions.
The top's sign-off of
revision B, revision B's checks of the top and the hand-off views of
revision B was not finished when this record was written.

Starts
------

The first start, at commit 4e6d2b2, was stopped after 1 h 53 min. The
tile's hold stage (17 GB) was killed by the kernel for lack of memory,
because a second build of the top (runs/021) and a sign-off run of the top
ran beside it on the machine::

  Out of memory: Killed process 8828 (openroad.bin) total-vm:17396832kB, anon-rss:16919964kB

The second start, at commit 8e99a3f (19:43 UTC), ran alone apart from the
CI run of ``make test`` (12 minutes at its beginning). Its first sign-off
run, the tile's, stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make release`` gave ``--release --record`` to every sign-off run, and a
release run compares its figures with ``runs/signoff.csv`` instead of
writing them. Commit b150175 gives the release bars alone. The top's build
went on in its own make, and the rest of ``make signoff`` was run in the
same build folder by commits b150175 and fd2641e, target group by target group, as
below. Every stage whose content key was unchanged was kept.

.. list-table::
   :header-rows: 1

   * - Step
     - Targets
     - Time (UTC)
   * - 1 (make release)
     - ``final-gen``, ``final-app``, ``respin-app``, ``views-app-b``
     - 19:43 to 21:29 (application final 20:51, tile final 21:18)
   * - 2 (make release)
     - ``final-top``, beside ``signoff-gen``, which stopped with the error above
     - 21:29 to 23:07 (top final 23:07, make ended with the error)
   * - 2, resumed
     - ``signoff-gen``, ``signoff-app``, ``signoff-app-b`` with the release bars, one at a time beside the top's build
     - 21:31 to 22:20
   * - checks without the top
     - revision A's checks of the partitions, the bad cases that need no top, revision B's bench of each change, XOR and rounding of the application, reset simulation of revision B's netlists
     - 22:28 to 22:44
   * - 3 and 4
     - ``respin-top``, ``signoff-top``, ``signoff-top-b``, the top's checks of both revisions, their bad cases, ``handoff``, ``image-top-labelled``
     - from 23:07; the top's respin ended at 00:42, and ``signoff-top-b`` had not ended when this record was written (00:55)

The tile took 2,297 s to route and the top 1,560 s, with hold stages of
1,801 s and 1,572 s.


Repeatability
-------------

Both partitions of this build agree with the build of runs/016 at every
stage (``make check-repeat``)::

  repeat: PASS 19 outputs agree

The top agrees at every stage with a build of the top by the same scripts
on copies of the partitions of runs/016 (runs/021)::

  repeat: PASS 20 outputs agree

The application's respin agrees with the one signed off by hand in
runs/019, made at 4 threads where this one ran at 2.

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
     - not ended when recorded; its inputs equal those of runs/019, where it passed 30 checks

Every run checked ``record`` against ``runs/signoff.csv`` and passed it.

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
     - +48.1 / +171.7 (runs/019)
   * - Hold SS / FF (ps)
     - +16.4 / +7.4
     - +18.6 / +6.9
     - +18.6 / +6.9
     - +3.4 / +5.2
     - +3.4 / +5.2 (runs/019)
   * - Drop VDD / VSS
     - 0.74% / 0.85%
     - 0.51% / 0.38%
     - 0.51% / 0.38%
     - 1.85% / 1.70%
     - 1.85% / 1.70% (runs/019)
   * - Power at TT
     - 26.6 mW
     - 33.6 mW
     - 33.6 mW
     - 185.3 mW
     - 185.3 mW (runs/019)
   * - Spare gates used
     -
     -
     - 21
     -
     - 4 and a spare flop

Checks and bad cases
--------------------

Revision A::

  check: kpn_gen, 14 items, 0 failed          (check-place-gen)
  check: kpn_app, 26 items, 0 failed          (check-place-app)
  check: kpn_top, 30 items, 0 failed          (check-place-top)
  xprop: PASS rtl, no control output unknown after reset
  xprop: PASS netlist, no control output unknown after reset
  scan: PASS kpn_gen
  scan: PASS kpn_app
  scan: PASS kpn_top
  slvt: PASS kpn_gen: SLVT 13.0% of cells, limit 28.0%
  slvt: PASS kpn_app: SLVT 5.5% of cells, limit 28.0%
  slvt: PASS kpn_top: SLVT 8.4% of cells, limit 28.0%
  spares: PASS kpn_gen area: 139.0 um2 of spares, 2.46% of 5646.7 um2 of logic, limit 2.0%
  spares: PASS kpn_app area: 83.8 um2 of spares, 2.28% of 3679.2 um2 of logic, limit 2.0%
  spares: PASS kpn_top area: 68.8 um2 of spares, 3.85% of 1787.4 um2 of logic, limit 2.0%
  flat: ss func setup worst 13.6 ps u_gen0/softmax.scale_held[7]_reg/QN (u_gen0) -> ...
  flat: ff func hold worst 5.2 ps u_bank2.write_kernel[161]_reg/QN (kpn_top) -> u_bank2.sram.memory/wd_in[161] (kpn_top)
  flat: ss func slot setup 115.7 ps ...
  flat: ff func slot hold 78.8 ps ...
  flat: PASS ss func, ff func, ss shift, ff shift
  clock: PASS, every level, mode and corner (18 sessions)
  views: ss max 10 paths, largest difference views - flat 0.3 ps
  views: ff min 10 paths, largest difference views - flat -2.3 ps

Revision B::

  xprop: PASS netlist, no control output unknown after reset
  rounding: 14336 vectors, 0 wrong
  xor: kpn_app: 18 layers below M1, 0 failing
  PASS  rounding, every run of the bench (12)
  PASS  sticky, every run of the bench (12)

  respin: 4 spare gates and 1 spare flops in use
  router_markers_on_change 0
  moved_instances 0
  xor: kpn_top: 18 layers below M1, 0 failing
  scan: PASS kpn_app, scan: PASS kpn_top        (check-scan-b)
  flat: PASS ss func, ff func, ss shift, ff shift  (check-flat-b)
  flat: ss func setup worst 13.6 ps, ff func hold worst 5.2 ps
  spares: PASS kpn_app_b, spares: PASS kpn_top_b  (check-spares-b)

The top's respin ran at 2 threads, the count that ``make`` gives it, and
took 4,298 s, where the same respin by hand at 4 threads (runs/019) took
2,061 s of routing. Its databases, netlist, parasitics and layout equal
those of runs/019 byte for byte (``make check-repeat``, SPEF and GDS dates
aside), as do the application's. The top's sign-off of revision B
(``signoff-top-b``, started at 00:43) had not ended when this record was
written. Its inputs are those of the run of runs/019, which passed
(``SIGNOFF PASS kpn_top_b: 30 passed``, without the release bars).

``handoff-B`` failed on the top's constraints as ``handoff-A`` did (see
below) and was run again after the fix::

  manifest: 41 files, build/handoff/B/manifest.txt

Each bad case failed as it must: the four-state reset without the luma
stage's position reset, the broken scan chains, the SLVT-heavy netlist, the
sparse spare grid, the wrong floorplan settings, the unjoined SPEF and the
SPEF with a net dropped, the 20 ps clock-slew limit, the views without
their derates, the missing and the cut power grid for the feed points, the
hand-off SDC that sources a file and reads a variable, revision B's bench
on the frozen RTL and on the frozen top, the XOR with one base cell moved
and with a missing layout, and the rounding check on the truncating base.

Not run
-------

The figures were not recorded in ``runs/signoff.csv``, since a release
run may not write them. The top's sign-off of revision B had not ended
when this record was written.

Hand-off of revision A
----------------------

``handoff-A`` failed on the top's constraints. The top's SDC derates the
partitions' views of each corner by library, and the check read the views
of the slow corner only::

  Warning 353: kpn_top.func.sdc line 851, library 'kpn_gen_tt' not found.
  sdc: FAIL reading build/handoff/A/kpn_top/kpn_top.func.sdc on build/handoff/A/kpn_top/kpn_top.v:

Commit c6cfc65 makes the check read the views of every corner, and
``make handoff-A`` in the same folder then wrote both files and the
manifest::

  sdc: PASS build/handoff/A/kpn_top/kpn_top.func.sdc, read back on build/handoff/A/kpn_top/kpn_top.v with no warning
  manifest: 30 files, build/handoff/A/manifest.txt

``check-handoff-sdc-bad``, on the application's constraints, failed as it
must before and after the change. ``make check-repeat-bad`` was not part of the run
(it ran by hand, runs/021).
