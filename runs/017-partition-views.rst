Partition views against flat timing
===================================

The top times its partitions on Liberty views that ``write_timing_model``
writes from each partition's routed database and extraction, one session
for each corner (``flow/route/abstract.tcl``). The views were believed to
carry the partitions' late derate, which the top would then apply again,
and so to read hold on partition outputs about 5% of the arc optimistic.

``make check-views`` (``checks/view_compare.tcl``) now measures the error.
A flat session of the top with the partitions' netlists and the joined
parasitics lists the 10 worst paths across a partition's edge (setup at SS,
hold at FF), and a session of the top on the views times the same paths
through the same top-level nets. Both read the top's own extraction, so
they differ only in the views.

Derates are not the cause
-------------------------

The views were written again with ``set_timing_derate`` made a no-op while
the constraints were read. All six Liberty files came out byte for byte the
same: ``write_timing_model`` leaves the derates out. The script was left as
it was.

The comparison on the clean build of runs/016 found three causes instead:

* A view arc is the partition's late path. Timed without derates, the
  application's ``filt_data[3]`` leaves 201.1 ps after its clock pin on the
  late path and 190.3 ps on the early one at FF, and the view holds 200.5 ps
  at the same load. The top uses that table for its early analysis too.
* A view's timing checks are scalars. The top's derates apply to delay arcs
  and not to checks, and the checks hold the partition's internal clock and
  data delays without a derate. On tile 3's feature input the view's hold
  check is 103.2 ps, against 112.9 ps from the flat session's own clock and
  data paths.
* The checks are taken at an ideal input slew, because the view is written
  without driving cells. The top's port buffers drove the tiles' scan inputs
  through 39 fF at up to 300 ps of slew, and the first hold buffer inside a
  tile took 105 ps with that edge.

Before, on the build of runs/016 (views minus flat, ps; a positive figure
means the views were optimistic)::

  views: ff min 10 paths, largest difference views - flat 12.0 ps
  views: ss max 10 paths, largest difference views - flat 48.7 ps

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold at FF, views - flat
     - Setup at SS, views - flat
   * - Partition outputs to top registers
     - +8.0 to +12.0 ps (4 paths)
     - +3.4 to +3.6 ps (8 paths)
   * - Top registers to partition inputs
     - +6.8 to +9.5 ps (6 paths)
     - +47.3 and +48.7 ps (tile scan inputs)

Fix
---

The top's constraints derate the views where they stand for the
partitions: early delays by 0.90, late delays by 1.06 and hold checks by
1.10 (``constraints/kpn_top.sdc``). The flow and sign-off both read them;
flat timing, which has the netlists, does not. The global stage now drives
every partition input at 100 ps of slew or less, so that the ideal slew of
the checks holds. The hold stage's extra margins on partition inputs, 5 ps
and 22 ps on the tiles' scan inputs, which stood for the same errors, are 3
ps each.

With the derates on the views of runs/016, the same paths read::

  views: ff min 10 paths, largest difference views - flat -4.2 ps
  views: ss max 10 paths, largest difference views - flat 48.7 ps

The outputs now read -1.1 to +0.3 ps at SS, and every hold path at FF
-4.2 to +0.3 ps.

The scan inputs remain until the top is rebuilt with sharper edges.

After the rebuild
-----------------

The top of :doc:`019-top-closure` was built and signed off with the derated
views. Paths that start or end at a top-level port are now left out of the
comparison: their budgets count from the register nearest the mean clock
arrival, which the flat session takes from the partitions' registers too.
On this build the flat session picked a register of the application 16 ps
earlier than the top's session did, so the tiles' paths to ``scan_out``
read 15 ps apart from that alone, with equal arrival times. A path is
judged failing when the views read it more than 5 ps better than flat
timing::

  views: ss max 10 paths, largest difference views - flat 0.3 ps
  views: ff min 10 paths, largest difference views - flat -2.3 ps

.. list-table::
   :header-rows: 1

   * - Paths
     - runs/016, views as written
     - This build, derated views
   * - Hold at FF, views - flat
     - +6.8 to +12.0 ps
     - -2.3 to -1.6 ps (tile outputs to bank 1's write registers)
   * - Setup at SS, views - flat
     - +3.4 to +48.7 ps
     - +0.2 to +0.3 ps (application outputs to the banks)

``make check-views-bad`` times the same paths with the views' derates taken
out of the constraints, and fails as it must::

  views: FAIL ff min views read 8.2 ps better than flat timing: u_gen1/kern_data[124]_reg/QN -> u_bank1.write_kernel[124]_reg/D
  views: failed as it must

The tiles' scan inputs are no longer among the 10 worst setup paths at SS,
because the global stage drives them harder; their error between the
views and flat timing was not measured again. The views' setup checks
still carry no derate.
