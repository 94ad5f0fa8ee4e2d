Kellyite-KPN specification
==========================

Kellyite-KPN filters the 10-bit luma of one display pipe with a 5x5 kernel
that is predicted for every output pixel from four INT8 features. It runs at
the 4K120 pixel clock of 1.188 GHz in ASAP7 and filters one pixel per clock
within a row. A video NPU holds two copies, one for each display pipe.

The block has three levels. Four copies of the generator tile ``kpn_gen``
turn features into kernels. The application partition ``kpn_app`` keeps the
luma lines and applies the kernels. The top ``kpn_top`` holds the four kernel
banks, the stream ports, the APB register file and the clock-domain
crossings. The ports and registers are listed in :doc:`interface`.

Stripe geometry
---------------

You filter a stripe of ``W`` output pixels by ``H`` output rows, with
8 <= W <= 960 and 1 <= H <= 2160. The source sends a two-pixel halo on all
four sides, so a luma frame is (W+4) x (H+4) beats in row order. Input
pixel (c, r) is column c and row r of that frame.

A feature frame is W x H beats in row order, one for each output pixel.

Output pixel (x, y) is filtered over the 5x5 window of input pixels
(x+j, y+i) with 0 <= i, j <= 4. The luma beat at input pixel (x+4, y+4)
completes that window, and is called the completing beat of (x, y). Filtered
pixels leave in row order, W x H of them in a frame.

The block counts positions itself from W and H. TUSER marks the first beat
of a frame and TLAST the last beat of a row, and both are checked against
the counted position (see `Framing errors`_).

Geometry and preset selection take effect at frame boundaries. The luma path
takes W and H from the registers when it accepts the first beat of a luma
frame. The feature path takes W, H and the preset number when it accepts the
first beat of a feature frame. Each path keeps its values for the whole
frame.

Write the registers of frame n+1 after both paths have taken the first beat
of frame n and before either takes the first beat of frame n+1. The feature
path runs up to about a row ahead of the luma, and more than a frame ahead
when frames are short. A source that changes the registers between frames
must therefore hold the first feature beat of frame n+1 until the luma path
has accepted the first beat of frame n, and the first beats of frame n+1 on
both streams until the writes are complete.

Formats
-------

Features
   ``s_axis_feat_tdata[8j+7:8j]`` holds feature j (j = 0 to 3) as a signed
   8-bit integer.

Luma
   ``s_axis_luma_tdata[9:0]`` holds the luma as an unsigned integer. Bits
   [15:10] are ignored. ``m_axis_filt_tdata[9:0]`` holds the filtered luma
   and bits [15:10] are 0.

Kernel
   A kernel is 25 unsigned 8-bit weights in 200 bits. Tap k = 5i + j, which
   weighs input pixel (x+j, y+i), is in bits [8k+7:8k]. The weights of every
   kernel sum to exactly 256.

Preset
   A preset holds the projection weights, the biases and the softmax scale.
   Preset p (0 to 15) is in words 4p to 4p+3 of each tile's 64x256 preset
   memory, and word 4p+j serves feature j.

.. list-table:: Preset word 4p+j
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [8k+7:8k], k = 0 to 24
     - projection weight w(j,k), signed 8-bit
   * - [200+8i+7:200+8i], i = 0 to 6, words j = 0 to 2
     - bias b(7j+i), signed 8-bit
   * - [200+8i+7:200+8i], i = 0 to 3, word j = 3
     - bias b(21+i), signed 8-bit
   * - [239:232], word j = 3
     - softmax scale s, unsigned 8-bit
   * - [255:240], word j = 3
     - ignored

Kernel generation
-----------------

Every generator tile computes the kernel of an output pixel from its
features f(0) to f(3) and the active preset. All arithmetic is on integers
and is exact, so the reference model and the RTL agree bit for bit.
``floor`` rounds toward minus infinity.

Projection
   Each of the 25 logits is

   L(k) = sum over j of f(j) * w(j,k) + 256 * b(k)

   which lies between -97,792 and 98,048 and is held in 18 bits signed.

Maximum
   m is the largest logit, and a is the smallest k with L(k) = m.

Exponent
   With d(k) = m - L(k), which is never negative,

   u(k) = min(floor(d(k) * s / 1024), 255)

   e(k) = floor(E[u(k) mod 16] / 2^floor(u(k) / 16))

   where E is the 16-entry table below. Exponents are 12-bit and e(a) = 2048.

