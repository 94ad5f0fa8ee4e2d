Release 1.0
===========

Release 1.0 of Kellyite-KPN is commit ``f9a5c1e``. It contains two
revisions of the hard macro ``kpn_top`` for ASAP7 at 1.188 GHz:

- Revision A, the base, built from the RTL frozen at commit ``75f6467``.
- Revision B, a metal-only respin of revision A. The application adds half
  an LSB before it drops the fraction of the filtered sum (still clamped at
  1023), and STATUS bit 2 (KERNEL_WAIT) is set when the application waits
  on a kernel slot and cleared at frame start. The tile ``kpn_gen`` is the
  same in both revisions.

Both revisions were built from the RTL in an empty build folder by one
uninterrupted ``make -j4 release`` on a clean clone of that commit, which
signed off every level of both revisions with the release bars, ran the
project's checks on both and their bad cases, and built the hand-off views
(runs/023, the build of record).

Contents
--------

``make handoff`` writes the views of each revision into
``build/handoff/A`` and ``build/handoff/B``, with a manifest that gives
every file's checksum and the stage that wrote it. :doc:`integration`
describes each view and how to use it.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision A
     - Revision B
   * - ``kpn_gen``
     - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode,
       spare-cell map
     - those of revision A
   * - ``kpn_app``
     - the same views
     - the same views of the respin, which takes 21 spare gates
   * - ``kpn_top``
     - the same views
     - the same views of the respin, which takes 4 spare gates
       and one spare flop

Revision B also carries the respin scripts (``flow/respin``) and the RTL
and testbench patches of each change (``eco/``), so that a stepping with
the kernel-wait bit alone can be built (see :doc:`integration`, Stepping
with the kernel-wait bit alone).

Results
-------

Setup at SS and FF and hold at SS and FF in function mode, from the
sign-off runs of runs/023. TNS is 0 at every corner. Drop is static, on VDD and VSS.

.. list-table::
   :header-rows: 1

   * - Level and revision
     - Verdict
     - Setup SS / FF (ps)
     - Hold SS / FF (ps)
     - Drop VDD / VSS
     - Power at TT
   * - ``kpn_gen``, A and B
     - PASS, 29 checks
     - +13.5 / +159.7
     - +16.4 / +7.4
     - 0.74% / 0.85%
     - 26.6 mW
   * - ``kpn_app``, A
     - PASS, 29 checks
     - +4.6 / +48.2
     - +18.6 / +6.9
     - 0.51% / 0.38%
     - 33.6 mW
   * - ``kpn_app``, B
     - PASS, 30 checks
     - +4.6 / +48.2
     - +18.6 / +6.9
     - 0.51% / 0.38%
     - 33.6 mW
   * - ``kpn_top``, A
     - PASS, 30 checks
     - +52.3 / +176.4
     - +3.4 / +5.2
     - 1.85% / 1.70%
     - 185.3 mW, whole block
   * - ``kpn_top``, B
     - PASS, 31 checks
     - +48.1 / +171.7
     - +3.4 / +5.2
     - 1.85% / 1.70%
     - 185.3 mW, whole block

Flat timing across the hierarchy gives +13.6 ps of setup at SS and +5.2 ps
of hold at FF in both revisions. The XOR of each revision-B layout against
its base is empty below M1.

Known limitations
-----------------

- The SRAM models are typical only. Power, static drop and the timing of
  paths that start or end at an SRAM are estimates (see :doc:`integration`,
  Estimates).
- The block holds about 204,000 placed cells, about 60% over the
  requirements' estimate of 126,000. The specification's Planned size
  gives the reason by unit. Every level is within its locked cell bar.
- About 1,100 of the top's 2,123 hold buffers were placed by the tree stage
  and are no longer needed once the top is routed. They are not taken out,
  and the banks' clock leads at FF are not fitted to their inputs.
- The partitions' views carry no derate on their setup checks at their
  inputs, and 27 partition inputs see more than the 100 ps of slew that the
  views assume. Flat timing across the hierarchy judges those paths, and the
  top's own sign-off agrees with it within 2.3 ps on the worst of them.
- The router's restart session for DRT-1231 has never run, because no build
  met the error since the session was written.
- Two surviving mutants (bank 3's written tag and one kernel FIFO entry's
  clock gate) change the ports only where the specification leaves them
  free, and no test was found for them. Seven survivors in all are listed
  with their reasons in the run records.
- Throughput at 20 multipliers is not measured, because the testbench may
  not override the parameter.
- No sign-off configuration exists for a stepping with the kernel-wait bit
  alone (see :doc:`integration`, Stepping with the kernel-wait bit alone).

Faults found after the release
------------------------------

Two faults of release 1.0 are mended on main, which is not yet released:

- A core register read in flight when ``rst_n`` falls can complete OKAY
  with the register's reset value instead of PSLVERR or the value from
  before the reset. Discard a core register read that completes while
  the core's reset begins.
- With ``MULTIPLIERS`` = 20 a preset write to word 3 of the active preset
  can give a pixel in flight a word that never existed. Release 1.0 is
  built with 25 multipliers, where every word is read once.
