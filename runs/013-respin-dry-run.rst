Dry run of the metal-only respins
=================================

Both respin changes were made once on copies of the routed bases: the
application partition of runs/010 and the top of runs/012, which had passed
sign-off. The rounding was routed, checked and timed. The sticky bit was
made in the top's netlist, checked for crossings and timed on estimated
wires, but not routed, because the time of the run ran out first. Every
session ran on two threads, with one detailed route at a time. The
partitions' views were copies of those that the top of runs/012 read::

  make respin-app check-respin-rounding check-respin-xor-app \
    RESPIN_BASE_APP=build/respin/base/kpn_app RESPIN_VIEWS=build/respin/views
  make check-respin-xor-bad check-respin-rounding-bad RESPIN_BASE_APP=build/respin/base/kpn_app
  make respin-top-estimate respin-crossings RESPIN_BASE_TOP=build/respin/base/kpn_top \
    RESPIN_VIEWS=build/respin/views RESPIN_CROSSINGS_ODB=build/respin/top/kpn_top/respin_edited.odb

How a respin is made
--------------------

``flow/respin/app_rounding.tcl`` and ``flow/respin/top_sticky.tcl`` read the
base database, find the nets and cells that the base keeps for their change,
and fail if one is missing or wired otherwise. Each new gate is the free
spare of its kind nearest the gate that it feeds, taken from the largest
spare group within 30 um of the change. Only pins are connected again; no
cell is added, moved or resized.

The changed nets keep their global-route guides and every other net loses
them, so that the detailed router routes the changed nets alone and keeps
the base's wires as fixed shapes. The router still walks every tile of the
level in each of its first two passes, about 20 minutes a pass for the
application on two threads, and the scripts stop it after the second. Later
passes only return to markers between base wires, which it cannot mend
without guides (see below).

``flow/respin/finish.tcl`` then compares the routed database with the base:
every instance's place, orientation and master, the pins and wires of every
net, nets left without a wire, and the router's markers, which count against
the change when they name a changed net or a spare. It writes the revision's
database, DEF and netlist, extracts it and reports the slack of the changed
paths at SS and FF. A gate count over 30, a moved or resized cell, or a
marker on the change fails the run.

Rounding in kpn_app
-------------------

In the base, each pixel bit's clamp gate is a NAND2 of the inverted
pre-clamp bit (from the sum register, through a hold buffer on bits 2, 3, 7
and 8) and the inverted overflow. The respin keeps these ten gates and moves
their inputs:

* carry(0) is ``round_bit`` and carry(i+1) = pre_clamp(i) & carry(i), nine
  AND2;
* each inverted sum bit is an XOR2 of the clamp gate's present input with
  carry(i), ten XOR2, so the hold buffers stay in the path;
* the widened overflow is an AO21 of pre_clamp(9), carry(9) and
  ``overflow``, inverted by an INV for the clamp gates.

That is 21 gates, all from the group beside the clamp (50 spares), and no
spare flop. ``flow/respin/check_rounding.tcl`` evaluates every pixel flop's
D input through the gates of a database, over all values of sum[17:8] and
bit 7 with the five upper bits at zero, at each single bit and at all ones
(14,336 vectors). It passes on the revision and fails on the truncating
base, with 1,023 wrong vectors.

The route took 46 minutes (2,779 s with pin access). Against the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision
   * - Clamp stage setup at SS
     - +584.0 ps
     - +309.1 ps (``round_bit`` through the carry chain to pixel bit 9)
   * - Clamp stage setup at FF
     - +685.8 ps
     - +535.7 ps
   * - Clamp stage hold at SS / FF
     - +49.1 / +14.4 ps
     - +74.5 / +29.0 ps
   * - Level setup at SS, hold at FF
     - +7.9 / +7.6 ps
     - +7.9 / +7.6 ps
   * - Gates, spare flops used
     - 0, 0
     - 21, 0
   * - Nets with new pins
     -
     - 45 (21 new, 24 rewired)
   * - Instances moved, turned or resized
     -
     - 0

