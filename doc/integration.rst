Integration notes
=================

Kellyite-KPN is delivered as the hard macro ``kpn_top``, one for each
display pipe of the NPU. Its ports and registers are in :doc:`interface`
and its function in :doc:`specification`. This page lists what you must
provide around it and the views that you integrate it with. Figures name
the run that measured them.

Clocks and resets
-----------------

Drive ``clk`` at 1.188 GHz from the display pipe's pixel clock and ``pclk``
at 100 MHz from the APB fabric. The two clocks are asynchronous to each
other and must both run while either reset is low. Hold ``rst_n`` and
``presetn`` low for at least 40 ns. They may be asserted and released
asynchronously, because the block synchronizes both edges.

After ``rst_n`` you must restart the luma and the feature streams at the
first beat of the same frame. Load the presets that you use before the
first beat of a frame. To change WIDTH, HEIGHT or PRESET for a frame, write
them after the first beats of the previous frame have been accepted on both
streams, and hold the first beats of the frame until the writes are
complete, as :doc:`specification` describes (Stripe geometry). The preset
memories are not reset, so they keep their contents across ``rst_n``.

The clock tree of ``kpn_top`` is balanced to the registers inside its
partitions. Its Liberty views give the insertion delay of ``clk`` and
``pclk`` at each corner as clock-tree-path arcs of the clock pins, so your
tree can be balanced against them. In runs/023 the mean insertion of
``clk`` was 511.4 ps at SS, with a skew of 79.6 ps and a port skew of
18.6 ps.

Modes
-----

The block has two modes, ``func`` and ``shift``, whose clocks and scan pin
settings are listed in :doc:`constraints` (Clocks and modes). The hand-off
holds one SDC file for each mode and level. In ``shift`` you must hold
``scan_en`` and ``scan_mode`` at 1 and run both clocks at 10 ns. In
``func`` both must be 0.

Streams and port budgets
------------------------

The port budgets of the top are those of :doc:`constraints` (Top budgets):
380 ps of external delay on the stream inputs, 340 ps on TREADY and the
filtered output, 5 ns each way on APB and 300 ps on the scan ports. A
budget counts from the mean clock arrival at the block's registers. In the
hand-off SDC every budget refers to the clock pin of one register of the
level (``-reference_pin``), the one whose arrival lies nearest that mean at
SS, TT and FF, so your timing run counts it from the same point. Every
stream and APB port goes to or comes from a register without logic that
depends on another port, but the luma stage's registers stand at the gap
between the west banks, up to 160 ps of wire from their pins at SS.

The filtered output has no TREADY and must always be taken. Present luma
without waiting for feature acceptance, and the other way round, because
the block takes features about one row ahead of the luma that completes
their windows.

Physical integration
--------------------

The die is 469.15 x 221.40 um (runs/023). The streams enter on the west
edge, the filtered luma leaves on the east edge, and clocks, resets, APB
and scan are on the north edge. The block routes on M1 to M7 and leaves M8
and above free.

A third of the die width is reserved on M7 for the NPU buses that pass
overhead. Four bands lie over the middle of the generator tiles, 5 um
inside their north and south edges, and hold neither signal nor power of
the block.
Together they cover 33.4% of the die width (runs/023). The hand-off LEF of
``kpn_top`` leaves them open, so your router may use M7 inside them and
every layer above the block.

.. list-table:: Reserved M7 bands, from the lower left corner of the die
   :header-rows: 1

   * - Over
     - x (um)
     - y (um)
   * - ``u_gen0``
     - 39.944 to 118.216
     - 114.104 to 201.304
   * - ``u_gen1``
     - 350.960 to 429.232
     - 114.104 to 201.304
   * - ``u_gen2``
     - 39.944 to 118.216
     - 6.080 to 93.280
   * - ``u_gen3``
     - 350.960 to 429.232
     - 6.080 to 93.280

The supply pins of ``kpn_top`` are its M7 straps, a VDD and a VSS strap
every 5.4 um outside the bands. Feed the supply from the NPU's grid onto
every sixth strap of each supply, 32.4 um apart across the die, at points
40 um apart along the strap. The fed VDD straps start at x = 4.328 um and
the VSS straps at x = 3.240 um, and the points along each strap lie at
y = 10.7 um and every 40 um above it. A point that falls in a band is
left out, which leaves 65 points on each supply. The top's drop figures
below assume exactly these points, which ``make sources-top`` writes into
``signoff/kpn_top.power.toml``. A partition's drop is measured with its M6
pins fed only where the top's M7 straps cross them.

The static drop inside the block is specified as 2.0% of the supply in the
top and 1.0% in each partition, which leaves the rest of the 3% rail budget
to the NPU.

.. list-table:: Power at TT on the workload and static drop (runs/023)
   :header-rows: 1

   * - Level
     - Copies
     - Power
     - Drop on VDD
     - Drop on VSS
   * - ``kpn_gen``
     - 4
     - 26.6 mW each
     - 0.74%
     - 0.85%
   * - ``kpn_app``
     - 1
     - 33.6 mW
     - 0.51%
     - 0.38%
   * - ``kpn_top``, own logic and four banks
     - 1
     - 45.3 mW
     - 1.85%
     - 1.70%
   * - ``kpn_top``, whole block
     -
     - 185.3 mW
     -
     -

Sign-off counts each partition in the whole block with the power of its own
run, so the top's own part is the whole less four tiles and the
application.

Estimates
---------