.. list-table:: Exponent table E[f] = round(2048 * 2^(-f/16))
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - E[f]
     - 2048
     - 1961
     - 1878
     - 1798
     - 1722
     - 1649
     - 1579
     - 1512
   * - f
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - E[f]
     - 1448
     - 1387
     - 1328
     - 1272
     - 1218
     - 1166
     - 1117
     - 1069

Sum and reciprocal
   S = sum of e(k), between 2048 and 51,200. n is the position of the
   leading one of S (11 to 15), q = floor(S / 2^(n-6)) lies between 64 and
   127, and the reciprocal is r = floor(2^19 / (q+1)), between 4096 and 8065.
   The hardware holds r in a 64-entry table indexed by q - 64.

Normalize
   v(k) = floor(e(k) * r / 2^(n+5))

   Because S < (q+1) * 2^(n-6), the sum of v(k) is at most 255, and it is at
   least 228, so the residual R = 256 - sum of v(k) lies between 1 and 28.

Residual
   Tap a takes the residual, up to the cap of 255:

   w(a) = min(v(a) + R, 255)

   Whatever the cap removes, c = v(a) + R - w(a), goes to the overflow tap o,
   which is the centre tap 12, or tap 13 when a = 12: w(o) = v(o) + c. Every
   other tap keeps w(k) = v(k). The weights then sum to exactly 256, and a
   one-hot result (one logit far above the others) gives 255 on tap a and 1
   on tap o.

Filtering
---------

The application forms the sum

P = sum over k of w(k) * luma(x+j, y+i), with k = 5i + j

in 23 bits, and the filtered pixel is min(floor(P / 256), 1023). The
application does not rely on the weights summing to 256. With valid kernels P
stays below 2^18 and the clamp never acts.

The respin of the design adds half an LSB before the truncation, so that the
filtered pixel becomes min(floor((P + 128) / 256), 1023).

Kernel slots
------------

Tile t (t = 0 to 3) computes the kernels of the output columns x with
x mod 4 = t, and writes the kernel of column x into kernel bank t at address
floor(x / 4). A bank holds one stripe row, of which 240 addresses are used
at W = 960. Features run about a row ahead of the luma that completes their
windows, so the generator writes row y+1 of a column once the application
has read row y of that column.

Every position carries a 2-bit row phase, which advances at the end of each
row, runs on across frames and is cleared only by ``rst_n``. The feature
path gives each kernel the tag (phase, column) of its pixel. The application
owns the read position (pr, xr), the phase and column of the next kernel
that it will read. The kernel in the write register of bank t, with tag
(pw, xw), may be written when

* pw = pr and xw >= xr, or
* pw = pr + 1 (mod 4) and xw < xr.

In every other case, including pw = pr + 2, the kernel waits in the write
register. Banks are single-port. A read wins over a write to the same bank
in the same cycle, and the write waits one cycle.

The application reads kernel (pr, xr) only when it is written. The top keeps
the tag of the last kernel written into each bank and sends it, registered,
to the application. Kernel (pr, xr) in bank t = xr mod 4 is written when the
bank's last tag (lp, lx) has lp = pr and lx >= xr, or lp = pr + 1 (mod 4).
The application reads ahead of the luma by up to eight kernels, counting
those in flight. After the last kernel of row H-1 it waits for the first
beat of the next luma frame, whose W and H it then uses.

The top accepts the completing beat of (x, y) only once the read of kernel
(x, y) has been issued. It counts kernel reads issued and completing beats
accepted, and drives ``s_axis_luma_tready`` from a flop with this check
made for the beat that will be presented next. An accepted luma beat is
never stalled, so the latency after acceptance is fixed. The application is
said to wait on a kernel slot when the check holds ``s_axis_luma_tready`` low
while ``s_axis_luma_tvalid`` is high. A tile waits when its write register is
full, and the feature stream then stalls.

The two input streams are independent. The source must not hold luma back
until features are accepted, because the features of row y+1 are taken only
as the luma of row y+4 completes windows. A source that paces the two
streams together deadlocks the block.

When W changes between frames, the feature path starts the new frame with
the new width while the application still reads the last row of the old
frame. The slot rule only compares tags, so the first row of the new frame is
written behind the old row's reads, and nothing waits for more than a row.