The clamp stage keeps 37% of the period as slack after the increment. The
figures are the flow's own, on its extraction; sign-off did not time the
revision.

Sticky kernel-wait bit in kpn_top
---------------------------------

The holding flop of STATUS bit 2 (``u_registers.status_reserved_reg``) takes
its D input from the kept tie cell, and the read multiplexer reads its
output directly (``_08753_``); the kept ``u_registers.status_reserved`` net
drives nothing. The respin takes spare ``spare_status_flop_0``, whose clock
pin is on the clk leaf ``clknet_4_5__leaf_clock_tap_port_net`` and whose scan
input follows the holding flop on its chain, and four gates of the status
group:

* kernel_wait = TVALID & ~TREADY (AND2),
* kernel_wait_keep = core running & ~luma_sof (AND2),
* kernel_wait_sticky = the spare flop's output (INV of its QN),
* the spare flop's D = (kernel_wait | kernel_wait_sticky) & kernel_wait_keep
  (OA21),

and drives the holding flop's D input from kernel_wait_sticky. While the
core runs, TREADY is low only when a completing beat waits for its kernel,
since TREADY and the core's reset state leave reset at the same edge. The
bit is cleared by a core reset and at the first beat of a luma frame, not by
writing 1, and reads one clock after the spare flop. Each input is
taken where its buffer tree comes nearest the holding flop: TVALID 46.4 um
away, TREADY 51.1 um, the frame-start flag 22.3 um and the core reset 5.9
um.

Timed on wires estimated from the placement (``make respin-top-estimate``),
every net of the top included, so the figures are estimates:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS / FF
     - Hold SS / FF
   * - TVALID (380 ps input delay) to the spare flop
     - +77.5 / +174.7 ps
     - +82.3 / +37.5 ps
   * - Spare flop to the holding flop
     - +705.4 / +759.7 ps
     - +57.6 / +24.5 ps

The crossings check of the top's sign-off ran on the edited netlist, written
by the same script ahead of routing, with a configuration that the make file
derives from ``signoff/kpn_top.toml``::

  PASS  crossings    8 of 8 items passed, 65 s

It found 478 crossings, as on the base; the sticky bit enters the status
handshake in the clk domain, so the crossing keeps its structure.

XOR below M1
------------

``checks/respin_xor.py`` takes the layer names from the kit's KLayout layer
properties and compares every layer below M1 under the top cell, in 40 um
tiles: the front-end layers to V0, the threshold and boundary layers, and
any layer that the properties do not name (the DEF's die area and a
placement blockage layer). It fails on any differing shape, on a layer that
one file has and the other lacks, and on a file that cannot be read.

On the application's revision all 18 layers below M1 match the base::

  xor: 18 layers below M1, 0 failing
  xor: PASS

The check was seen to fail on a copy of the application's base with
``clamp/pixel[0]_reg`` moved one site east
(``tests/cases/respin_moved_cell/move.tcl``): 13 of 18 layers differ, from
well to V0, SDT, LVT and the cell boundary. It also fails on a file that
cannot be read.

What was not done
-----------------

* The top's change was not routed, so it has no revision GDS, no XOR and no
  timing on extracted wires. Its detailed route walks every tile of the top,
  and the two passes would have taken the run past its end.
* The router left 37 markers after its second pass (78 after the first):
  metal spacing on M1 (9) and M2 (28), each between a clock or clock-gate
  net of the base (``clknet_0_kernels.entry_clk[5]``, ``delaynet_0_clk`` and
  the like) and a rail or another net, at x 16.9 to 38.6 um, west of the
  clamp group (x 58 to 62 um). None names a changed net, and a probe that
  rewired only two spares of the clamp group had the same 9 and 28 after
  its first pass, so they come from the router's reading of the base's
  clock wires, not from the change. The router also wrote the wires of 23
  clock nets of the base again, with the same segments and a few more
  entries each, and the level's slack did not move. Whether the base's
  layout holds these spacings was not checked here.
* Neither revision was simulated at gate level, and neither was signed off
  in full (equivalence, routing, antennas, DRC and LVS were not run). The
  rounding was checked only by evaluating the clamp stage's gates.
