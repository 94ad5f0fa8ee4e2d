The top's weaknesses fixed at their causes
==========================================

The top was rebuilt from its placement on the partitions of runs/016, with
the views derated as in :doc:`017-partition-views`, in the main build
folder at 6 threads (``make final-top``). This record takes the findings of
the review of runs/016 one by one. Before is the clean build of runs/016,
after is this build; both figures come from the stage reports unless a
sign-off run is named.

VSS drop at bank 1
------------------

The M1 rail along the lower edge of bank 1's halo drew its current from
the east lane's strap at its west end alone (runs/014), because the core
grid stopped at the full halo and its M5 straps ended on the rail without
a via. The tiles had the same fault and their grid stops half a row inside
the halo (runs/010). The banks' grid of the top now does the same
(``flow/pnr/top_pdn.tcl``), for all four banks and both supplies.

Slew across the application
---------------------------

The global stage judged slew on global-route wires and sized drivers up,
some to BUFx24, where the wire across the application set the slew. The
hold stage then put the same nets through repeaters in the north strip and
sized 475 more cells. The global stage now puts those repeaters in first
(``strip_repeaters``), sizes a buffer only where its own output is at half
the limit or more, and splits the other nets with a repeater halfway to
their loads. It also drives every partition input at 100 ps or less, for
the views (:doc:`017-partition-views`). The new cells' wires are estimated
from placement while they go in: each buffer inserted on global-route
parasitics routed its nets again, about 3 s a buffer, and the first
attempt was stopped after 20 minutes with 63 nets done.

Clock of the stream registers
-----------------------------

``s_axis_luma_tvalid`` met ``u_luma.luma_sof_reg`` by 7.7 ps at SS in
runs/016, through four wire buffers from the west pins. A block of the luma
stage's 15 port registers at the west port was tried first: the position
counters stayed at the gap, and TVALID to TREADY missed by 246 ps on
global-route wires, so the block was dropped. The hold stage now gives a
stream register whose input path is under 20 ps a delay buffer at its clock
pin, while the paths that it launches keep 40 ps. In this build it found no
such register: with the slew repair above, the stream inputs kept 54.2 ps
at SS after the routing stage, against 9.9 ps before.

Hold buffers
------------

``flow/route/top_hold_classes.tcl`` classes every hold buffer of a top
database by the endpoints it serves, their launch points and the parts of
their slack. On runs/016 (3,257 buffers) it found no class caused by a
short data path: a scan hop with no logic has 26 to 33 ps of clock to Q at
FF. The buffers stood for the tree stage's margin (1,654), slack the paths
gained after the tree stage (538), the clock derate on unshared clock paths
(695) and clock skew (361). 564 of the 694 buffered scan hops went from one
clock tap or gate to another, at 2.66 buffers a hop against 1.18 within
one. The chains had been stitched by location before the taps existed.

The tree stage now stitches the top's five chains of ``clk`` again by tap
and gate before it repairs hold (``flow/route/top_scan.tcl``): each chain
keeps its flops, in groups of one tap or gate. The group changes along the
chains fell from 684 to 49. Its hold margin, which stood for the slack that
hops between taps lost later, is 10 ps instead of 15.

Router restart
--------------

The hold and patch stages restarted the detailed router in their own
session on DRT-1231, and in runs/014 the restart ended with 247 violations.
The routing of both stages is now in ``flow/route/top_droute.tcl``: on
DRT-1231 the stage writes its database and the pins, and a fresh session
(``flow/route/top_restart.tcl``, stopped after an hour) takes the pins'
nets off, routes again and finishes the stage.

Result
------

The patch stage found 8 endpoints under its hold margins and no setup work.
The top's sign-off (``signoff run signoff/kpn_top.toml``) passed every
check but ``record``, whose row held the figures of runs/016::

  record setup_slack_ns fail 0.052316, recorded as 0.007707 (within 0.0168)
  record cell_area_um2 fail 1858.5, recorded as 1977.7 (within 39.6)
  record wire_length_um fail 2.8145e+05, recorded as 2.9801e+05 (within 5.96e+03)
  SIGNOFF FAIL kpn_top (not signed off): 29 passed; failed: record

