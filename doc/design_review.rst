Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
design carries, and the test or run that covers it. Rows R1 to R9 come from
the review of the plan, and rows S1 to S4 from a second reading of the plan
and the requirements. Rows P1 to P5 come from the review of the plan of
release 1.1 (power and area recovery), which is set aside, so their runs are
still to come. Test names are
runs of the top-level testbench (``tb/kpn_tb.sv``) or checks of ``make
signoff``. A row whose run is still to come says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At W = 960 tile 0 can finish row y+1 and present row y+2 while the
       application still reads row y. A one-bit row parity sees row y+2 as
       row y and overwrites a kernel before it is read.
     - high
     - 2-bit row phase on every position, running across frames and cleared
       only by ``rst_n``; write when the phases are equal and the column is
       at or after the read column, or one phase ahead and before it
     - runs ``geometry`` (W = 957 and 960, frames back to back, W changing
       960, 100, 960) and ``workload``, every pixel against the model
   * - R2
     - A kernel found missing after its completing beat was accepted stalls
       the pipeline, and a feature pause of 20 clocks sends the pixel out
       about 30 clocks after its beat.
     - high
     - the completing beat is accepted only once its kernel read has been
       issued, checked one beat ahead into a TREADY flop; accepted beats are
       never stalled
     - run ``pauses`` (feature pauses of 20, 200 and 1,000 clocks mid-row and
       at frame start); the scoreboard asserts at most 10 clocks on every
       pixel
   * - R3
     - Base synthesis removes sum bit 7 and the reserved status flop, so the
       respin needs more than 30 gates.
     - high
     - sum bit 7 registered into ``kpn_app_clamp`` with named pre-clamp and
       overflow nets; a STATUS holding flop driven by a kept tie cell, with
       its read term; spare flops in both domains
     - netlist query after each base build; dry run of both respin scripts
       on the routed bases (runs/013): the rounding takes 21 spare gates and
       leaves the clamp stage +309.1 ps of setup at SS, with the XOR below
       M1 empty; the sticky bit takes a spare flop and 4 gates and passes
       the crossings check. On the bases of runs/016 both were routed with
       no marker on the change and an empty XOR below M1 at both levels
       (clamp +313.9 ps, status flop +705.7 ps of setup at SS); neither
       revision was signed off in full
   * - R4
     - A core-register write during ``rst_n`` alone never completes, and a
       beat is taken at the edge where the reset acts.
     - high
     - reset-state crossings in both directions; core accesses during a core
       reset end at once with PSLVERR; TREADY falls one clock before the
       logic resets
     - runs ``core_reset``, ``apb_reset`` and ``both_resets``; the crossings
       check of sign-off
   * - R5
     - Balancing the top's tree to the partitions' clock pins leaves the slot
       path about 85 ps short and needs about 3,000 hold buffers at FF.
     - high
     - each partition's insertion delay per corner is its clock pin's
       latency; SRAM clock pins clocked early; two copies of the read
       position at the application's bank-facing edges
     - flat timing at SS and FF (``make check-flat``) with the slot-path
       slack and the hold-buffer count: runs/012 read the slot path at
       +129.0 ps of setup at SS and +85.9 ps of hold at FF, with 2,687 hold
       buffers from the top's tree stage and 174 from its hold stage
   * - R6
     - With a read every clock and no write mask, a preset write gets no
       memory cycle.
     - medium
     - read, merge and write cycles win over projection reads in all four
       tiles at once; the write completes 4 clocks after issue
     - run ``presets`` (all 16 presets loaded during full-rate streaming)
   * - R7
     - A 1.5% share for the top is too small for a point-fed M7 with a third
       of it removed.
     - medium
     - 2.0% in the top and 1.0% in each partition; M7 bands only over tile
       interiors; feed points on straps 32.4 um apart, 40 um apart along each
     - sign-off ``ir`` at each level: kpn_gen 0.85% and kpn_app 0.51%
       (runs/010), kpn_top 1.87% VDD and 1.93% VSS (runs/012)
   * - R8
     - At 20 multipliers the throughput figure over rows 0 to 7 reads about
       927, not 800.
     - medium
     - the figure counts rows 8 to H-1 of a stripe at least 16 rows tall
     - run ``workload``, which prints ``FIGURE pixels_per_kclock``
   * - R9
     - With weights summing to 256 an 18-bit adder tree would do.
     - none
     - not adopted; the tree stays 23 bits and the clamp is real logic,
       because the application does not rely on the generator
     - coverage exclusion of the unreachable clamp branch, with its reason
   * - S1
     - A feature pause leaves kernel x unwritten while the application,
       fetching ahead, reads the stale kernel and moves past it. The write
       is then refused for ever and the luma beat waits for it.
     - high
     - the application reads a kernel only when the bank's last written tag
       shows it written; the top accepts a completing beat only after the
       read of its kernel was issued
     - run ``pauses``; the scoreboard checks every kernel against the model
   * - S2
     - An asynchronously asserted reset makes TREADY and synchronous reset
       logic change between clock edges.
     - high
     - resets are synchronized in assertion and release by flops without an
       asynchronous clear; TREADY falls from a flop one clock ahead; the
       minimum reset length counts those clocks
     - runs ``core_reset`` and ``both_resets``; sign-off ``structure`` and
       ``crossings``
   * - S3
     - After ``rst_n`` alone the streams can resume at different frames, and
       luma is filtered with the next frame's kernels without any error.
     - medium
     - the specification requires the source to restart both streams at the
       first beat of the same frame after ``rst_n``
     - run ``core_reset`` includes a reset during the last row of a frame
   * - S4
     - The current that runs along a tile's M6 under a reserved M7 band is
       counted by neither level's IR run.
     - medium
     - a partition's IR run feeds its M6 pins only where the top's M7 straps
       cross them, at the same places in every orientation
     - sign-off ``ir`` of ``kpn_gen`` with those feed points (676 a supply,
       ``make feed-points``): 0.85% on VSS and 0.74% on VDD (runs/010)
   * - P1
     - A release run compares every figure with ``runs/signoff.csv`` within
       2%, so after a 5% power change it fails the record check at every
       changed level.
     - high
     - the candidate of release 1.1 is built first, its rows are renewed by
       recording runs at its commit, and only then does the release run start
     - recording runs of the candidate; still to come
   * - P2
     - The README's count of removable top hold buffers (about 1,100) was
       taken on runs/016's 3,257 buffers with a 15 ps tree margin, before
       runs/019 took 1,134 of them out, so it cannot set the target.
     - medium
     - the class script takes the tree stage's 10 ps margin and writes the
       removable total; it runs on release 1.0's routed top and sets the
       target
     - ``make hold-classes-top`` on the rebuild of release 1.0; still to
       come
   * - P3
     - 44 mW of the 185.3 mW is the memories' stated power and the top's own
       logic is 7.4 mW, so a 5% cut spread evenly over the levels cannot be
       met, and sizing in the tile spends its 13.5 ps of setup.
     - medium
     - the cut is split by level from the breakdown of release 1.0; most of
       it comes from the memories' clock pins (3.2 mW each whenever the clock
       runs), which clock gates ahead of the memories can stop in idle
       cycles; the tile's logic and timing are left as released
     - ``make breakdown-gen`` and ``breakdown-app`` on release 1.0
       (runs/024); ``breakdown-top`` and the candidate still to come
   * - P4
     - A recovery step on revision A can take the slack that revision B
       needs on the luma TVALID and TREADY nets that the kernel-wait bit
       taps (4.2 ps of the top's setup in release 1.0).
     - high
     - each candidate base is judged on both revisions: the top's respin
       estimate and the application's respin timing must keep setup and
       hold at or above zero, and the drivers of the tapped nets are kept
       out of sizing and threshold changes
     - ``make respin-top-estimate`` and ``respin-app`` on each candidate;
       still to come
   * - P5
     - The views' checks are scalars at an ideal slew, so a slower edge into
       a partition looks free to the top, and downsizing at a partition input
       passes the top's own timing.
     - medium
     - each view declares the slew it assumes as the maximum transition of
       its inputs, so the top's repair and the sign-off's electrical check
       hold every partition input to it; boundary changes are judged on flat
       timing
     - ``make check-views-lib-bad`` (runs/024); ``make check-flat`` and
       ``check-views`` and the sign-off's ``electrical`` check on a routed
       top still to come
