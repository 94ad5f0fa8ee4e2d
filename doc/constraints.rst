Constraints
===========

Each level has one SDC file for each mode, ``constraints/LEVEL.func.sdc``
and ``constraints/LEVEL.shift.sdc``. A mode file creates the clocks and
sets the case analysis of the scan pins, and then sources the level's
shared file ``constraints/LEVEL.sdc``, which holds the uncertainty, the
derates, the drivers and loads, the port budgets and the exceptions. Times
are in ps and capacitances in fF, as in the ASAP7 Liberty files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - scan_en, scan_mode
   * - func
     - 841.7 ps
     - 10 ns
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

The setup uncertainty is 25 ps on clk and 300 ps on pclk, and the hold
uncertainty is 8 ps on both. Cells and nets are derated by 5% early and
late. The fakeram macros have a typical view only, so their cell delays
are derated by 10%. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 4 fF.

Port delays are set with ``at_mean_arrival`` from the sign-off command's
``sdc.tcl``, so that they count from the mean clock arrival at the
registers once the clock tree is built. The same delays apply in both
modes. Only the functional ones bind, because the shift clock is twelve
times slower.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``s_axis_luma_*``, ``s_axis_feat_*``
     - clk
     - 380 ps
     - 340 ps (TREADY)
   * - ``m_axis_filt_*``
     - clk
     -
     - 340 ps
   * - ``apb_*``
     - pclk
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 52
     - clk
     - 300 ps
     - 300 ps
   * - ``scan_in``, ``scan_out`` bit 53
     - pclk
     - 300 ps
     - 300 ps

The scan ports get 300 ps so that a partition's scan input, at the end of a
route of up to about 200 um from the north edge, still arrives within its
own 500 ps budget.

The reset pins and every path between clk and pclk are bounded by
``set_max_delay -ignore_clock_latency 841.7`` with the hold check cut. Only
the APB handshake, its held data and the two reset states cross between the
clocks, each through ``kpn_sync``, so one core period is a bound with margin
for the held data, which stays still for at least two cycles of the
capturing clock.

Partition budgets
-----------------

A partition port shares the period T = 841.7 ps with the top. A delay D on
the port leaves the partition T - D - 25 ps for its own part of the path,
after the setup uncertainty, and leaves the top D for the rest.

Every partition output comes from a flop, and every partition input goes to
a flop through little logic. The partition's side of such a path is a
clock-to-output delay and an edge buffer (about 100 ps at SS), or an input
buffer, a gate or two and the setup time (about 150 ps, more for the
registered reset that fans out over the whole partition). The top's side is
a route of up to about 250 um across a bank column or along the north strip,
with a flop at its end. Both ways the delay is 500 ps, so the partition has
316.7 ps and the top 500 ps.

The read position of ``kpn_app`` (``krd_west_phase``, ``krd_west_column``,
``krd_east_phase`` and ``krd_east_column``) is the exception. The top
compares it with the tag in each bank's write register, an 11-bit compare,
decodes the bank and drives the bank's write enable in the same cycle, and
the bank pin has 55 ps of setup after the derate. The application keeps a
copy of the read position in flops at each of its bank-facing edges, so its
side is one clock-to-output delay and an edge buffer. Its output delay is
680 ps, which leaves the application 136.7 ps and the top 680 ps for the
slot path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay
     - Partition
     - Top
   * - every other partition input and output
     - 500 ps
     - 316.7 ps
     - 500 ps
   * - read position of ``kpn_app``
     - 680 ps
     - 136.7 ps
     - 680 ps

These budgets stand as ``[[timing.port]]`` entries in the partitions'
sign-off configurations, so that sign-off holds each SDC to them.
