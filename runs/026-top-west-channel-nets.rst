Top: nets from the west channel to the north strip
==================================================

The top of runs/025, laid out again from the mended register file, failed
its sign-off on one slew pin, the port skew of ``u_luma.s_tready_reg`` and
its record row, and the respin of revision B stopped on one router marker.
This run finds the cause of both timing misses, mends it in the top's
global stage and lays the top out again in both revisions.

Cause
-----

The pins of both streams stand on the west edge, in the channel between
the west tiles. The luma stage's TREADY, valid and start-of-frame registers
and its framing check stand in the north strip at the application's
north-west corner, about 220 um east and 110 um north of the pins. The
placement stage buffers such a net along the straight line between driver
and loads, and that line crosses the north-west tile, where no cell can
stand. Read from runs/025's final database:

- ``s_axis_luma_tvalid``: the port buffer at (1.2, 99.4), a repeater of the
  placement stage at (76.8, 106.4) in the channel, a slew repeater of the
  global stage 19 um further east, and the last repeater of the placement
  stage in the strip at (114.6, 207.9), 42 um west of where the wire could
  climb. The routed wire ran 56 um of M2 and M3 east along the channel, up
  M7 past the tile's east edge, 42 um back west on M2 to that repeater, and
  from there 106 um east again to the TREADY gate at (220.6, 210.1). The
  slew repeater drove 40.7 fF with 293 ps of slew at its far end, and the
  path missed setup by 46.4 ps after routing.
- The hold stage met that setup by putting three delay buffers at the
  clock pin of ``u_luma.s_tready_reg`` (its stream skew), which set the
  register 62.1 ps after the mean of the port registers, against 42.1 ps.
- The slew pin of runs/025 (``slew_global_5064307/A``, 321.3 ps) is not on
  the TVALID net, as runs/025 says, but on the net from
  ``u_luma.beat_first_reg`` or ``u_luma.beat_last_reg`` (the registered TUSER
  and TLAST, at the pins) to the framing check in the strip. Its repeaters
  ran the same way: a placement repeater at x = 72.8 in the channel, a
  repeater of the patch stage 34 um back west at x = 38.4, where the wire
  climbs outside the tile's M7 band, and strip repeaters from x = 77.5.

runs/025 named the views' 100 ps maximum transition on partition inputs as
the likely cause. The strong buffers after the global stage do not bear it
out: 608 in runs/025 against 621 in runs/019, whose top release 1.0
repeats (runs/021). Release 1.0's
database was not rebuilt, so where its repeaters of these nets stood was
not read.

Mends
-----

- ``flow/route/top_corridor.tcl``, in the global stage before its repair:
  every net driven in the channel between the west tiles, by a cell other
  than a buffer or by an input port's buffer, whose chain of single-load
  buffers ends on loads in the north strip east of the west tiles, has that
  chain taken out. It is built again along the channel and the gap between
  the west banks, up the lane between the north-west bank and the
  application, and into the strip, with a BUFx12f at the end of each leg of
  60 um or less. On runs/025's tree database it finds three nets: the port
  buffer of ``s_axis_luma_tvalid`` (2 repeaters replaced by 5 over 336 um)
  and ``u_luma.beat_first_reg`` and ``u_luma.beat_last_reg`` (3 repeaters
  replaced by 5 over 305 um each).
- ``flow/route/top_hold.tcl``: the stream skew delays a register's clock
  only while its latest arrival stays 15 ps (one delay buffer) inside the
  stage's own skew limit of 30 ps from the port registers' mean.

Builds
------

Both builds ran in a copy of runs/025's build folder, so that the content
keys of the stages decided what ran again. Commit 6850e0b had changed the
partitions' hold script in a branch that their builds do not reach: both
hold stages ran again and wrote databases equal to runs/025's byte for
byte, and no later stage of a partition ran again. The application's
respin finishing step ran again and wrote the same database, DEF and
netlist (its GDS and SPEF differ only in their dates). The partitions'
sign-off runs of runs/025 therefore stand for them.

First build, TVALID alone (8723f95)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the corridor on ``s_axis_luma_tvalid`` alone, the routed top read
setup +27.6 ps at SS in the ECO stage (runs/025: -5.8 ps). The hold stage
added no skew or stream delay buffer (``stream: 0 delay buffers, worst
stream input 27.6 ps at ss``), and the patch stage ended with setup
+27.5 ps and hold +6.3 ps at FF. Its sign-off passed port skew (the
pending row then fails as ``remove the row``) and every check that ran but
one::

  fail slew/func/SS: 2 pins over; worst slew_global_5004305/A 0.4256 ns (at most 0.32), slew_global_4994304/A 0.3433 ns (at most 0.32)

Both pins are the strip repeaters of the TLAST and TUSER registers' nets
above, whose patch repeaters stood at x = 38.5 and 38.4. The run was
stopped during the design-rule deck, together with its respin of revision
B, and the corridor was widened to every such net (ce1090e).

Second build (ce1090e)
~~~~~~~~~~~~~~~~~~~~~~

From 18:51 UTC the top ran again from its global stage. The stage found
the three nets and put 15 repeaters in; on global-route wires it ended
with no pin over 320 ps (runs/025: 2) and setup +7.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - runs/025
     - First build
     - Second build
   * - ECO stage, extracted: setup at SS
     - -5.8 ps
     - +27.6 ps
     - +41.1 ps
   * - Hold stage: stream delay buffers, slew pins over 320 ps
     - 3, 1
     - 0, 2
     - 0, 0
   * - Patch stage: setup at SS, hold at FF
     - +24.6 ps, +5.1 ps
     - +27.5 ps, +6.3 ps
     - +40.6 ps, +5.3 ps
   * - Placed cells, hold buffers
     - 12,427
     - not counted
     - 12,379, 1,615

