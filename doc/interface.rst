Kellyite-KPN interface
======================

This page lists every port and register of Kellyite-KPN and states what you
see at them. Function, formats and the slot rule are in :doc:`specification`.

Top ports
---------

All stream ports follow AXI4-Stream and are timed on clk. A beat is
transferred at a rising edge of clk where TVALID and TREADY are both high.
The APB ports follow APB3 and are timed on pclk.

.. list-table:: kpn_top ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.188 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous, at least 40 ns
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to clk
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous, at least 40 ns
   * - ``s_axis_luma_tvalid``
     - in
     - 1
     - luma beat valid
   * - ``s_axis_luma_tready``
     - out
     - 1
     - luma beat accepted, from a flop
   * - ``s_axis_luma_tdata``
     - in
     - 16
     - luma in [9:0], [15:10] ignored
   * - ``s_axis_luma_tlast``
     - in
     - 1
     - last beat of a luma row (column W+3)
   * - ``s_axis_luma_tuser``
     - in
     - 1
     - first beat of a luma frame
   * - ``s_axis_feat_tvalid``
     - in
     - 1
     - feature beat valid
   * - ``s_axis_feat_tready``
     - out
     - 1
     - feature beat accepted, from a flop
   * - ``s_axis_feat_tdata``
     - in
     - 32
     - feature j, signed, in [8j+7:8j]
   * - ``s_axis_feat_tlast``
     - in
     - 1
     - last beat of a feature row (column W-1)
   * - ``s_axis_feat_tuser``
     - in
     - 1
     - first beat of a feature frame
   * - ``m_axis_filt_tvalid``
     - out
     - 1
     - filtered pixel valid; there is no TREADY
   * - ``m_axis_filt_tdata``
     - out
     - 16
     - filtered luma in [9:0], [15:10] = 0
   * - ``m_axis_filt_tlast``
     - out
     - 1
     - last pixel of an output row (x = W-1)
   * - ``m_axis_filt_tuser``
     - out
     - 1
     - first pixel of an output frame (0, 0)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while PREADY is high
   * - ``apb_pready``
     - out
     - 1
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - access refused, valid while PREADY is high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode: reset pins bypass the synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 54 each
     - scan chains, listed below

Every stream and APB port is registered in the top beside its pin. The
stream TREADYs and all APB outputs come straight from flops.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bits
     - Chains
   * - [10t+9:10t], t = 0 to 3
     - tile t, 10 chains, clk
   * - [47:40]
     - application, 8 chains, clk
   * - [52:48]
     - top, 5 chains, clk
   * - [53]
     - top, 1 chain, pclk

Stream behaviour
----------------

``s_axis_luma_tready`` is low while the core is in reset, from one clock
before the synchronous reset acts, and while the completing beat that would
be presented next has no kernel read issued for it. An accepted luma beat is
never stalled. The filtered pixel of a completing beat is presented 9 clocks
after the edge that accepted that beat.

``s_axis_feat_tready`` is low while the core is in reset and while the
feature input buffer is full. The buffer holds two beats and drains them in
order towards the tile that serves the beat's column, which has room for two
beats beside it. The room that a pixel used is free again two clocks after
the edge at which the tile took it. The buffer fills when that tile holds two
pixels that it has not taken, for example while its kernel is still waiting
for a slot.

The source must present luma without waiting for feature acceptance, and the
other way round. The one exception is a change of WIDTH, HEIGHT or PRESET
between frames n and n+1. The source then holds the first feature beat of
frame n+1 until the first luma beat of frame n has been accepted, and the
first beats of frame n+1 on both streams until the writes are complete (see
:doc:`specification`, Stripe geometry). After ``rst_n`` it must restart both
streams at the first beat of the same frame.

Registers
---------

The register file is in the pclk domain. ID and APB_STATUS are read in the
pclk domain and complete in the first access cycle. The other registers live
in the core domain. An access to one of them is carried to the core by a
request and acknowledge handshake and completes, with PREADY, when the core
has acknowledged it. At the specified clock periods it completes after 3
wait states, or 4 when it follows another core register access without an
idle cycle, because the handshake of that access must first return to idle.
While the core is in reset, as the pclk side sees it, such an access
completes in the first access cycle with PSLVERR and has no effect.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B504E01
     - block identity and revision
   * - 0x004
     - APB_STATUS
     - RO
     - 0
     - [0] CORE_RESET: the core is in reset
   * - 0x010
     - WIDTH
     - RW
     - 960
     - [9:0] W, 8 to 960
   * - 0x014
     - HEIGHT
     - RW
     - 2160
     - [11:0] H, 1 to 2160
   * - 0x018
     - PRESET
     - RW
     - 0
     - [3:0] active preset
   * - 0x01C
     - STATUS
     - RO, W1C
     - 0
     - [0] LUMA_FRAMING, [1] FEAT_FRAMING, [2] reserved, reads 0
   * - 0x800 to 0xFFC
     - PRESET_DATA
     - WO
     - none
     - 32-bit lane of a preset word

