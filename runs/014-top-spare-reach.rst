The top's spares within reach, and make signoff from a clean checkout
=====================================================================

The top of runs/012 failed the project's spare check: 25 cells stood more
than 30 um from a spare. This run rebuilt the top from its tree stage with a
patch stage that pulls such cells towards the spares (``make final-top``,
then ``make signoff-top SIGNOFF_FLAGS=--record``). It ran twice, by the
scripts of commits 65c075d and 6ec6d83. Each level's sessions now run at
pinned thread counts (kpn_gen 4, routing 5; kpn_app 4; kpn_top 6), those
of the builds that the records name.

Cause
-----

The top's tree has a trunk node above each column of tiles at the north
strip. The east one received a single register, the spare flop of group
g49 at (341.0, 219.1), 58.7 um to its west, because it was that flop's
nearest node. Its trunk buffer, its tap and the 22 delay buffers that
balance the branch stood at (401, 213), up to 61.6 um from any spare. One
wire buffer on the scan net into the same flop stood at (379.6, 207.8),
40.4 um away. Every other cell of the top was within 30 um.

Tree stage first
----------------

The first attempt (commit 3a19aac) moved such a node's buffer to its
registers' centre in the tree stage. The branch came out 29 delay buffers
long at (341.6, 219.1), and the global stage's repair put a new wire buffer
at (379.6, 207.8), 40.3 um from a spare. The hold stage's router then
stopped on DRT-1231 (``u_features.frame_last_column[9]_reg/SI`` without an
access point) in its third pass. Its restart in the same session routed
again from the start and stayed at 247 violations from the sixth pass to
the 24th, most of them M1 and M2 spacing between clock nets and the rails,
far from the pin::

  hold: u_features.frame_last_column\[9\]_reg/SI has no access point, _00175_ is routed again
  Error: top_hold.tcl, 490 hold: 247 routing violations remain after 24 iterations

So the restart that runs/012 added does not work: a second detailed route
in the session does not start from a clean router. The tree stage went
back to the scripts of runs/012.

Patch stage
-----------

The patch stage of commit 65c075d moves any buffer or inverter that lies more than 29 um
from a spare of some kind to 22 um from its nearest spare flop (every group
holds one), legalizes it with the other cells held, and routes its nets
again with the patch's own. On this top it moved the 25 cells above: the
branch and the wire buffer went to about (362.9, 217.0), 22 um east of
group g49. The branch's input wire from the clock port became about 38 um
shorter and its output wire to the one spare flop as much, so that flop is
clocked earlier. Its scan paths were timed in the final stage and in
sign-off.

With that patch the top passed the spare check (farthest cell 22.9 um from
a spare), but the wire buffer's input saw 425 ps of slew at SS behind a
BUFx24, against the limit of 320 ps::

  wire4852/A                            320.00  425.30 -105.30 (VIOLATED)

The buffer sits on a 137 um scan net from spare g28's flop in the east
channel, which climbs on M7 past tile 1 to spare g49's flop in the strip,
and its driver was already the largest buffer. Pulled 17 um west, the net
grew to 160 um. The sign-off of that result was stopped, and the patch of
commit 6ec6d83 leaves a data buffer in place where its input wire would
grow, and reports it. The clock cells are still pulled.

The stages up to the patch repeated runs/012: the hold stage read the same
4,609 violations after its first pass, and the patch buffered the same 9
endpoints and gave the same two climbing nets their buffers. The tree
stage mirrored one cell fewer (5,603 against 5,604), with hold at FF -0.7
against -0.8 ps before repair; nothing else differed in its log.

Results
-------

The flow's own figures on fresh extraction after the patch of commit
65c075d, against runs/012:

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/012
     - Patch with the pull (65c075d)
   * - Setup at SS / TT / FF
     - +31.5 / +112.3 / +156.5 ps
     - +31.5 / +112.4 / +155.5 ps
   * - Hold at SS / FF
     - +25.2 / +5.0 ps
     - +25.2 / +4.7 ps
   * - Cells moved by the pull
     - 0
     - 25
   * - Nets routed again, router violations
     - 26, 0
     - 53, 0
   * - Pins over 320 ps of slew
     - 0
     - 1 (wire4852/A, 425 ps)
   * - Farthest cell from a spare (``make check-spares-top``)
     - 61.6 um, FAIL
     - 22.9 um, PASS

