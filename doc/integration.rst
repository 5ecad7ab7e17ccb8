==========================
Praxidike-DFE integration
==========================

``dfe_cluster`` is a hard macro that resolves PAM4 symbols for LANES SerDes lanes. It
sits between the lanes' FFE partitions, which feed its south edge, and the FEC, which
takes its north edge. Its west edge carries the clocks, resets, APB port and scan.
These notes give what the chip needs to connect and run it. Port and register details
are in the *Praxidike-DFE interface* document, and the function in the *Praxidike-DFE
specification*.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission
     - Scan shift
     - Domain
   * - ``clk``
     - 830.08 MHz (1.2047 ns)
     - 100 MHz
     - samples, symbols, lanes, registers, histograms
   * - ``pclk``
     - 200 MHz
     - 100 MHz
     - APB bridge

The two clocks are asynchronous, and each crossing between them is synchronized
inside the block. ``clk`` must be the clock of the FFE and FEC registers that face the
block. The lane clocks are gated inside the block, and no clock enable is needed
outside.

Resets and start-up
===================

``rst_n`` resets the main domain and ``presetn`` the APB bridge. Both are active low and
asynchronous at the pins, and each is synchronized inside its domain. They may be
asserted and released in any order, but both clocks must run while either is low.
``rst_n`` must stay low for at least 4 ``clk`` cycles and at least 2 ``pclk`` cycles, and
``presetn`` for at least 2 ``pclk`` cycles.

After ``rst_n`` is released, the reset passes a two-flop synchronizer and a three-stage
tree to the lanes, and the bridge then needs two more ``pclk`` cycles to see it end.
Accesses in that window end with ``apb_pslverr``. After reset all lanes run with
adaptation frozen and the default thresholds (-48, 0, +48), and its histogram bins hold
unknown values.

A start-up sequence for each lane:

#. Read any register until the access completes without ``apb_pslverr``.
#. Write ``COMMAND.hist_clear`` and wait until ``HIST_CTRL.clear_busy`` reads 0.
#. Write the initial values to ``COEF_LOAD`` and ``THR_LOAD`` and write
   ``COMMAND.coef_load``.
#. Write ``CTRL`` with ``lane_en`` = 1, the chosen ``lms_step`` and ``lms_freeze`` = 0
   once the link carries data.

A reset of one domain alone leaves the other running. An APB reset does not disturb
the lanes or their configuration.

APB usage
=========

Lane j's registers lie at ``j * 0x1000`` plus the offset of the register. The bridge
serves one access at a time with a variable number of wait states, so the master must
always wait for ``apb_pready``. Errors are signalled with ``apb_pslverr`` for a lane at
or above LANES, an unmapped offset, a write to a read-only register and any access
while the main domain is in reset. Byte strobes are honoured on all writes. ``apb_pprot`` is not used.

Commands are written to ``COMMAND`` and take effect even on a lane whose clock is
stopped. Histogram bins may be read at any time. While the histogram counts, each bin
access costs it one counted sample.

Port timing
===========

Budgets count from the mean arrival of ``clk`` (or ``pclk``) at the block's registers.
The block's Liberty views carry the same arcs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max)
     - Outside delay (min)
   * - ``ffe_data``, ``ffe_valid``
     - ``clk``
     - 480 ps input
     - 0 ps
   * - ``fec_symbols``, ``fec_valid``
     - ``clk``
     - 540 ps output
     - 0 ps
   * - ``apb_`` inputs
     - ``pclk``
     - 2.0 ns input
     - 0 ns
   * - ``apb_`` outputs
     - ``pclk``
     - 2.0 ns output
     - 0 ns

Inputs are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and outputs to see 4 fF.

The FFE partition therefore has 480 ps from the clock edge to the block's south pins,
and the FEC receives symbols 664.7 ps after the edge, leaving it 540 ps. ``rst_n``,
``presetn`` and ``scan_en`` are treated as asynchronous or static.

Pins
====

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_``, ``scan_``
     - grouped by function
   * - south
     - ``ffe_data``, ``ffe_valid``
     - right below lane j's tile, in the tile's pin order, sample 0 at the west
   * - north
     - ``fec_symbols``, ``fec_valid``
     - above lane j's tile, lane 0 at the west

Lanes are placed from west to east in lane order, so the FFE and FEC partitions of lane
j should face tile j. The exact pin positions are in the LEF.

Power
=====

The block has VDD and VSS only, with its mesh on M8 and M9 over the whole die. It
expects bumps on a 50 um grid for each net, with the VDD and VSS grids offset by 25 um,
and was signed off with the supply fed at the strap points under a 16 um pad at each
bump. Static IR drop measured from the bumps is at most 3% at TT (1.0% inside a tile
and 2.0% at the top, with 2 mW assumed for each SRAM). Any drop ahead of the bumps
belongs to the chip. The block uses all routing layers up to M9 over its whole area.

Scan
====

All flops are on scan chains. The ``shift`` mode sets ``scan_en`` to 1 with both clocks
at 100 MHz, and ``scan_en`` must be 0 in mission mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - ``scan_in[j]`` to ``scan_out[j]``, j below LANES
     - ``clk``
     - lane j's strip flops, then tile j (chain 0 also holds the west block's
       main-domain flops)
   * - ``scan_in[LANES]`` to ``scan_out[LANES]``
     - ``pclk``
     - the APB bridge

The tile's chain holds its 4,071 flops. Chain j of the top holds lane j's strip flops and
then the tile's chain, between 4,300 and 4,450 flops, and chain LANES holds the 95 ``pclk``
flops, as counted by ``make scan-sim`` on the placed top. The SRAMs are not on any chain.

Idle
====

A lane whose link is down should be put in idle, in which the block's standard-cell
power at TT is at most 15% of its power under full traffic. For each lane:

#. Write ``HIST_CTRL`` with ``hist_en`` = 0, and wait until ``clear_busy`` reads 0.
#. Write ``CTRL`` with ``lane_en`` = 0 and ``lms_freeze`` = 1, keeping ``lms_step``.
#. Wait until ``LANE_STATUS`` reads 0.
#. Hold ``ffe_valid[j]`` low and ``ffe_data`` static from the FFE side.

To wake a lane, write ``CTRL`` with ``lane_en`` = 1. The tile's clock and valid path
return in the same cycle, with the coefficients it held when it stopped. Clear
``lms_freeze`` once the link carries data again. Registers, status and bins stay
accessible throughout.

Hand-off views
==============

The Makefile's hand-off target (``make handoff``) builds the views of both levels from
the final layout. The tile's views are also used by the top.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/LEVEL/final/``
   * - layout
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
   * - netlist
     - ``LEVEL.v``
   * - parasitics
     - ``LEVEL.spef``
   * - constraints
     - ``LEVEL.sdc``

LEVEL is ``dfe_lane`` or ``dfe_cluster``. The SRAM has only a typical view, so SRAM
timing in the SS and FF views, and SRAM power, are estimates.