Unused fields read 0 and are ignored on writes. A write to WIDTH or HEIGHT
whose field is outside its range completes with PSLVERR and leaves the
register unchanged.
An access to an address not in the map completes with PSLVERR, returns 0 and
has no effect. Writes to ID and APB_STATUS are ignored and complete without
error.

APB_STATUS
   CORE_RESET follows the core's own reset, which begins and ends at the 4th
   clk edge after ``rst_n`` falls or rises, through two pclk stages. It
   changes at the 2nd pclk edge after the core's reset begins or ends, and a
   read returns it as it stands at the edge that ends the setup phase. Core
   register accesses are refused with PSLVERR while it is 1.

PRESET_DATA
   Offset 0x800 + 32 * word + 4 * lane writes bits
   [32 * lane + 31 : 32 * lane] of preset word ``word`` (0 to 63) in all
   four tiles. Preset p, feature j is word 4p + j. Reads return 0 without
   error while the core runs. The memories are not reset.

STATUS
   LUMA_FRAMING and FEAT_FRAMING are set when a beat of that stream breaks
   the framing rule, and are cleared by writing 1. When a beat accepted at
   clk edge k breaks the rule, a STATUS read that the core takes at edge k+3
   or later returns the bit set. A framing error in the cycle that clears
   the bit leaves it set. Bit 2 is reserved for the kernel-wait bit of the
   respin and reads 0 in revision A (see `Revision B`_).

Revision B
----------

Revision B, the metal-only respin, has the ports, the register map, the
reset values and the timing of revision A. It differs in the filtered luma
and in STATUS bit 2, which becomes KERNEL_WAIT. ID reads 0x4B504E01 in both
revisions, so software cannot tell them apart by a register.

A STATUS read returns KERNEL_WAIT as it stands at the clk edge at which the
core takes the read. Edge k below is a rising edge of clk.

.. list-table:: Differences at the ports and registers
   :header-rows: 1
   :widths: 26 30 44

   * - Port or register
     - Revision A
     - Revision B
   * - ``m_axis_filt_tdata[9:0]``
     - min(floor(P / 256), 1023)
     - min(floor((P + 128) / 256), 1023)
   * - STATUS bit 2
     - reserved, reads 0
     - KERNEL_WAIT, RO, reset value 0
   * - KERNEL_WAIT set
     - never
     - at edge k when ``s_axis_luma_tvalid`` is high and
       ``s_axis_luma_tready`` is low while the core runs. A read taken at
       edge k+2 or later returns 1.
   * - KERNEL_WAIT cleared
     - never set
     - when the first beat of a luma frame is accepted at edge a. A read
       taken at edge a+3 or later returns 0 until the next wait.
   * - write of 1 to STATUS bit 2
     - no effect
     - no effect
   * - ``rst_n`` alone
     - STATUS bit 2 reads 0
     - KERNEL_WAIT is cleared with the rest of STATUS. A STATUS read in the
       first pclk cycle after ``rst_n`` rises completes with PSLVERR while
       the pclk side still sees the core in reset, and otherwise returns
       bit 2 at 0.
   * - ``presetn`` alone
     - STATUS bit 2 reads 0
     - KERNEL_WAIT keeps its value, because the core keeps running. A
       STATUS read in the first pclk cycle after ``presetn`` rises completes
       once the synchronized APB reset ends, and returns the bit as it was.
   * - both input streams always valid, and preset writes within the rate
       of :doc:`specification` (Pipeline and latency)
     - STATUS bit 2 reads 0
     - KERNEL_WAIT stays 0, because the luma never waits on a kernel slot

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - preset write and projection read in a tile
     - the write's read and write cycles win; all four tiles stall their
       projection in the same cycles, and the write is complete 4 clocks
       after it is issued
   * - preset write to the active preset while pixels are in flight
     - order free at word level: a pixel can combine old and new words
   * - kernel read and kernel write on one bank
     - the read wins, and the write waits one cycle in the write register
   * - kernel write whose slot is not read yet
     - the kernel waits in the write register, and the tile stalls
   * - completing luma beat whose kernel is not read yet
     - TREADY is held low; no accepted beat is ever stalled
   * - WIDTH, HEIGHT or PRESET written during a frame
     - each stream's path takes the new value at its next first beat
   * - framing error and W1C of its bit in one cycle
     - the bit stays set
   * - kernel wait at the edge after the first beat of a luma frame is
       accepted (revision B)
     - The clear wins and the wait is not recorded. This cannot occur in
       function, because the beat after a frame's first beat never
       completes a window.
   * - two APB accesses to core registers
     - the second waits until the handshake of the first has returned to
       idle; both complete in order
   * - core register access while ``rst_n`` is in effect
     - completes at once with PSLVERR, no effect
   * - core register access in flight when ``rst_n`` falls
     - completes with PSLVERR, and a write may or may not have taken effect.
       An access whose acknowledge the pclk side saw before it saw the reset
       completes normally, and a read returns the value from before the
       reset.
   * - any APB access while ``presetn`` is in effect
     - PREADY stays low until the synchronized APB reset ends. An access that
       the master still holds when the APB reset ends is carried out then.
   * - core write in flight when ``presetn`` falls
     - takes effect if the master still holds it when the APB reset ends,
       possibly twice. One that the master drops during ``presetn`` may or
       may not take effect.
   * - core register access hit by both resets
     - taken again when the APB reset ends, like an access that starts then,
       so it completes with PSLVERR while the pclk side still sees the core
       in reset and normally otherwise
   * - stream beats during ``rst_n``
     - not accepted; beats accepted before the reset are discarded

