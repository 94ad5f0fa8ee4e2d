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


Testbench and mutants
---------------------

All 12 runs of the top-level testbench pass on the RTL (``make bench``).
The workload reads ``FIGURE pixels_per_kclock 1000``, and every pixel of
every run leaves 9 clocks after its completing beat. The mutant draws of
every level pass their bars (commit 7fc0797). Survivors:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Level
     - Mutant
     - Why no test catches it yet
   * - kpn_top
     - lost reset on the projection's word-valid flag
     - not analysed yet
   * - kpn_top
     - bank 3's write flag inverted where the written tag is updated
     - by reasoning, the tag moves only while a kernel waits for its slot,
       and the application reads that kernel three clocks after the tag
       moves, when the write has happened
   * - kpn_gen
     - clock gate test enable inverted in one tile's preset request gate
     - the gated register's input does not change while the gate is off
       in any run, so a free-running clock looks the same
   * - kpn_gen
     - residual bit 7 stuck at 0
     - the residual never exceeds 28, so the bit is always 0 (equivalent)
   * - kpn_app
     - clock of one kernel FIFO entry's gate inverted
     - not analysed yet
   * - kpn_app
     - geometry taken on every luma beat instead of the first
     - the top changes ``cfg_width`` and ``cfg_height`` only with a first
       beat, so the registers see the same value
   * - kpn_app
     - one bit of the next word's column offset at frame start inverted
     - not analysed yet
