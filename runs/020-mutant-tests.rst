Two surviving mutants without a test
====================================

The default mutant draw leaves two survivors that are not equivalent: mutant
105 of kpn_top, in the written tag of bank 3, and mutant 7 of kpn_app, in a
clock gate of the kernel FIFO. Each was looked at for a test from the
specification and the interface document. Neither changes anything that
those documents fix, so the testbench was not changed and both stay in the
survivors' table of the run index. The mutants check ran at both levels on
the working tree after 9c84d07, with the default draw and with the second::

  signoff run signoff/kpn_top.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/kpn-tb/top-before
  signoff run signoff/kpn_app.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/kpn-tb/app-before
  signoff run signoff/kpn_top.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/kpn-tb/top-seed2 --seed 2
  signoff run signoff/kpn_app.toml --only design,bench,coverage,mutants -j 2 --out /var/cache/kpn-tb/app-seed2 --seed 2

The default draw reported::

  PASS  mutants      2 of 2 items passed, 803 s
          note: survivor 105 (control): rtl/kpn_top_bank.sv:86: u_bank3.sram.write inverted as the
          condition of 'end else if (write) begin', in the logic of u_bank3.written_column
  PASS  mutants      2 of 2 items passed, 230 s
          note: survivor 7 (all): rtl/kpn_clock_gate.sv:10: kernels.store[0].gate.clk inverted at pin
          CLK of kernels.store[5].gate.icg

To see what each mutant does at the ports, a copy of the testbench that
prints every port at every clock was built outside the repository, once on
the RTL and once with the mutant written into a copy of its module. Its
traces match those of the mutants check's own build (``+signoff_mutant=N``)
in every clock, with TDATA compared only where TVALID is high.

Written tag of bank 3
---------------------

The mutant updates bank 3's written column in every clock without a write,
instead of at each write. The written phase is still right. The column
therefore follows the kernel in the write register. After most writes the
bank reports its kernel one clock late. When a read has pushed a write back
by a clock, the bank reports the kernel one clock early, which is still
after the write, because the application registers the tag and decides a
clock ahead. Reads of bank 3 move by a clock and every pixel is correct.

.. list-table:: Clocks in which the mutant's ports differ from the design's
   :header-rows: 1

   * - Run
     - ``s_axis_feat_tready``
     - ``s_axis_luma_tready``
     - ``m_axis_filt_tvalid``
   * - workload
     - 28
     - 0
     - 0
   * - stalls
     - 164
     - 407
     - 844
   * - geometry
     - 4,672
     - 0
     - 0
   * - pauses
     - 10
     - 7
     - 10
   * - presets, core_reset, apb_reset, both_resets, framing
     - 78, 76, 116, 2, 74
     - 0
     - 0
   * - registers
     - 0
     - 0
     - 0
   * - random, seeds 11 and 12
     - 6, 2
     - 0, 6
     - 0, 6

The luma TREADY moves only in runs whose feature source leaves gaps, because
only there is a kernel written just before it is needed. The specification
fixes the latency after a luma beat is accepted and one pixel per clock
within a row, but neither the generator's latency nor the clock at which a
written kernel is read. To look for a feature lead at which the design keeps
one pixel per clock and the mutant does not, a frame of four rows was sent
with its feature stream started 0 to 400 clocks after the luma, in steps of
2 clocks (201 runs for each width).

.. list-table:: First feature beat delayed, four output rows
   :header-rows: 1

   * - W
     - Rows at one pixel per clock, design
     - The same, mutant
     - Mutant slower
     - Mutant faster
   * - 8
     - 6 runs
     - 6 runs
     - 0
     - 97
   * - 16
     - 22 runs
     - 22 runs
     - 0
     - 89
   * - 64
     - 118 runs
     - 118 runs
     - 0
     - 41
   * - 128
     - 201 runs
     - 201 runs
     - 0
     - 0

In the other runs the design's first row leaves with 2 or 4 bubbles too,
for example where a read and a write of one bank meet and the write waits a
clock. The mutant only moves those bubbles, and in 227 runs it leaves
fewer. With both streams always valid the luma never waited, in the design
or the mutant, over 30 random sequences of ten frames each (W from 8 to
960, H from 1 to 10). The mutant also passed 150 further runs (the random,
stalls, pauses, geometry, core_reset and both_resets tests at seeds 1 to
25). No throughput or latency check can therefore catch it.

Kernel FIFO entry 5
-------------------

With its clock inverted, the gate of entry 5 loads the entry at the falling
edge, half a clock before the rising edge at which it would load. The word
is the same, because the FIFO's inputs come from flops. The head register
samples an entry while it is being loaded only when the FIFO is empty, and
then no valid product uses it. Over the 12 runs ``m_axis_filt_tdata``
differs in 8 clocks (7 in stalls, 1 in random seed 12), every one with
TVALID low, and no other port differs in any clock. The output has no
TREADY, and the interface gives TDATA only for a transfer, apart from bits
15:10, which are always 0. No test can see the mutant. It also passed 80
further runs (the random, stalls, pauses and geometry tests at seeds 1 to
20).

Results
-------

No test was added, so the figures below are the same before and after.

.. list-table:: Mutants check, working tree after 9c84d07
   :header-rows: 1

   * - Level
     - Draw
     - All
     - Control
     - Survivors
   * - kpn_top
     - default
     - 29/30
     - 19/20
     - 10, 105
   * - kpn_app
     - default
     - 29/30
     - 18/20
     - 7, 100, 105
   * - kpn_top
     - ``--seed 2``
     - 29/30
     - 19/20
     - 24, 95
   * - kpn_app
     - ``--seed 2``
     - 29/30
     - 18/20
     - 13, 94, 105

Mutant 95 of the second draw at kpn_top is of the same kind: it updates bank
0's written column in every clock. In the same sweep (W of 8, 16 and 64, in
steps of 4 clocks) it was slower than the design in 132 runs, but never in a
run whose rows the design kept at one pixel per clock. Design, bench and
coverage passed in all four runs. The 12 bench runs took 4.8 s at kpn_top
and 4.4 s at kpn_app, within the 9 s that the design files allow.

Not checked
-----------

The kpn_gen level and the gate-level simulations were not run. Mutant 24
of kpn_top and the kpn_app survivors of the second draw were not examined.
The traced testbench and the sweep are not in the repository.