Partition ports
---------------

Every partition output comes from a flop, and every partition input goes to
a flop through little logic. The one exception is the read position, which
the top compares combinationally with the bank write tags.

.. list-table:: kpn_gen ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; registered copy of the core reset, active low
   * - ``feat_valid``, ``feat_ready``
     - in, out
     - 1 each
     - pixel handshake; ``feat_ready`` comes from a flop
   * - ``feat_data``
     - in
     - 32
     - the four features, as on ``s_axis_feat_tdata``
   * - ``feat_phase``, ``feat_column``
     - in
     - 2, 10
     - tag of the pixel
   * - ``feat_preset``
     - in
     - 4
     - preset of the pixel's frame
   * - ``pw_valid``
     - in
     - 1
     - preset write, one clock per 32-bit lane
   * - ``pw_address``
     - in
     - 9
     - [8:3] word, [2:0] lane
   * - ``pw_data``
     - in
     - 32
     - lane data
   * - ``kern_valid``, ``kern_ready``
     - out, in
     - 1 each
     - kernel handshake; the kernel is held until taken
   * - ``kern_data``
     - out
     - 200
     - kernel
   * - ``kern_phase``, ``kern_column``
     - out
     - 2, 10
     - tag of the kernel, copied from its pixel
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - scan chains

The top issues ``pw_valid`` at most once in 8 clocks.

.. list-table:: kpn_app ports
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock; registered copy of the core reset, active low
   * - ``cfg_width``, ``cfg_height``
     - in
     - 10, 12
     - W and H of the luma frame, valid with its ``luma_sof`` beat. Between
       two frames they follow the registers.
   * - ``luma_valid``, ``luma_data``
     - in
     - 1, 10
     - accepted luma beat, in order, never stalled
   * - ``luma_sof``
     - in
     - 1
     - the beat is the first of a luma frame
   * - ``filt_valid``, ``filt_data``
     - out
     - 1, 10
     - filtered pixel
   * - ``filt_sof``, ``filt_eol``
     - out
     - 1 each
     - first pixel of the frame; last pixel of a row
   * - ``krd_west_fetch``, ``krd_east_fetch``
     - out
     - 1 each
     - kernel read issued in this cycle, two equal copies
   * - ``krd_west_fetch_column``, ``krd_east_fetch_column``
     - out
     - 10 each
     - column x of that read: bank x mod 4, address floor(x / 4)
   * - ``krd_west_phase``, ``krd_west_column``
     - out
     - 2, 10
     - read position (pr, xr), copy beside B0 and B2
   * - ``krd_east_phase``, ``krd_east_column``
     - out
     - 2, 10
     - read position (pr, xr), copy beside B1 and B3
   * - ``krd_written_phase``
     - in
     - 8
     - phase of the last kernel written into bank t, in [2t+1:2t]
   * - ``krd_written_column``
     - in
     - 40
     - column of the last kernel written into bank t, in [10t+9:10t]
   * - ``krd_west_kernel_valid``, ``krd_west_kernel``
     - in
     - 1, 200
     - kernel read from B0 or B2
   * - ``krd_east_kernel_valid``, ``krd_east_kernel``
     - in
     - 1, 200
     - kernel read from B1 or B3
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

A kernel read issued in the cycle that ends at edge E is performed by the
bank at E, registered by the top at E+1, and presented on
``krd_*_kernel`` with its valid bit in the cycle after E+1. The read position
moves past a column at the same edge as its read is issued. After reset the
kernel tags are (3, 0), so no kernel counts as written.