Pipeline and latency
--------------------

Each stage has 841.7 ps at SS. After 25 ps of uncertainty, the 5% derate and
the flop overhead about 650 ps are left for logic.

.. list-table:: Luma path from the accepting edge of a completing beat
   :header-rows: 1
   :widths: 15 85

   * - Clock
     - Stage
   * - 1
     - top luma input register
   * - 2
     - application luma register
   * - 3
     - window update, from line-memory words read ahead of the beat
   * - 4 to 5
     - 25 multipliers, 10 x 8 bits
   * - 6 to 7
     - adder tree, 23 bits
   * - 8
     - truncate and clamp
   * - 9
     - application output register
   * - 10
     - top output register at the east pin

The filtered pixel is presented on ``m_axis_filt_*`` 9 clock edges after the
edge that accepted its completing beat, within the limit of 10. The output
has no back-pressure.

A tile with 25 projection multipliers accepts a pixel every 4 clocks and
reads one preset word in each of them. With 20 multipliers (``MULTIPLIERS``
= 20) it takes 5 clocks a pixel, and the block filters 0.8 pixel a clock,
enough for 4K100. The softmax stages follow the projection, and the kernel
waits in the tile's output register until the top takes it.

A preset write reaches the four tiles at once. Each tile reads the addressed
word, merges the 32-bit lane and writes the word back. Those memory cycles
win over projection reads, so all four tiles stall together for the same
cycles, and the write is complete 4 clocks after it is issued.

Each preset write takes 2 clocks from every tile. A luma row at one beat a
clock gives the tiles W+4 clocks, and the tile that serves the most columns
of the row needs 4 * ceil(W / 4) of them. With both streams always valid the
tiles therefore gain g = W + 4 - 4 * ceil(W / 4) clocks a row (4 when W is
a multiple of 4) and run up to about a row ahead. Preset writes during a
frame make the luma wait once they exceed about (W + g * R) / 2 in any R
consecutive rows, which is about W/2 in a burst or g/2 a row over a longer
time.

Writes to the active preset take effect word by word, so a pixel whose
projection is in flight during such a write can combine old and new words.
To avoid that, load an inactive preset and select it for the next frame.

Framing errors
--------------

TUSER is expected exactly on the first beat of a frame and TLAST exactly on
the last beat of each row (column W+3 for luma, W-1 for features). A beat
that breaks either rule sets the stream's framing-error bit in STATUS and is
still used at its counted position. The block does not resynchronize to the
source, so a source that lost its place must be restarted by ``rst_n``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - ``clk``
     - 841.7 ps (func), 10 ns (shift)
     - 25 ps
     - 8 ps
   * - pclk
     - ``pclk``
     - 10 ns, asynchronous to clk
     - 300 ps
     - 8 ps

Setup is timed at SS, 0.63 V, 100 C, and hold at SS and FF. The input
streams have an input delay of 380 ps and the outputs an output delay of
340 ps against the mean clock arrival at the port registers. The APB ports
have 5 ns each way.

The only crossings are the APB request and acknowledge handshake with its
held data, the two resets and the two reset-state indications. All of them
pass through ``kpn_sync``, three stages on clk and two on pclk.

Either clock may stop while both resets are high. Transfers of its domain
and core register accesses wait until it runs again.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for clk and ``presetn``
for pclk. Each is synchronized in its own domain, in assertion and release,
by flops without an asynchronous clear, and then used as a synchronous
reset. Both clocks must run while a reset is low. Only control state is
reset. The preset memories and the kernel banks keep their contents, and
the geometry, preset select and status return to their reset values.

A reset takes effect at a clock edge, never between edges. Count the first
edge of a domain's clock after its reset pin changes as edge 1. When
``rst_n`` falls, the stream TREADYs are low after edge 4 and
``m_axis_filt_tvalid`` is low after edge 5. The core logic is reset at
every clk edge from edge 5 after ``rst_n`` falls to edge 4 after it rises,
and the TREADYs can be high after that last edge. The TREADYs thus fall one
clock before the reset reaches the logic behind them, so no beat is
accepted at an edge that resets the logic. The APB logic is reset at every
pclk edge from edge 3 after ``presetn`` falls to edge 2 after it rises, and
PREADY is low after each of them. Each count can be one edge later when the
pin changes within the setup window of edge 1. While a domain is in reset no
port of it accepts a transfer.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low time
     - Why
   * - ``rst_n``
     - 40 ns
     - the pclk side must see the core reset through two pclk stages and
       abandon its handshake, and the clk synchronizer needs three clocks
   * - ``presetn``
     - 40 ns
     - the clk side must see the APB reset through three clk stages, and
       the pclk synchronizer needs two pclk cycles