The patch stage routed without DRT-1231 (1,508 s). The top's sign-off ran
first with ``SIGNOFF_FLAGS=--record`` and the pending rows of runs/025
still in place. Every check passed, and clocks, electrical and record
failed only on those rows (``nothing fails under the pending row ...:
remove the row``); the run wrote the top's 14 figures to
``runs/signoff.csv``. With the rows removed, the sign-off ran again and
compared the figures with that record::

  SIGNOFF PASS kpn_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (runs/023)
     - runs/026
   * - Setup at SS, worst path
     - +52.3 ps
     - +40.1 ps, ``s_axis_luma_tvalid`` to ``u_luma.s_tready_reg/D``
   * - Hold at FF, at SS
     - +5.2 ps, +3.4 ps
     - +5.3 ps, +10.7 ps
   * - Port skew of clk at SS
     - passed
     - 28.7 ps (at most 42.1 ps), 0 of 109 port registers over
   * - Worst slew at SS
     - passed
     - 87.6 ps at ``u_app/krd_east_kernel[170]`` (partition input, at most 100 ps); no pin over 320 ps
   * - Static drop VDD / VSS
     - 1.85% / 1.70%
     - 1.81% / 1.69%
   * - Power at TT on the workload
     - 185.3 mW
     - 185.3 mW
   * - Placed cells, cell area
     - 12,591, 1,858.5 um2
     - 12,379, 1,837.8 um2

The ``rtl`` check proves the routed netlist equal to the mended RTL: 55 of
55 outputs, 2,454 of 2,454 registers' next states and 2,415 registers'
clocks and resets. Beside the sign-off, ``make checks``,
``check-place-top``, ``check-timing`` and ``check-views`` ran on the new
top. Flat timing passes (setup +13.6 ps at SS, inside ``u_gen2``; hold
+8.8 ps at SS and +10.3 ps at FF), scan, spares (4.19% of the top's logic,
farthest cell 24.2 um from its spare) and SLVT (8.6%) pass. The views read
the paths from ``u_luma.luma_valid_reg`` into the application's height
registers up to 22.6 ps worse than flat timing at SS, as in runs/025.

Revision B
~~~~~~~~~~

The top's respin ran beside the sign-off as ``make signoff`` runs it, one
router pass on two threads: 3,163 s, and the finishing session stopped on
``respin: 2 router markers on the changed nets``. One was a short on M2
between ``_00100_`` (the start-of-frame flag inverted, which the respin
taps) and the base net ``_00020_`` at (214.3, 207.7), the same marker as in
runs/025; the other a short on M5 between the tapped TVALID net, now a
corridor net in the lane, and the base net ``kern_data[132]`` at (197.2,
178.3). The respin of the top now routes on 6 threads for 3 passes
(``RESPIN_TOP_THREADS``, ``RESPIN_TOP_ITERATIONS`` in ``flow/respin.mk``,
9cfe524). Run again, its router took 1,171 s, its violations fell from
155 after the first pass to 81, all between base wires, and the finishing
session read::

  router_markers_on_change 0
  router_markers_between_base_wires 81
  moved_instances 0
  spare_flop_setup_ss_ps 117.2 s_axis_luma_tvalid -> spare_status_flop_2/D
  level_setup_wns_ss_ps 38.6
  level_hold_wns_ff_ps 5.3

The sticky bit takes 4 spare gates and one spare flop, as before. The
patched copies of revision B's RTL and testbench were those of runs/025,
whose inputs did not change, and every patch in ``eco/`` applies to main's
``rtl/`` and ``tb/`` (``patch --dry-run``). Revision B's checks and every bad case
passed (``make checks-b checks-bad check-bad-case check-timing-bad
check-feed-points-bad check-views-bad check-views-lib-bad checks-b-bad
check-handoff-sdc-bad``). The XOR of each revision against its base is
empty below M1::

  xor: kpn_app ... 18 layers below M1, 0 failing
  xor: kpn_top ... 18 layers below M1, 0 failing

The first sign-off of ``kpn_top_b`` (with ``--record``) failed on its
``levels`` check alone: ``kpn_app: no run of its own has judged this
GDS``. The application's respin finishing step had written its GDS again
in this build, equal to runs/025's but for the dates in its header, so
the sign-off of ``kpn_app_b`` in runs/025 no longer named it, and that run
counted the application's power as 0 (151.7 mW for the top against
185.3 mW). ``kpn_app_b`` was signed off again on 12 threads, and
``kpn_top_b`` again with ``--record``::

  SIGNOFF PASS kpn_app_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS kpn_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``kpn_top_b`` reads setup +39.6 ps at SS (``s_axis_luma_tvalid`` to
``u_luma.s_tready_reg/D``), hold +5.3 ps at FF, port skew 29.4 ps with 110
port registers, 1.79% VDD and 1.69% VSS drop and 185.2 mW at TT, with no
change to ports, tree, placement, base layers, pins or outline (its
``[frozen]`` table). Both tops' rows of ``runs/signoff.csv`` are those of
this run's recording sign-offs; the comparing run of ``kpn_top`` passed
against its row, and no comparing run of ``kpn_top_b`` followed its
recording.

Not run
-------

No ``make release`` (release bars, hand-off views) ran on main, and no
build of main ran from an empty folder after the global stage changed.
