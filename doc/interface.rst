=========================
Praxidike-DFE interface
=========================

The cluster ``dfe_cluster`` takes FFE samples on its south edge, returns Gray-coded
PAM4 symbols on its north edge and is programmed over an APB4 port on its west edge. It
is built from LANES copies of the lane tile ``dfe_lane``, with LANES = 13 in release 1.0
and LANES = 16 in the derivative ``dfe_cluster16``. This document gives what is seen at
the ports and registers of both levels. The function behind them is given in
the *Praxidike-DFE specification*.

Cluster ports
=============

.. list-table::
   :header-rows: 1
   :widths: 20 7 14 14 10 35

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - main clock, 830.08 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - main reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - west
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - west
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - west
     - byte address, [15:12] lane, [11:2] word offset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - west
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - west
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - west
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - west
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - west
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - west
     - transfer end and error
   * - ``ffe_data``
     - in
     - 512 x LANES
     - ``clk``
     - south
     - samples, below their tile in lane order
   * - ``ffe_valid``
     - in
     - LANES
     - ``clk``
     - south
     - one beat valid bit for each lane
   * - ``fec_symbols``
     - out
     - 128 x LANES
     - ``clk``
     - north
     - symbols, above their tile in lane order
   * - ``fec_valid``
     - out
     - LANES
     - ``clk``
     - north
     - one beat valid bit for each lane
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - LANES + 1 each
     - ``clk`` for bits 0 to LANES - 1, ``pclk`` for bit LANES
     - west
     - scan chains

.. list-table:: Port ranges of the two configurations
   :header-rows: 1

   * - Port
     - 13 lanes
     - 16 lanes
   * - ``ffe_data``
     - [6655:0]
     - [8191:0]
   * - ``ffe_valid``, ``fec_valid``
     - [12:0]
     - [15:0]
   * - ``fec_symbols``
     - [1663:0]
     - [2047:0]
   * - ``scan_in``, ``scan_out``
     - [13:0]
     - [16:0]

Sample k of lane j is ``ffe_data[512j + 8k +: 8]`` (8-bit two's complement, sample 0
earliest in time), and its symbol is ``fec_symbols[128j + 2k +: 2]``. A beat presented
with ``ffe_valid[j]`` high in cycle c leaves with ``fec_valid[j]`` high in cycle c + 6.
The top adds no register on these paths. There is no back-pressure. A beat with
``ffe_valid[j]`` low is not resolved, and its data may take any value. ``fec_symbols``
holds the last valid beat's symbols while ``fec_valid`` is low, and is 0 after reset.

Lane tile ports
===============

All tile ports are timed on ``clk``. Pin layers are given in the specification, section
Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 10 56

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south
     - main clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, held low for at least 4 cycles
   * - ``clk_en``
     - in
     - 1
     - west
     - enable of the tile's root clock gate
   * - ``ffe_data``
     - in
     - 512
     - south
     - sample k is ``ffe_data[8k +: 8]``
   * - ``ffe_valid``
     - in
     - 1
     - south
     - beat valid
   * - ``fec_symbols``
     - out
     - 128
     - north
     - symbol k is ``fec_symbols[2k +: 2]``, Gray-coded
   * - ``fec_valid``
     - out
     - 1
     - north
     - beat valid
   * - ``cfg_lms_freeze``
     - in
     - 1
     - west
     - 1 holds the five accumulators (a load still acts)
   * - ``cfg_lms_step``
     - in
     - 3
     - west
     - step exponent s, each vote moves an accumulator by 2^s
   * - ``cfg_coef_load``
     - in
     - 1
     - west
     - one-cycle pulse, loads the accumulators from the three load inputs
   * - ``cfg_h1``, ``cfg_pre``
     - in
     - 8 each
     - west
     - signed load values
   * - ``cfg_thr``
     - in
     - 24
     - west
     - signed load values, [7:0] ``thr_lo``, [15:8] ``thr_mid``, [23:16] ``thr_hi``
   * - ``cfg_event_clear``
     - in
     - 1
     - west
     - one-cycle pulse, clears the event counter
   * - ``sts_h1``, ``sts_pre``
     - out
     - 8 each
     - west
     - current coefficient bytes
   * - ``sts_thr``
     - out
     - 24
     - west
     - current thresholds, packed as ``cfg_thr``
   * - ``sts_events``
     - out
     - 32
     - west
     - event counter
   * - ``scan_en``, ``scan_in``
     - in
     - 1 each
     - west
     - scan
   * - ``scan_out``
     - out
     - 1
     - west
     - scan, stitched in layout