A reset of ``rst_n`` alone stops both input streams (TREADY low) and the
output (TVALID low), flushes every pipeline, clears the row phases and the
kernel tags, and returns WIDTH, HEIGHT, PRESET and STATUS to their reset
values. An APB access to a core register while the core is in reset, as the
pclk side sees it, completes at once with PSLVERR, and so does one that was
still waiting for the core's acknowledge when the pclk side saw the reset.
A write refused in this way may or may not have taken effect. An access
whose acknowledge the pclk side saw first completes normally, and a read
then returns the value from before the reset. Beats accepted before the
reset are discarded. After ``rst_n`` the source must stop both streams and
restart them at the first beats of the same frame, because luma and
features are paired by their position in the frame.

A reset of ``presetn`` alone returns the APB slave to idle and leaves the
core running with its configuration. PREADY stays low while the APB logic
is in reset, and an access that the master still holds when that reset
ends is carried out then. A core write that the master drops during
``presetn`` may or may not take effect.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Conditions
   * - func
     - scan_mode = 0, scan_en = 0, clk at 841.7 ps and pclk at 10 ns
   * - shift
     - scan_mode = 1, scan_en = 1, both clocks at 10 ns

Every functional flop is a scan flop except the reset and crossing
synchronizers. A chain holds flops of one clock domain only, so no lockup
latch is needed, and at most about 600 of them. Each partition's chains start
and end on its own scan ports, so that a partition can be flushed alone. In
scan_mode the synchronized resets are replaced by the reset pins, and every
clock gate is forced on by scan_en.

Planned size
------------

The block is planned at about 205,000 placed cells: 41,612 in each of the
four generator tiles, 25,356 in the application and 13,760 in the top's own
logic. The requirements estimated about 126,000, made up of 24,000 for a
tile, 20,000 for the application and 10,000 for the top's own logic. They
give no figure for a unit within a level, and they do not say whether hold,
clock, repair or spare cells are included. When you compare a level with
its estimate, use the synthesized count for the logic that the RTL
describes and the placed count for the level as built.

