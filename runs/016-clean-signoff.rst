make signoff from a clean clone, and a setup patch of the top
============================================================

``make -j2 signoff`` ran in a fresh clone of commit 307064a with an empty
build folder, at the pinned thread counts (kpn_gen 4 and 5 for detailed
routing, kpn_app 4, kpn_top 6). It rebuilt every level from its RTL to
GDS. After the top's hold stage the flow read -1.9 ps of setup at SS, and
the patch stage that followed repairs only hold and slew, so the run was
stopped in that stage, the patch stage was given a setup repair (commit
a48a967), the clone was moved to that commit and ``make -j2 signoff`` was
started again in the same build folder. Every stage whose content key was
unchanged was kept: both partitions to GDS with their views, and the top up
to its hold stage. The partitions' sign-off runs ran again from the
beginning, because ``make signoff`` always runs them.

The first start had no ``../shared`` beside the clone, so its partition
runs reported lock as not applicable; the second start had it, and lock
passed in both partition runs and in the top's.

Partitions
----------

Both partitions pass sign-off in the second start::

  SIGNOFF PASS kpn_app: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kpn_gen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The tile reads the figures of runs/010 to the last digit (setup +13.5 ps at
SS, hold +7.4 ps at FF, 5,788.5 um2, 41,612 placed cells, 26.6 mW). The
application reads the figures of the clean run of runs/015 (setup +4.6 ps,
hold +6.9 ps, 3,764.6 um2), not those of runs/010 (25,356 placed cells
against 25,281).

To test repeatability, ``make final-app`` ran a second time at the same
commit and thread count in another build folder, beside the clean run. The
two agree byte for byte from synthesis to the placed database, and again
from the routed database to the final one. They differ only in the clock
tree stage's database: its last step, ``optimize_mirroring``, mirrored 6,000
cells in one run and 6,001 in the other (DPL-0020), from inputs that were
the same up to that step. The routing stage's legalization at its start
removes the difference. So the placer's mirroring step is not repeatable,
but on this pair the application's final database is. Why runs/010's
application differs is not known; its build folder no longer exists.

Top
---

The top reads the application's new views, so it is a new build, not the
top of runs/015. After the hold stage the flow read::

  setup_wns_ss_ps -1.9   (1 endpoint)
  hold_wns_ff_ps  -2.8   (3 endpoints)

The setup miss is ``s_axis_luma_tvalid`` to ``u_luma.luma_sof_reg``: the
input's budget refers to a register of ``u_west_return`` clocked 81 ps
later than the capturing flop, and the data crosses from the west port
through four wire buffers (160 ps) before an AND3, a NAND2, a buffer and
an inverter. The patch stage now sizes the cells of the worst setup path at
SS, one cell at a time (``flow/route/top_setup.tcl``): it keeps a change
only if the path gains, no other path at SS becomes worse than the path
was, and hold at FF gets no worse than the patch's margin. On the hold
stage's extraction one change sufficed::

  setup: wire5058 BUFx10_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, u_luma.luma_sof_reg/D from -1.9 to 11.2 ps

Routed and extracted again, the path reads +3.6 ps (final stage). The same
stage buffered 17 hold endpoints (33 cells) and put 10 repeaters on nets
across the application.

The top's sign-off ran first inside ``make signoff`` and failed only its
``record`` check::

  fail setup_slack_ns: 0.007707, recorded as 0.027384 (within 0.0168)
  SIGNOFF FAIL kpn_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The recorded figure was that of the top of runs/015, which read the
application of runs/010. The top's sign-off was then run again with
``--record`` (``make signoff-top SIGNOFF_FLAGS=--record``), which renewed the
top's row of runs/signoff.csv (commit 9ea2d98)::

  SIGNOFF PASS kpn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Because the make run stopped at the top's sign-off, the project's checks
and their bad cases then ran by their own targets in the same build folder
(``make -j2 checks check-place-gen check-place-app check-place-top
check-timing`` and ``make -j2 checks-bad check-bad-case check-timing-bad
check-feed-points-bad``). All passed, and every bad case failed as it must.
``make -j2 signoff`` was then started a third time on the same build folder
with the renewed row, to run the whole target in one go; its outcome is
under "Third start" below.

Sign-off figures of the build (functional mode; shift mode reads the same
hold and more setup at every level):