APB protocol
============

The bridge is an APB4 slave and serves one access at a time. An access starts with a
setup phase (``apb_psel`` high, ``apb_penable`` low) and continues with an access phase
(both high). ``apb_pready`` stays low until the answer is ready and is then high for
one cycle, together with ``apb_prdata`` and ``apb_pslverr``. ``apb_prdata`` is 0 on
writes and on errors. ``apb_pprot`` and ``apb_paddr[1:0]`` are ignored.

The bridge answers three kinds of access itself (two at 16 lanes), with ``apb_pslverr``
high and one wait state, so ``apb_pready`` is high in the second cycle of the access
phase. All other accesses go to the main domain and have a variable latency.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Condition
     - Answered by
     - Timing
   * - lane field ``apb_paddr[15:12]`` at or above LANES (13 lanes only)
     - bridge
     - one wait state
   * - unmapped offset (0x024 to 0x3FC, 0x800 to 0xFFC)
     - bridge
     - one wait state
   * - main domain in reset, as the bridge sees it
     - bridge
     - one wait state
   * - write to a read-only register
     - lane slice
     - variable, nothing changes
   * - any other access
     - lane slice or histogram engine
     - variable, ``apb_pslverr`` low

The variable latency is the sum of the request crossing into ``clk``, the register bus
(j + 1 cycles out to lane j and about as many back), the access itself and the
acknowledge crossing back into ``pclk``. A bin access adds up to two cycles for a read
slot, or the rest of a histogram clear (up to 256 cycles). Software must wait for
``apb_pready`` and must not assume a fixed count.

Address map
===========

Lane j has a 4 KB window at ``j * 0x1000``, for j from 0 to LANES - 1. At 13 lanes the
windows end at 0xCFFF, and an access from 0xD000 to 0xFFFF ends with ``apb_pslverr``. At
16 lanes they fill the whole 64 KB space, because the 4-bit lane field reaches only lanes
that exist, so that error cannot occur. Within a window, registers lie at offsets 0x000
to 0x020 and histogram bins at 0x400 to 0x7FC. Other offsets are unmapped. For example,
``THR_STATUS`` of lane 3 is at 0x3014.

Registers
=========

.. list-table:: Register summary
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0043
   * - 0x004
     - ``COMMAND``
     - W, reads 0
     - 0x0000_0000
   * - 0x008
     - ``COEF_LOAD``
     - RW
     - 0x0000_0000
   * - 0x00C
     - ``THR_LOAD``
     - RW
     - 0x0030_00D0
   * - 0x010
     - ``COEF_STATUS``
     - RO
     - 0x0000_0000
   * - 0x014
     - ``THR_STATUS``
     - RO
     - 0x0030_00D0
   * - 0x018
     - ``EVENTS``
     - RO
     - 0x0000_0000
   * - 0x01C
     - ``HIST_CTRL``
     - RW, bit 16 RO
     - 0x0000_0000
   * - 0x020
     - ``LANE_STATUS``
     - RO
     - 0x0000_0001
   * - 0x400 to 0x7FC
     - ``HIST_BIN[0..255]``
     - RW
     - none (SRAM)