The run by the scripts of commit 6ec6d83 left wire4852 in place (its input
wire would have grown from 137.5 to 160.2 um), pulled the 24 clock cells,
and routed 51 nets again with no violation. The flow read setup +31.5 ps at
SS, hold +4.7 ps at FF and no pin over the slew limit, and the spare check
failed on wire4852 alone (40.4 um).

Sign-off then showed what the pull does to the clock. The clean-checkout
run below signed off the top of commit 65c075d, with the same clock move::

  SIGNOFF FAIL kpn_top (not signed off): 28 passed; failed: clocks, electrical
  port_skew/func/SS/clk  0.051204 ns (at most 0.042085), spare_g49_flop_0/CLK at 0.4488, mean 0.5
  slew/func/SS           1 pins over; worst wire4852/A 0.4253 ns (at most 0.32)

The top of commit 6ec6d83, signed off in full, failed on the clock alone::

  SIGNOFF FAIL kpn_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

with setup +32.0 ps and hold +5.0 ps, 185.4 mW, and the same port skew
figures. Its figures were not kept in ``runs/signoff.csv``, whose top row
stays that of runs/012.

Moved 38 um nearer its port, the branch delivers the clock to g49's flop
51 ps early at SS (44 ps at TT, 42.3 ps at FF), over the 42 ps port skew
limit, because its chain was fitted to the longer wires. The pull was
therefore withdrawn (commit a6a219e), and the tree and patch stages are
those of runs/012 again. A correct fix fits the chain again after the move,
or hangs g49's flop on the leaf of the bank 1 registers 30 um away in the
tree stage, which removes the branch. Neither is written.

The top was then rebuilt once more by the scripts of commit a6a219e, from
the tree stage on. Its final DEF and netlist are byte for byte those of
runs/012, so the sign-off of runs/012 stands for the head's scripts, and
``make check-spares-top`` fails on the same 25 cells.

VSS drop below bank 1
---------------------

The top's VSS drop of 1.93% in runs/012 sits on one M1 rail, the one at
y 120.96 along the lower edge of bank 1's halo (the bank stands at y
122.04). Read from the sign-off drop map of runs/012, the rail's drop
rises almost linearly from 1.29% at x 268 to 1.93% at x 308, while the
rows below it stay at about 1.12%. The rail therefore draws its current
from the east lane's straps at its west end alone: no strap reaches it
under the halo. The tile had the same fault at its macro's halo, which its
grid now closes by stopping half a row inside the halo (runs/010). The
top's grid was not changed in this run, so the figure stands.

Clean checkout
--------------

``make -j2 signoff`` ran in a fresh clone of commit 3a19aac with an empty
build folder and stopped after 21,070 s (5 h 51 min). Before the top's
first stage the clone was moved to commit 65c075d, which changes only the
top's tree and patch scripts and adds the respin scripts, which no target
of ``make signoff`` then read. Both partitions were rebuilt from their RTL
to GDS and came out with the same final databases and netlists, byte for
byte, as the builds that runs/010 names (the SPEF files differ in the date
line only). Their sign-off runs pass::

  SIGNOFF PASS kpn_app: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS kpn_gen: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The ``record`` item, which a run without ``--record`` counts, makes 28
against the 27 of the recorded runs. The top was built to GDS and failed
its sign-off on the pull (above), so ``make signoff`` stopped before the
project's checks and their bad cases. It has not run on the head's scripts.

What was not done
-----------------

* The top still fails the spare check with 25 cells (runs/012). The east
  strip's branch serves a single spare flop with 24 clock cells.
* The hold stage's DRT-1231 restart does not converge (above). A restart in
  a fresh session from the database before routing is not written.
