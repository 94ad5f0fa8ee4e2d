Runs
====

Every run that decided something, with the stage it reached. Setup is at SS
and hold at FF, both with 5% OCV and the specified uncertainty; placement
figures use estimated wire parasitics and ideal clocks. Cell area counts
standard cells without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - all
     - synthesis
     - gen +32.6, app +32.9, top +100
     - 0
     - not run
     - not run
     - not run
     - 4,768 / 2,919 / 842
     - :doc:`001-first-synthesis`
   * - place-gen-1
     - kpn_gen
     - placement
     - -130.0
     - -12,497.7
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`002-tile-feature-fanout`
   * - place-gen-2
     - kpn_gen
     - placement
     - -4.3
     - -17.3
     - not run
     - 0
     - not run
     - 5,430.5
     - :doc:`002-tile-feature-fanout`
   * - place-app-1
     - kpn_app
     - placement
     - +14.1
     - 0
     - not run
     - 0
     - not run
     - 3,313.6
     -
   * - place-top-1
     - kpn_top
     - placement
     - -77.8
     - -936.8
     - not run
     - not run
     - not run
     - not recorded
     - :doc:`003-top-luma-tvalid`
   * - place-top-2
     - kpn_top
     - placement
     - -11.6
     - -320.8
     - not run
     - 0
     - not run
     - 1,116.9
     - :doc:`003-top-luma-tvalid`
   * - place-spares-1
     - all
     - placement with spares
     - gen -5.3, app +14.4, top -11.1
     - -19.3 / 0 / -214.1
     - not run
     - 0
     - not run
     - spares 139.0 / 83.8 / 80.1
     - :doc:`004-spare-cells`
   * - cts-gen-1
     - kpn_gen
     - clock tree
     - +3.7
     - 0
     - +1.0
     - not run
     - not run
     - not recorded
     - :doc:`005-first-clock-trees`
   * - cts-app-1
     - kpn_app
     - clock tree
     - -38.5
     - -1,398.7
     - -2.8
     - not run
     - not run
     - not recorded
     - :doc:`005-first-clock-trees`
   * - route-app-1
     - kpn_app
     - detailed route, stopped
     - not run
     - not run
     - not run
     - 0
     - 1,429 at 70%
     - not recorded
     - :doc:`005-first-clock-trees`

   * - route-app-2
     - kpn_app
     - routed, ECO, sign-off
     - +6.0
     - 0
     - +3.2
     - 0
     - 0
     - 3,712.3
     - :doc:`006-partition-signoff`
   * - route-gen-2
     - kpn_gen
     - routed, ECO, sign-off
     - +5.6
     - 0
     - -5.8
     - 0
     - 0
     - 5,847.4
     - :doc:`006-partition-signoff`
   * - route-top-1
     - kpn_top
     - routed, trial views
     - -355.6
     - not recorded
     - -52.4
     - 0
     - 0
     - not recorded
     - :doc:`007-top-trial-route`
   * - route-gen-3
     - kpn_gen
     - routed, ECO, hold, sign-off
     - +13.8
     - 0
     - +6.3
     - 0
     - 0
     - 5,794.0
     - :doc:`008-final-partitions`
   * - route-app-3
     - kpn_app
     - routed, ECO, hold, sign-off
     - +2.1
     - 0
     - +5.4
     - 0
     - 0
     - 3,732.0
     - :doc:`008-final-partitions`
   * - route-top-2
     - kpn_top
     - routed on final partitions, sign-off
     - -203.7
     - -2,024.8
     - -15.3
     - 0
     - 0
     - 1,735.5
     - :doc:`009-top-final-partitions`
   * - route-gen-4
     - kpn_gen
     - rebuilt from the grid, sign-off
     - +13.5
     - 0
     - +7.4
     - 0
     - 0
     - 5,788.5
     - :doc:`010-partitions-grid-views`
   * - route-app-4
     - kpn_app
     - rebuilt from the grid, sign-off
     - +5.4
     - 0
     - +7.0
     - 0
     - 0
     - 3,759.4
     - :doc:`010-partitions-grid-views`
   * - route-top-3
     - kpn_top
     - new RTL, mended views, ECO, sign-off
     - -161.5
     - -7,330.5
     - -3.3
     - 0
     - 0
     - 1,780.7
     - :doc:`011-top-new-rtl`
   * - route-top-4
     - kpn_top
     - registered stream flags, slew chains, hold stage, sign-off
     - +32.9
     - 0
     - -5.0
     - 0
     - 0
     - 1,943.0
     - :doc:`012-top-closure`
   * - route-top-5
     - kpn_top
     - hold and slew patch, sign-off (SIGNOFF PASS)
     - +35.2
     - 0
     - +5.0
     - 0
     - 0
     - 1,944.5
     - :doc:`012-top-closure`
   * - respin-dry-1
     - kpn_app
     - rounding respin on the routed base, 21 spare gates
     - +7.9
     - 0
     - +7.6
     - 0
     - 37 router markers, none on the change
     - unchanged
     - :doc:`013-respin-dry-run`
   * - route-top-6
     - kpn_top
     - patch with the spare pull (commits 65c075d, 6ec6d83); sign-off FAIL on port skew (+51 ps) and one slew pin, pull withdrawn
     - +31.5 (flow)
     - 0
     - +4.7 (flow)
     - 0
     - 0 router violations
     - not recorded
     - :doc:`014-top-spare-reach`
   * - route-top-7
     - kpn_top
     - rebuilt with spares along the trunk, patch of runs/012; sign-off stopped on one slew pin, flat hold FAIL (-1.2 ps)
     - +28.4 (flow)
     - 0
     - +4.5 (flow)
     - 0
     - 0
     - not recorded
     - :doc:`015-top-trunk-spares`
   * - route-top-8
     - kpn_top
     - patch without the views' derate, strip repeaters; sign-off (SIGNOFF PASS), flat and spare checks pass
     - +27.4
     - 0
     - +4.5
     - 0
     - 0
     - 1,956.4
     - :doc:`015-top-trunk-spares`
   * - clean-2
     - all
     - make signoff from a clean clone: partitions PASS, application not byte-identical (one mirrored cell)
     - gen +13.5, app +4.6
     - 0
     - gen +7.4, app +6.9
     - 0
     - 0
     - 5,788.5 / 3,764.6
     - :doc:`015-top-trunk-spares`
   * - clean-3
     - all
     - make signoff from a clean clone (commits 307064a, a48a967, 9ea2d98): every level to GDS; top FAIL on record only, row renewed with --record; third start PASS at every level (28, 28, 30) with the checks and bad cases
     - gen +13.5, app +4.6, top +7.7
     - 0
     - gen +7.4, app +6.9, top +5.1
     - 0
     - 0
     - 5,788.5 / 3,764.6 / 1,977.7
     - :doc:`016-clean-signoff`
   * - respin-2
     - kpn_app, kpn_top
     - rounding and sticky bit routed on the clean bases; XOR below M1 PASS at both levels, crossings PASS
     - clamp +313.9, status +705.7
     - 0
     - clamp +29.5, status +24.3
     - 0
     - no marker on the change
     - unchanged
     - :doc:`016-clean-signoff`
   * - views-1
     - kpn_top
     - the top on the partitions' views against flat timing, on the build of runs/016: views up to 12.0 ps better on hold at FF and 48.7 ps on setup at SS; derated views within 4.2 ps on hold
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - :doc:`017-partition-views`
   * - repeat-1
     - kpn_gen, kpn_app
     - two builds of each partition with the mirroring step in a session of its own: byte for byte the same at every stage, and the same as runs/016
     - gen +13.5, app +4.6 (databases of runs/016)
     - 0
     - gen +7.4, app +6.9
     - 0
     - 0
     - 5,788.5 / 3,764.6
     - :doc:`018-repeatable-build`
   * - route-top-9
     - kpn_top
     - derated views, tap-ordered scan chains, repeaters in the global stage, bank grid inside the halo; on the partitions of runs/016; sign-off PASS (29, record renewed with --record), flat, scan, spare, SLVT and view checks pass
     - +52.3
     - 0
     - +5.2 (+3.4 at SS)
     - 0
     - 0
     - 1,858.5
     - :doc:`019-top-closure`
   * - respin-3
     - kpn_app, kpn_top
     - revision B on the top of route-top-9 and the application of runs/016: sticky bit 4 gates and a spare flop, no marker on the change, XOR PASS; kpn_app_b and kpn_top_b SIGNOFF PASS (29 and 30, --record)
     - app +4.6, top +48.1
     - 0
     - app +6.9, top +5.2
     - 0
     - no marker on the change
     - unchanged
     - :doc:`019-top-closure`
   * - repeat-2
     - kpn_top
     - the tree stage's mirroring in a session of its own; two builds, one on the partitions of runs/016 and one in the release run, agree at all 20 outputs, and with runs/019 from the trunk stage on
     - +52.3 (database of runs/019)
     - 0
     - +5.2 (+3.4 at SS)
     - 0
     - 0
     - 1,858.5
     - :doc:`021-top-repeatable`
   * - release-1
     - all, both revisions
     - make release from an empty folder: start 1 out of memory, start 2 stopped at its first sign-off run (--record with --release) and carried on by the same targets; kpn_gen 29, kpn_app 29, kpn_app_b 30, kpn_top 30 PASS with the release bars; the top's respin of revision B unfinished when recorded
     - gen +13.5, app +4.6, top +52.3
     - 0
     - gen +7.4, app +6.9, top +5.2 (+3.4 at SS)
     - 0
     - 0
     - 5,788.5 / 3,764.6 / 1,858.5
     - :doc:`022-release-run`
   * - release-2
     - all, both revisions
     - make -j4 release on a clean clone of f9a5c1e from an empty folder, uninterrupted; kpn_gen 29, kpn_app 29, kpn_app_b 30, kpn_top 30 PASS with the release bars, every level equal to runs/022; runs/signoff.csv renewed by recording runs of their own
     - gen +13.5, app +4.6, top +52.3
     - 0
     - gen +7.4, app +6.9, top +5.2 (+3.4 at SS)
     - 0
     - 0
     - 5,788.5 / 3,764.6 / 1,858.5
     - :doc:`023-release-of-record`
   * - rebuild-1
     - kpn_gen, kpn_app
     - release 1.0 (2492571) rebuilt to the partitions' sign-off, equal to runs/023; power and cell breakdown, memory activity
     - gen +13.5, app +4.6
     - 0
     - gen +7.4, app +6.9
     - 0
     - 0
     - 5,788.5 / 3,764.6
     - :doc:`024-power-breakdown`
   * - gated-app-2
     - kpn_app
     - memory clock gates on the frozen outline; routed and through the ECO stage, the hold stage stopped on DRT-1231
     - -21.4 (after the ECO stage)
     - -1,074.8
     - -0.2 (after the ECO stage)
     - 0
     - 0 after routing
     - not recorded
     - :doc:`024-power-breakdown`
   * - rebuild-2
     - all
     - mended RTL, every level to sign-off; the top fails on one slew pin, port skew and its record, revision B's top respin on one router marker
     - gen +13.5, app +4.6, top +25.1
     - 0
     - gen +7.4, app +6.9, top +5.1 (patch stage)
     - 0
     - 0
     - not recorded
     - :doc:`025-reset-read-and-word-split`
   * - corridor-1
     - kpn_top
     - s_axis_luma_tvalid along the lane; routed and signed off, failed on the slew of the luma TLAST and TUSER nets (425.6 ps)
     - +27.5 (patch stage)
     - 0
     - +6.3 (patch stage)
     - 0
     - 0
     - not recorded
     - :doc:`026-top-west-channel-nets`
   * - corridor-2
     - kpn_top
     - every west-channel net to the strip along the lane; routed, SIGNOFF PASS with its record renewed
     - +40.1
     - 0
     - +5.3
     - 0
     - 0
     - 1,837.8
     - :doc:`026-top-west-channel-nets`
   * - corridor-2-b
     - kpn_top_b
     - respin of the sticky bit on corridor-2, three router passes on 6 threads, no marker on the change, XOR empty below M1; SIGNOFF PASS with its record renewed
     - +39.6
     - 0
     - +5.3
     - 0
     - 0
     - 1,837.8
     - :doc:`026-top-west-channel-nets`

