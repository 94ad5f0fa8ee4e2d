Integration notes
=================

Kellyite-KPN is delivered as the hard macro ``kpn_top``, one for each
display pipe of the NPU. Its ports and registers are in :doc:`interface`
and its function in :doc:`specification`. This page lists what you must
provide around it.

Clocks and resets
-----------------

Drive ``clk`` at 1.188 GHz from the display pipe's pixel clock and ``pclk``
at 100 MHz from the APB fabric. The two clocks are asynchronous to each
other and must both run while either reset is low. Hold ``rst_n`` and
``presetn`` low for at least 40 ns. They may be asserted and released
asynchronously, because the block synchronizes both edges.

After ``rst_n`` you must restart the luma and the feature streams at the
first beat of the same frame. Program WIDTH, HEIGHT and PRESET, and load
the presets that you use, before the first beat of a frame. The preset
memories are not reset, so they keep their contents across ``rst_n``.

Streams
-------

The input streams are timed for 380 ps of external delay and TREADY for
340 ps, measured from the mean clock arrival at the port registers. The
filtered output has no TREADY and must always be taken. Present luma
without waiting for feature acceptance, and the other way round, because
the block takes features about one row ahead of the luma that completes
their windows.

Physical integration
--------------------

The die is 469.15 x 221.40 um. The streams enter on the west edge, the
filtered luma leaves on the east edge, and clocks, resets, APB and scan are
on the north edge. The block routes on M1 to M7. One third of the die width
is covered by M7 routing blockages over the generator tiles, which hold
neither signal nor power, for the NPU buses that pass overhead.

Feed the supply from the NPU's grid onto the block's M7 straps at points
40 um apart along a strap, on straps 32.4 um apart across the die. The static drop inside the block is
specified as 2.0% of the supply in the top and 1.0% in each partition,
which leaves the rest of the 3% rail budget to the NPU.

Test
----

The 54 scan chains are flushed with ``scan_mode`` and ``scan_en`` at 1 and
both clocks at 10 ns. Chains 0 to 39 run through the four tiles, 40 to 47
through the application, 48 to 52 through the top's clk flops and chain 53
through its pclk flops, so each partition can be tested alone.

Views
-----

``make place`` builds every level to a placed database. LEF and Liberty
views of each partition (``build/LEVEL/abstract/``) are written from its
database, one corner in each session. GDS, netlists, SPEF and the final
SDC of each level are not produced yet.