The row was renewed by a second run with ``--record``. The drop map puts
the worst point of both rails at the east lane's trunk buffer (VDD 1.85%,
VSS 1.70%); bank 1's rail is no longer the worst.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/016
     - This build
   * - Setup at SS, sign-off
     - +7.7 ps
     - +52.3 ps
   * - Hold at FF / SS, sign-off
     - +5.1 / +12.3 ps
     - +5.2 / +3.4 ps
   * - Flat timing, setup at SS / hold at FF
     - +6.9 / +5.1 ps
     - +13.6 / +5.2 ps (the tile's own path and a bank input)
   * - Static drop VDD / VSS
     - 1.87% / 1.94%
     - 1.85% / 1.70%
   * - Hold buffers (tree, hold, patch stage)
     - 3,257 (2,871, 363, 23)
     - 2,123 (1,364, 748, 14)
   * - Hold stage run time
     - 1,705 s
     - 1,536 s
   * - Slew at the global stage: pins over 320 ps before and after
     - 183 and 120
     - 154 and 3
   * - Signal buffers of BUFx12 and above after the global stage / final
     - 335 / 732 (BUFx24: 20 / 104)
     - 621 / 624 (BUFx24: 1 / 4)
   * - Cells the hold stage sized or added for slew
     - 475, and 382 strip repeaters
     - 3, and no strip repeater
   * - Placed cells, cell area
     - 13,760, 1,977.7 um2
     - 12,591, 1,858.5 um2
   * - Power at TT on the workload
     - 185.5 mW
     - 185.3 mW

The strong buffers after the global stage are now mostly the 405 strip
repeaters (BUFx12f), which the hold stage added before.

The scan shift check simulated the kit's zero-delay models, and behind a
clock tree a flop took its neighbour's new value in the same edge: on the
routed top of runs/016 the chains read 443 to 472 shifts for 478 flops.
The check therefore ran on placed databases only, before the tree. Its
clocked cells now switch 10 ps after the edge, and the top is checked from
its routed database, whose chains the tree stage stitched again: 6 chains,
2,455 flops, 0 findings. The routed top of runs/016 passes the same check.

Revision B on this base
-----------------------

The sticky kernel-wait bit was respun on this top (``make respin-top`` at 4
threads, in a clone of commit 97aba99 with the bases as inputs) and its
layout merged with the application's rounding respin of runs/016, whose
base is unchanged. On the base of runs/016 the bit's AND2 loaded the TVALID
net and the top's sign-off of revision B missed setup by 7.3 ps at SS. On
this base::

  gates_used 4
  spare_flops_used 1
  router_markers_on_change 0
  router_markers_between_base_wires 63
  moved_instances 0
  level_setup_wns_ss_ps 45.7
  level_hold_wns_ff_ps 5.2
  xor: 18 layers below M1, 0 failing

Both changed levels of revision B pass their sign-off, run with
``--record`` in that clone, whose rows are now in runs/signoff.csv::

  SIGNOFF PASS kpn_app_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS kpn_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Revision B
     - Setup SS / FF
     - Hold SS / FF
     - Drop VDD / VSS
     - Power
   * - kpn_app_b
     - +4.6 / +48.2 ps
     - +18.6 / +6.9 ps
     - 0.51% / 0.38%
     - 33.6 mW
   * - kpn_top_b
     - +48.1 / +171.7 ps
     - +3.4 / +5.2 ps
     - 1.85% / 1.70%
     - 185.3 mW (whole block)

The frozen check passes at both levels (no cell added, removed, resized or
moved), and equivalence holds between the patched RTL's netlists and the
respun layouts. The application's revision views were written again from
its respun database for the top's run. These runs were made by hand in the
clone, not by ``make signoff``.

Not done
--------

The hold buffers that routing made unnecessary (about 1,100 on runs/016 by
the class script) are not taken out, the scan chains of the partitions keep
their order by location, and the banks' clock leads at FF are not fitted to
their inputs. The global stage left 27 partition inputs over 100 ps of
slew, where the wire repeater could not go in (EST-0104 during the
insertion) and the driver was sized instead. The router restart did not
occur in this build, so the restart session has not run.