The fakeram models of the SRAMs are typical only. Their power is what their
Liberty states, and in the drop analysis each macro counts at the
specification's 6, 3 and 2 mW (256x256, 64x256 and 256x64). Every power and
drop figure on this page is therefore an estimate. Paths that start or end
at an SRAM are timed at SS and FF on the typical view with a 10% derate, so
their slacks are estimates too. No port arc of the hand-off Liberty passes
through an SRAM, because every SRAM output is registered and every port of
the three levels ends or starts at a register.

Test
----

The 54 scan chains are flushed with ``scan_mode`` and ``scan_en`` at 1 and
both clocks at 10 ns. Chains 0 to 39 run through the four tiles, 40 to 47
through the application, 48 to 52 through the top's clk flops and chain 53
through its pclk flops, so each partition can be tested alone.

Hand-off views
--------------

``make handoff`` writes the views of both revisions into
``build/handoff/A`` and ``build/handoff/B``, one folder for each level,
from each level's final database. Each stage has its own session and
content key, so only views whose inputs changed are written again.

.. list-table:: Views of a level
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Content
   * - Layout
     - ``LEVEL.gds``
     - the final layout, with the partitions merged into the top's. The
       SRAMs are empty cells, placed by name.
   * - Abstract
     - ``LEVEL.lef``
     - pins, and every layer that the level uses as an obstruction, except
       the reserved M7 bands of the top
   * - Timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - functional mode, on the final extraction, one session for each
       corner
   * - Netlist
     - ``LEVEL.v``
     - the final netlist, without taps and fillers
   * - Parasitics
     - ``LEVEL.spef``
     - the final extraction, for every corner
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints of each mode as plain commands
   * - Spare cells
     - ``LEVEL.spares.csv``
     - every spare cell, free or used
   * - Manifest
     - ``manifest.txt`` of the revision
     - every file with its SHA-256, its size, the commit of the checkout
       that built it and the log of the stage that wrote it

The Liberty views carry neither the OCV derates nor the input drivers of
the level's constraints, because the level that integrates the block
applies its own. The top's views are timed with its partitions' views of
the same revision. On the build of runs/016 the partitions' Liberty and
LEF of revision A match, byte for byte, the flow's own partition views,
with which the top is built. Sign-off reads the flow's databases and views,
not the hand-off. After release 1.0 the flow's partition views also carry
setup checks measured with the derates of flat timing and a 100 ps input
slew limit, which the hand-off views do not carry yet.

One SPEF serves SS, TT and FF because the ASAP7 platform has a single
extraction rule set, so the wire parasitics are the same at every corner.
Sign-off reads the same wire capacitance at every corner as well.

Each SDC is written by ``write_sdc`` after the level's constraints are read
on its final database with the extracted clock tree. It begins with
``set_units -time ps -capacitance fF`` and holds only constraint commands
with numbers and object queries. Before it is kept, a check reads every
line and fails on a ``source``, a variable, a command substitution other
than an object query, or a file name, and then reads the file back on the
hand-off netlist, where any warning fails it. ``make
check-handoff-sdc-bad`` shows the check failing on a file that sources
another and reads a variable. The driving cell and the 4 fF load of each
port stand for an unknown neighbour, so replace them with your own when you
time the block in place.

.. list-table:: Spare-cell map
   :header-rows: 1
   :widths: 22 78

   * - Column
     - Content
   * - ``instance``, ``master``
     - the spare and its cell
   * - ``kind``
     - cell function (``and2``, ``flop``, ``tie``, ...)
   * - ``group``
     - the spare group, whose gates share one tie cell
   * - ``state``
     - ``free`` while every input is on the group's tie net and a gate's
       output drives nothing, else ``used``
   * - ``x_um``, ``y_um``
     - centre of the cell
   * - ``clock``
     - clock port that reaches a spare flop
   * - ``clock_leaf``
     - clock buffer that drives a spare flop
   * - ``scan_chain``, ``scan_position``
     - the port (or partition pin) that starts a spare flop's chain, and
       the flop's place in it, counted from 1

Revision B
----------

``build/handoff/B`` holds the views above for the respun ``kpn_app`` and
``kpn_top``, made from their revision databases, and the ``kpn_gen`` views
of revision A unchanged. Its ``respin`` folder holds the respin scripts
of ``flow/respin`` and the patches of ``eco/`` when the checkout has them.
The spare maps of revision B mark the spares that the respin uses.

Stepping with the kernel-wait bit alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rounding of revision B awaits picture-quality approval,
so a stepping can go out with the kernel-wait bit alone. That stepping is
revision A with STATUS bit 2 as KERNEL_WAIT. The filtered luma still
truncates, both partitions keep their base layouts, and only the top's
metal from M1 up changes. Its sources are the copies that ``make
eco-sticky`` patches with the sticky patches alone, and ``make
bench-eco-sticky`` runs every run of the bench on them. Its layout is the
top's respin (``make respin-top``) merged with the base layouts of both
partitions, which you get by giving ``RESPIN_TOP_BLOCKS`` the base GDS of
``kpn_gen`` and ``kpn_app``, since by default the top's respin merges the
application's revision. No sign-off configuration is written for this
stepping. ``signoff/kpn_top_b.toml`` names the application's revision, so
the stepping needs a copy of it that names the base application's views,
layout and report, with a design description on the sticky copy, before it
can be signed off. ID reads 0x4B504E01 in every stepping, so software that
relies on KERNEL_WAIT must learn the stepping from the system, not from a
register. Software written for revision A that compares STATUS with 0 must
mask bit 2, which now reads 1 after a wait.
