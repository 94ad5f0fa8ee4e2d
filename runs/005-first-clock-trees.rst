First clock trees of the partitions
===================================

The clock-tree stage (``flow/route/cts.tcl``) builds the tree with M5 wire
parasitics for the clock, hangs the memory clock pins on the register tree
after it is built, sources the SDC again with the tree in place, and
repairs setup at SS and hold at FF. The figures are from the stage's own
report, with estimated wire parasitics, on the placement with spares.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at SS
     - TNS at SS
     - Hold at FF
     - Insertion SS / FF
     - Spread at SS
     - Hold buffers
   * - kpn_gen
     - +3.7 ps
     - 0
     - +1.0 ps
     - 241.6 / 157.2 ps
     - 32.9 ps
     - 1,310
   * - kpn_app
     - -38.5 ps
     - -1,398.7 ps
     - -2.8 ps (12 endpoints)
     - 221.4 / 150.7 ps
     - 23.4 ps
     - 2,185

The application's worst paths run from ``krd_west_kernel_valid`` to the
enables of the kernel FIFO's clock gates::

  worst_setup_ss -38.5 ps krd_west_kernel_valid -> kernels.store[7].gate.icg/ENA

A clock gate's enable is captured by its latch, which opens on the clock
at the gate, ahead of the registers that the gate drives, so the enable
path loses the tree's insertion after the gate. The input also carries
500 ps of partition budget. The fix is not made yet. A register for the
kernel's valid bit at the partition edge, or enables formed one clock
earlier, would remove the path.

The first detailed route of the application stopped at 70% with 1,429
violations and ``DRT-0255`` (no path for ``memory_clock3`` and a signal
net beside the line memories); the second route of the application was
running when this record was written. Neither partition has a routed
database, GDS or sign-off run yet.