Unused bits read 0 and ignore writes. Writes take only the byte lanes whose
``apb_pstrb`` bit is set, so a ``COMMAND`` write acts only with ``apb_pstrb[0]`` high. A write to a read-only register ends with ``apb_pslverr`` and changes
nothing. The reset values of the status registers are those of the tile after reset.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 13 7 14 8 8 50

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Function and side effect
   * - ``CTRL``
     - 0
     - ``lane_en``
     - RW
     - 1
     - Clearing it forces the tile's ``ffe_valid`` low at once and stops the tile's clock
       8 cycles later. Setting it starts the clock and reopens the valid path in the same
       cycle.
   * - ``CTRL``
     - 1
     - ``lms_freeze``
     - RW
     - 1
     - Drives ``cfg_lms_freeze``. While 1 the accumulators hold, and a load still acts.
   * - ``CTRL``
     - 6:4
     - ``lms_step``
     - RW
     - 4
     - Drives ``cfg_lms_step``, the step exponent of the update.
   * - ``COMMAND``
     - 0
     - ``coef_load``
     - W
     - 0
     - Writing 1 loads the five accumulators from ``COEF_LOAD`` and ``THR_LOAD`` as
       ``{value, 8'h00}``, also on a stopped lane. Writing 0 does nothing.
   * - ``COMMAND``
     - 1
     - ``event_clear``
     - W
     - 0
     - Writing 1 clears ``EVENTS``, also on a stopped lane. Writing 0 does nothing.
   * - ``COMMAND``
     - 2
     - ``hist_clear``
     - W
     - 0
     - Writing 1 starts a histogram clear of 256 cycles. Writing 0 does nothing.
   * - ``COEF_LOAD``
     - 7:0
     - ``h1``
     - RW
     - 0x00
     - Signed load value, used only by ``coef_load``.
   * - ``COEF_LOAD``
     - 15:8
     - ``pre``
     - RW
     - 0x00
     - Signed load value, used only by ``coef_load``.
   * - ``THR_LOAD``
     - 7:0
     - ``thr_lo``
     - RW
     - 0xD0 (-48)
     - Signed load value, used only by ``coef_load``.
   * - ``THR_LOAD``
     - 15:8
     - ``thr_mid``
     - RW
     - 0x00
     - Signed load value, used only by ``coef_load``.
   * - ``THR_LOAD``
     - 23:16
     - ``thr_hi``
     - RW
     - 0x30 (+48)
     - Signed load value, used only by ``coef_load``.
   * - ``COEF_STATUS``
     - 7:0
     - ``h1``
     - RO
     - 0x00
     - Current ``h1`` byte of the tile.
   * - ``COEF_STATUS``
     - 15:8
     - ``pre``
     - RO
     - 0x00
     - Current ``pre`` byte of the tile.
   * - ``THR_STATUS``
     - 23:0
     - thresholds
     - RO
     - 0x3000D0
     - Current ``thr_lo``, ``thr_mid`` and ``thr_hi`` bytes, packed as ``THR_LOAD``.
   * - ``EVENTS``
     - 31:0
     - count
     - RO
     - 0
     - Event counter of the tile, saturating at 0xFFFF_FFFF.
   * - ``HIST_CTRL``
     - 5:0
     - ``index``
     - RW
     - 0
     - Sample of the beat that the histogram counts.
   * - ``HIST_CTRL``
     - 8
     - ``hist_en``
     - RW
     - 0
     - 1 counts the selected sample in every second cycle.
   * - ``HIST_CTRL``
     - 16
     - ``clear_busy``
     - RO
     - 0
     - 1 while a histogram clear runs.
   * - ``LANE_STATUS``
     - 0
     - ``clock_running``
     - RO
     - 1
     - The tile's ``clk_en``.
   * - ``LANE_STATUS``
     - 1
     - ``draining``
     - RO
     - 0
     - 1 during the 8 cycles between clearing ``lane_en`` and the clock stop. A read
       that follows the clearing write reaches the slice at least 11 cycles later, so
       software that disables a lane and then reads this register sees 0.
   * - ``HIST_BIN[b]``
     - 31:0
     - count
     - RW
     - none
     - Number of counted samples of value b - 128, saturating at 0xFFFF_FFFF.

The slice registers the tile's status outputs each cycle. A status read that starts
after a ``COMMAND`` or ``CTRL`` write has completed shows the effect of that write.
Status registers keep the tile's last values while its clock is stopped.

Requests that meet
==================

Only one APB access is outstanding at a time, so two bus accesses cannot meet. The cases
below are those where a bus access or command meets the lane's activity, or a
reset. Where the order is free, each allowed outcome is listed and a testbench must
accept all of them.

Histogram
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - bin read against counting
     - The read takes the next read slot and returns the bin's value, including each
       update written back before that slot. The sample of that slot is not counted.
   * - bin write against counting
     - The write takes the next read slot, and the bin takes the strobe-merged value in
       the following cycle. The sample of that slot is not counted, and later updates
       count on from the written value.
   * - bin access against a clear
     - The access waits for the end of the clear and then takes the first read slot
       after it. A read returns only counts made after the clear.
   * - bin access with ``hist_en`` low
     - No update competes, and the access completes without waiting for a slot.
   * - clear against counting
     - No sample is counted during the 256 cycles of the clear. Counting resumes after
       it if ``hist_en`` is 1.
   * - ``hist_clear`` written during a clear
     - The clear continues or starts again, in either order. All bins read 0 when
       ``clear_busy`` returns to 0, apart from counts made after that.
   * - ``HIST_CTRL`` written during a clear
     - The new index and ``hist_en`` take effect at once, and the clear runs to its end.
   * - ``hist_en`` cleared while counting
     - Counting stops. A sample read in the last slot may or may not be added.
   * - counting on a disabled lane
     - The engine counts the top's ``ffe_valid[j]`` and ``ffe_data``, so it goes on while
       the lane's clock is stopped.

Lane commands and configuration
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - coefficient load against adaptation at one edge
     - The load wins and that edge's update is dropped. Votes of beats still in the
       pipeline are applied at later edges, to the loaded values.
   * - coefficient load with ``lms_freeze`` set
     - The load acts.
   * - event clear against counting at one edge
     - The clear wins, and that edge's beat events are dropped. Later beats count from
       zero.
   * - ``coef_load`` and ``event_clear`` in one write
     - Both act at the same edge.
   * - ``COEF_LOAD`` or ``THR_LOAD`` written during adaptation
     - The tile is not affected until the next ``coef_load``.
   * - ``lms_step`` or ``lms_freeze`` written during adaptation
     - The new value applies from the first update after it reaches the slice.
   * - APB access against a lane disable
     - The registers and bins of the lane stay accessible while it drains and while
       its clock is stopped. Commands still reach the stopped tile, whose root clock gate
       opens for them, and the status registers show the result.
   * - lane disable against traffic
     - The tile takes no beat from the cycle in which ``lane_en`` falls in the slice.
       Which beat that is depends on the bus latency and is free. Each beat taken
       before it leaves with ``fec_valid``, whole.
   * - lane enable against traffic
     - The tile takes beats from the cycle in which ``lane_en`` rises in the slice. Which
       beat is the first is free.
   * - ``lane_en`` set again during a drain
     - The clock keeps running and the valid path reopens in the same cycle.

Resets
------

No port accepts a transfer while the logic behind it is in reset. The APB port holds
``apb_pready`` low while the bridge is in reset and refuses all accesses with
``apb_pslverr`` while the bridge sees the main domain in reset. A tile takes no beat and
no command while its ``rst_n`` is low, and ``fec_valid`` is then low. An engine counts
nothing while it is in reset.

``presetn`` must also reset the APB master, so that an access in progress ends when
``presetn`` is asserted. An access that the master holds through ``presetn`` is taken
again after the release, so a write that the main side had already taken lands twice.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - access while the main domain is in reset
     - ``apb_pslverr`` after one wait state, with no effect.
   * - access in the first cycle after ``rst_n`` is released
     - The bridge's view of the reset ends only after the reset tree and the bridge's
       synchronizer. The access ends with ``apb_pslverr`` and no effect while the view
       lasts, or completes normally on registers that are already out of reset once it
       has ended. Either outcome is allowed, and software retries until an access
       completes without error.
   * - ``rst_n`` asserted during an access
     - The access ends with ``apb_pslverr`` once the bridge sees the reset, unless its
       answer arrived first. A register write may or may not land before the reset,
       which then returns the register to its reset value. A bin write may or may not
       land, and bins keep their contents. The next access waits until the main side's
       busy and acknowledge are low.
   * - ``rst_n`` asserted during a lane's traffic
     - Beats in the tile's pipeline are lost and ``fec_valid`` falls. All main-domain
       registers return to their reset values, and a clear in progress stops.
   * - access while the bridge is in reset
     - ``apb_pready`` stays low and the access is not taken.
   * - access in the first cycle after ``presetn`` is released
     - ``apb_pready`` stays low until the bridge is out of reset and its synchronized
       busy and acknowledge read low, and the access then completes normally. The
       bridge's own errors are answered once it is out of reset, without waiting for
       them.
   * - ``presetn`` asserted during an access
     - The bridge may still raise ``apb_pready`` in the two ``pclk`` cycles that
       ``presetn`` takes through its synchronizer; a master in the same reset ignores
       it. If the access was already handed
       to the main side, the main side completes it or not, in either order, and a
       write lands with its whole payload or not at all, never with another address or
       data. A read's data are dropped. The next access waits until the main side has
       finished.
   * - ``presetn`` asserted during a lane's traffic
     - Lanes, configuration and histogram counting are not affected.