.. list-table::
   :header-rows: 1

   * - Figure
     - kpn_gen
     - kpn_app
     - kpn_top
   * - Die, um
     - 155.95 x 97.20
     - 64.37 x 205.20
     - 469.15 x 221.40
   * - Core, um
     - 153.79 x 95.04
     - 62.21 x 203.04
     - 466.99 x 219.24
   * - Utilization
     - 50.57%
     - 52.49%
     - 85.08% with the partitions and banks as macros
   * - Placed cells
     - 41,612
     - 25,356
     - 13,760 (3,257 hold buffers)
   * - Setup WNS at SS / FF, ps (TNS 0)
     - +13.5 / +159.7
     - +4.6 / +104.9
     - +7.7 / +136.0
   * - Hold at SS / FF, ps
     - +16.4 / +7.4
     - +18.6 / +6.9
     - +12.3 / +5.1
   * - Static drop VDD / VSS
     - 0.74% / 0.85%
     - 0.51% / 0.38%
     - 1.87% / 1.94%
   * - Power at TT on the workload
     - 26.6 mW
     - 33.6 mW
     - 185.5 mW, whole block
   * - Verdict
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29 with ``--record``; 30 in the third start

The top's worst setup path is the luma TVALID input above (+7.7 ps at SS);
its worst hold, bank 2's write data at FF (+5.1 ps). Clock insertion of the
top is 505.9 ps at SS, its skew 74.3 ps, and its port skew 32.4 ps.

The project's checks on this build:

* flat timing across the hierarchy (partitions' SPEF joined to the top's):
  setup +6.9 ps at SS and hold +5.1 ps at FF in functional mode, both at
  the top's own paths above; in shift mode setup +329.0 ps at SS and hold
  +5.1 ps at FF. The slot path reads +146.4 ps of setup at SS and +82.1 ps
  of hold at FF. All four sessions pass.
* clock insertion, skew, memory lead and clock-path slew: PASS at every
  level, mode and corner (18 sessions).
* spare cells: kpn_gen 2.46% of logic area, farthest cell 14.0 um;
  kpn_app 2.28%, 12.8 um; kpn_top 3.81%, 28.6 um. All pass (limit 30 um).
* SLVT share: kpn_gen 13.0%, kpn_app 5.5%, kpn_top 7.6% of cells.
* placement checks: tile utilization 52.0% predicted, application 51.6%;
  channels 10.82 um; M7 blocked over 33.4% of the die width; scan chains
  of at most 502 flops, every scan flop chained.
* the scan shift simulation of every level and the four-state reset
  simulation of the RTL and the netlist: PASS.

Respin on the clean bases
-------------------------

The two revisions of runs/013 were made again on the bases of this build,
at four threads (``make respin-app respin-top check-respin-xor-app
check-respin-xor-top check-respin-rounding respin-crossings`` with the base
and views of this build):

* Rounding in kpn_app: 21 spare gates, no spare flop, no cell moved, no
  router marker on the change (47 between base wires, as in runs/013);
  clamp stage +313.9 ps setup at SS and +29.5 ps hold at FF; the clamp's
  gates evaluated on 14,336 vectors with none wrong; XOR below M1: 18
  layers, none differing.
* Sticky kernel-wait bit in kpn_top, now routed: 4 spare gates and the
  spare flop ``spare_status_flop_0`` on the port tap's leaf, 0.8 um from
  the holding flop; no cell moved; no marker on the change (82 between
  base wires after the router's second pass, which the finish script
  counts apart); the holding flop's input +705.7 ps setup at SS and
  +24.3 ps hold at FF, the spare flop's own input +73.9 ps and +37.5 ps.
  XOR below M1 of the top's revision against its base, with the tile's
  base layout and the application's revision merged: 18 layers, none
  differing. The crossings check of the top's sign-off on the routed
  revision: 8 of 8 items pass.

The application's revision was built twice, first from this build's
application and again from a second build of it at the same commit, whose
final database is the same byte for byte (above); the top's revision
merges the second. Neither revision was signed off in full or simulated at
gate level.

Third start
-----------

``make -j2 signoff`` was started a third time at 10:17 on the same build
folder, at commit 9ea2d98. Every stage's key was unchanged, so it ran the
partitions' and the top's sign-off and then the checks and their bad
cases, and ended with exit code 0 after 3955 s (65 min)::

  SIGNOFF PASS kpn_app: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kpn_gen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kpn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's 30 include ``record``, now against its renewed row. The checks
read the figures given above.

What was not done
-----------------

* The build was not made by one uninterrupted ``make signoff`` from an
  empty folder: the first start was stopped for the setup patch, and the
  second stopped at the top's ``record`` check. The third start ran the
  whole target on the kept stages.
* The partitions' views still carry the late derate of their constraints
  (runs/015).
* The placer's ``optimize_mirroring`` is not repeatable (one cell in 6,000
  in this build's clock tree stage), though on the pair here the final
  databases agree.
* The top's setup margin fell from +27.4 ps to +7.7 ps at SS with the
  rebuilt application's views, and its VSS drop is 1.94% against 2.0%.
* The setup repair in the patch stage sizes cells only; it had one path to
  mend here, and its result after routing (+3.6 ps in the flow, +7.7 ps at
  sign-off) fell short of its target of 5 ps in the flow.