Testbench and mutants
---------------------

All 12 runs of the top-level testbench pass on the RTL (``make bench``).
The workload reads ``FIGURE pixels_per_kclock 1000`` and fails unless the
measured rows leave one pixel per clock. Every pixel of every run leaves 9
clocks after its completing beat. Coverage of lines and branches is 100%
at every level, with two exclusions whose reasons stand in the sign-off
configurations (the output clamp, which the kernel arithmetic cannot reach,
and the ``scan_mode`` bypasses of the reset synchronizers). The default
mutant draws pass their bars at every level. On the working tree after
9c84d07 they give kpn_app 29/30 and 18/20 and kpn_top 29/30 and 19/20, and
kpn_gen gave 28/30 and 20/20 in CI at commit 4992a8f. The geometry, presets
and workload runs were sharpened against survivors of a second draw
(``--seed 2``), where kpn_gen went from 27/30 to 29/30 and kpn_app from
28/30 to 29/30. On the working tree after 9c84d07 the second draw gives
kpn_app 29/30 and 18/20 and kpn_top 29/30 and 19/20.

A survivor was called equivalent only where its outputs were compared with
the unmutated design's on every clock of all 12 runs ("same port trace").
The written tag of bank 3 and the kernel FIFO's clock gate do change the
ports, but only in what the specification leaves free, so no test was
found for either (:doc:`020-mutant-tests`). Survivors of the default draw:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - Mutant
     - Why no test catches it
   * - kpn_top
     - lost reset on tile 3's projection word-valid flag
     - equivalent for a reset of two clocks or more: in reset the flag
       clears through its data input within about 48 clocks of the 40 ns
       minimum reset; same port trace
   * - kpn_top
     - bank 3's write flag inverted where the written tag is updated
     - The written column follows the kernel in the write register, so
       bank 3 reports a written kernel a clock late, or a clock early when a
       read has pushed its write back. Reads of bank 3 move by a clock, every
       pixel is correct and only the TREADYs move. The specification fixes
       neither the generator latency nor when a written kernel is read. With
       the features started up to 400 clocks late, the mutant's first row
       never took longer than the design's.
   * - kpn_gen
     - clock gate test enable inverted in one tile's preset request gate
     - equivalent at the top, which holds ``pw_address`` and ``pw_data``
       between preset writes that are at least 8 clocks apart; same port
       trace
   * - kpn_gen
     - residual bit 7 stuck at 0
     - equivalent: the residual lies between 1 and 28
   * - kpn_app
     - clock of one kernel FIFO entry's gate inverted
     - The entry loads the same kernel half a clock early, which the head
       register can see only in a clock whose product is not valid. Only
       ``m_axis_filt_tdata`` differs, in 8 clocks of the 12 runs, each with
       TVALID low, where the interface leaves TDATA free.
   * - kpn_app
     - geometry taken on every luma beat instead of the first
     - the top holds ``cfg_width`` and ``cfg_height`` from a frame's first
       beat to its last and changes them only between frames, and the
       compare values are first used W+3 beats later; same port trace
   * - kpn_app
     - line-memory quarter set to 1 at frame start
     - every row goes one memory further round and the window orders the
       memories by the same quarter, so every valid window is unchanged;
       only TDATA differs, while TVALID is low