A placed cell is any standard cell of a level's routed database except tap
cells and fillers. Memories and the partitions inside the top are not
counted. A synthesized cell is a standard cell of the level's synthesized
netlist. Both counts are taken from the build of record (run record "make
signoff from a clean clone, and a setup patch of the top").

Synthesis flattens each level, and cells are given to units by connection. A
flop belongs to a unit by its RTL name, as the descriptions below the table
list them. Every other cell belongs to the unit whose flops, memories or
ports it drives through logic, and a cell that drives more than one unit
counts in the rest. Hold, clock and repair buffers therefore count in the
unit that they serve, while port buffers, the scan enable tree and the
spare cells have rows of their own.

.. list-table:: Cells by level and unit
   :header-rows: 1
   :widths: 22 22 10 12 10 12 12

   * - Level and unit
     - RTL
     - Flops
     - Synthesized
     - Placed
     - Hold buffers in placed
     - Estimate
   * - Tile, projection
     - ``kpn_gen_projection``
     - 1,864
     - 12,550
     - 13,849
     - 819
     - not given
   * - Tile, exponent lanes
     - ``kpn_gen_exponent`` (7)
     - 1,057
     - 8,593
     - 8,965
     - 157
     - not given
   * - Tile, normalize lanes
     - ``kpn_gen_normalize`` (7)
     - 441
     - 7,018
     - 7,736
     - 147
     - not given
   * - Tile, softmax registers and sums
     - ``kpn_gen_softmax``, ``kpn_gen_reciprocal``, ``kpn_gen_residual``,
       kernel register of ``kpn_gen``
     - 1,016
     - 3,625
     - 3,881
     - 253
     - not given
   * - Tile, maximum tree
     - ``kpn_gen_maximum`` (3), its registers in ``kpn_gen_softmax``
     - 217
     - 2,789
     - 2,928
     - 58
     - not given
   * - Tile, rest
     - ``kpn_gen_preset``, ``kpn_gen``
     - 360
     - 1,538
     - 2,197
     - 574
     - not given
   * - Tile, port buffers
     -
     - 0
     - 0
     - 307
     - 0
     - not given
   * - Tile, scan enable tree
     -
     - 0
     - 0
     - 469
     - 0
     - not given
   * - Tile, spare cells
     -
     - 0
     - 0
     - 1,280
     - 0
     - not given
   * - Tile
     - ``kpn_gen``
     - 4,955
     - 36,113
     - 41,612
     - 2,008
     - 24,000
   * - Application
     - ``kpn_app``
     - 3,975
     - 20,245
     - 25,356
     - 3,306
     - 20,000
   * - Top's own logic
     - ``kpn_top``
     - 2,415
     - 7,299
     - 13,760
     - 3,257
     - 10,000
   * - Block, with four tiles
     -
     - 26,210
     - 171,996
     - 205,564
     - 14,595
     - 126,000

The tile's synthesized logic alone is 50% over its estimate, and the
projection and the two kinds of lanes hold 28,161 of its 36,113 cells. Their
widths follow from the arithmetic in `Kernel generation`_.

Projection
   Each of the 25 multipliers forms an 8 by 8 bit product and adds a 16-bit
   bias, and 25 accumulators of 18 bits sum the products over the four
   clocks of a pixel. The unit registers the 256-bit preset word, a copy of
   the feature for each multiplier, the 17-bit products, the accumulators
   and the 25 logits, 1,864 flops in all. The 200 flops of the feature
   copies are kept because one shared copy would drive about 200
   partial-product gates and cost over 100 ps at SS.

Exponent lanes
   The softmax is shared over the four clocks of a pixel, so 7 lanes serve
   the 25 taps. With 25 lanes the tile would be about 30,000 cells larger
   (run record "First synthesis and the multiplier count"). Each lane
   subtracts its logit from the maximum in 18 bits, multiplies the distance
   by the 8-bit scale in three partial products, saturates the level to 8
   bits and looks the exponent up in the 16-entry table. A lane has seven
   stages and 151 flops, and its operand multiplexer picks one of four
   logits.

Normalize lanes
   Each of the 7 lanes multiplies a 12-bit exponent by the 13-bit reciprocal
   in three partial products and shifts the sum. A lane has three stages and
   63 flops.

Softmax registers and sums
   The exponents wait for the reciprocal in a delay line of five 84-bit
   entries (420 flops), and the weights of a pixel are gathered in four rows
   of 56 bits (224 flops) before the residual is added. The unit also holds
   the exponent and weight sums, the 64-entry reciprocal table, the
   residual, the peak tap and tag carried alongside, and the tile's 212-bit
   kernel register.

Maximum tree
   Twenty-four compare and select steps on 18-bit logits and 5-bit tap
   numbers find the maximum and its tap, in three stages of at most two
   levels each. The tree holds 217 flops.

Rest
   The preset port merges a 32-bit preset write into the 256-bit word that
   it read, and 256 flops hold that word. The rest also holds the input
   register (49 flops), the slot counter and the logic that drives more
   than one unit, such as the run enable of every clock gate.

The application synthesizes close to its estimate, and the top's own logic
below it. Every level then grows between synthesis and the routed database
by the cells in the table below, which the RTL does not describe. The growth is 15% in a
tile, 25% in the application and 89% in the top.

.. list-table:: Cells removed and added after synthesis
   :header-rows: 1
   :widths: 20 10 12 10 48

   * - Kind
     - Tile
     - Application
     - Top
     - Reason
   * - Synthesized
     - 36,113
     - 20,245
     - 7,299
     -
   * - Synthesis buffers and ties removed
     - -1,591
     - -1,110
     - -280
     - Timing-driven global placement removes the buffers of synthesis and
       buffers the nets again from their placed lengths. The one or two
       tie cells of synthesis go as well.
   * - Repair buffers
     - 2,649
     - 823
     - 1,250
     - Placement, the clock tree stage and routing add these buffers for
       slew, capacitance, wire length and setup. In the top, 382 of them are
       repeaters on nets that cross the application.
   * - Port buffers
     - 307
     - 534
     - 222
     - Each functional input and output of the level gets a buffer.
   * - Scan enable tree
     - 469
     - 355
     - 246
     - The scan enable drives every scan flop. Scan flops replace the
       functional flops one for one and add no cells of their own.
   * - Clock tree
     - 377
     - 337
     - 895
     - These are the buffers of the clock tree. In the top, 591 of them are
       delay buffers that clock the top's registers and banks as late as the
       registers inside the partitions.
   * - Hold buffers
     - 2,008
     - 3,306
     - 3,257
     - These buffers delay short paths for hold. In a tile 1,450 serve scan
       inputs only, in the application 2,438 and in the top 1,493, because
       a scan chain links a flop's output straight to the next flop's scan
       input. In the top, 570 more serve only the inputs of the bank
       memories.
   * - Tie cells
     - 0
     - 96
     - 244
     - Each unused data bit of a memory is tied by a cell of its own, 24 in
       each line memory and 56 in each bank (224 of the top's 244).
   * - Spare cells
     - 1,280
     - 770
     - 627
     - Spare cells take at least 2% of the level's cell area, with no cell
       more than 30 um from a spare (see `Test and respin provisions`_).
   * - Placed
     - 41,612
     - 25,356
     - 13,760
     -

The top was rebuilt after that build with fewer hold buffers and repeaters
(run record "The top's weaknesses fixed at their causes"). Its
release build holds 12,591 placed cells, 2,123 of them hold buffers, so the
block holds about 204,000 (run record "Release run: both revisions from an
empty folder").

Tap cells and fillers are left out of every count above. A tile has 1,590
tap cells, the application 1,934 and the top 3,933. The outlines in
`Floorplan and clocking`_ were derived from the synthesized cells, and they
already hold this size at 52% utilization.

The planned size is that of the function as specified. No cell is added to
fill an outline, and no function is removed to meet an estimate.
``MULTIPLIERS`` stays 25. At 20 the tile synthesizes to about 13% fewer
cells, still 31% over its estimate, and it needs two more pipeline stages to
meet the period. At 0.8 pixel a clock the block would then carry 4K100 but
no longer 4K120 (run record "First synthesis and the multiplier count").

Floorplan and clocking
----------------------

The top is about twice as wide as tall, with the streams entering on the
west edge, the filtered luma leaving on the east edge, and APB, clocks,
resets and scan on the north edge.

.. code-block:: text

                    north: clk, pclk, resets, APB, scan
     +---------------------------------------------------------------+
     |   top strip: APB registers, crossings, feature and preset bus |
     +-------------+-----+-------------------+-----+-----------------+
     |  GEN0 (R0)  | B0  |                   | B1  |   GEN1 (MY)     |
     +-- channel --+ gap |       APP         | gap +--- channel -----+
     |  GEN2 (MX)  | B2  |                   | B3  |   GEN3 (R180)   |
     +-------------+-----+-------------------+-----+-----------------+
     west: luma, features in                          east: filtered out

Each tile sits beside its own bank, and the banks flank the application, so
every 200-bit kernel bus is short. The tiles are one hardened block placed
four times, mirrored so that each tile's kernel output faces its bank and its
feature, preset and configuration inputs face the channel between the two
tiles of its column. Luma crosses the west bank column through the gap
between B0 and B2, and filtered luma leaves through the gap between B1 and
B3. Each bank's pins face the lane between it and the application.

The partitions are rectangles at 52% utilization (cells, taps and macros
over the core area, on the routed database), and the channels between two
partitions are at most 12 um wide. The plan's first sizes came from the cell
estimates. The outlines below are derived from synthesis instead: each core
holds the synthesized cell area plus 25% for scan, repair, the clock tree
and hold buffers, and its macros, at 52%.

.. list-table:: Outlines
   :header-rows: 1

   * - Region
     - Plan (um)
     - Derived (um)
     - Derivation
   * - tile
     - 125 x 83
     - 155.95 x 97.20
     - 36,100 cells (4,791 um2) and one 33.25 x 46.8 memory; the height
       makes the die about twice as wide as tall
   * - bank column
     - 45 wide
     - 45 wide
     - a 33.25 x 84 bank and a lane of top logic facing its pins
   * - application
     - 65 x 178
     - 64.37 x 205.20
     - 20,200 cells (2,923 um2) and four 16.72 x 42 memories; as tall as
       two tiles and their channel
   * - channel
     - at most 12
     - 10.80
     - between the two tiles of a column
   * - die
     - about 405 x 192
     - 469.15 x 221.40
     - two tiles, two bank columns, the application and the north strip

Partitions route on M1 to M6 with their supply pins on M6. The top routes on
M1 to M7. One third of the die width is covered by M7 routing blockages for
the NPU buses that pass overhead. The bands lie over the tiles' interiors,
never over a bank column or a partition's edge, and hold neither signal nor
power. The NPU's grid feeds the top's M7 straps at fixed points, 40 um apart
along a strap, on straps 32.4 um apart across the die (every sixth strap of a
supply), never on every strap.

Static IR drop is limited to 3% of the supply on each rail, shared as 2.0%
in the top and 1.0% in each partition, because the drops of the levels add.
The macros count as 6, 3 and 2 mW (256x256, 64x256 and 256x64). A
partition's own drop is measured with its M6 pins fed only where the top's
M7 straps cross them, so that the current running along a tile's M6 under a
reserved band is counted.

The clock enters at the north edge above the application. The top's tree is
balanced to the registers inside the partitions: each partition's insertion
delay, read at each corner from its timing view, is the latency of its clock
pin. The SRAM clock pins hang on the register tree and are clocked about
60 ps early, so that their 55 ps input hold is met without hold buffers.

SLVT cells are at most 28% of each level's cells.

Test and respin provisions
--------------------------

Spare cells are placed at every level after global placement, at least 2%
of the level's cell area, with no cell more than 30 um from a spare. Spare
flops in both clock domains of the top sit on clock leaves and scan chains
of their own domain from the base revision.

.. list-table:: Respin changes
   :header-rows: 1
   :widths: 18 12 35 35

   * - Change
     - Level
     - Kept in the base
     - Added from spares
   * - Rounding
     - kpn_app
     - sum bit 7 registered into the clamp stage, the pre-clamp value and
       the overflow as named nets of the clamp module
     - 10-bit increment by bit 7 and the widened overflow, about 21 gates
   * - Sticky kernel-wait bit
     - kpn_top
     - the holding flop of STATUS bit 2 in the status handshake, driven by a
       kept tie cell, and its term in the read multiplexer
     - a clk spare flop and about 4 gates, set while the application waits
       on a kernel slot and cleared at the first beat of a luma frame

Revisions
---------

The block is delivered in two revisions. Revision A is the base. Revision B
is its metal-only respin, which makes both changes above from spare cells
wired on M1 and above. No base cell is added, moved or resized, and every
layer below M1 equals that of revision A. The generator tile is the same in
both revisions, so revision B's tile is the signed-off base.

.. list-table:: Revision B against revision A
   :header-rows: 1
   :widths: 16 12 30 42

   * - Change
     - Level
     - Revision A
     - Revision B
   * - Rounding
     - kpn_app
     - the filtered pixel truncates P / 256
     - the filtered pixel rounds P / 256 half up (see `Filtering`_), from 21
       spare gates
   * - Kernel-wait bit
     - kpn_top
     - STATUS bit 2 reads 0
     - STATUS bit 2 is set while the application waits on a kernel slot,
       cleared at the first beat of a luma frame and by ``rst_n``, and kept
       across ``presetn`` alone, from one clk spare flop and 4 spare gates

Rounding adds half an LSB before the fraction is dropped, so a fraction of
exactly one half rounds up. With valid kernels P + 128 stays at or below
262,016, under 2^18, so the clamp still never acts.

The kernel-wait bit tells you whether the feature source fell behind the
luma since the current luma frame began. Preset writes beyond the rate given
in `Pipeline and latency`_ set it too. It records every clock in which
the top holds ``s_axis_luma_tready`` low while ``s_axis_luma_tvalid`` is
high and the core runs, which is the application's wait on a kernel slot
(see `Kernel slots`_). TREADY leaves reset at the same edge as the core, so
a reset never sets the bit. A stripe whose features keep pace with the luma
and whose preset writes stay within that rate never waits and leaves the bit
at 0. Writing 1 to the bit has no effect. A reset of ``rst_n`` alone clears
it with the rest of STATUS. A reset of ``presetn`` alone leaves it as it
was, because the core keeps running, so you can still read it once the APB
side is out of reset. When the bit changes, as seen by a STATUS read, is
given in :doc:`interface`.
