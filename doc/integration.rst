==========================
Praxidike-DFE integration
==========================

``dfe_cluster`` is a hard macro that resolves PAM4 symbols for LANES SerDes lanes. One RTL
gives two configurations, ``dfe_cluster`` itself with 13 lanes (release 1.0) and
``dfe_cluster16`` with 16 lanes (see `Configurations`_). The macro sits between the lanes'
FFE partitions, which feed its south edge, and the FEC, which takes its north edge. Its
west edge carries the clocks, resets, APB port and scan. These notes give what the chip
needs to connect and run it. Port and register details are in the *Praxidike-DFE
interface* document, and the function in the *Praxidike-DFE specification*.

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
inside the block. Each clock may run below its mission frequency, in any phase to the
other, as long as ``clk`` runs at least twice as fast as ``pclk``. ``pclk`` may stop
between accesses while both resets are high. ``clk`` must be the clock of the FFE and FEC registers that face the
block. The lane clocks are gated inside the block, and no clock enable is needed
outside.

Resets and start-up
===================

``rst_n`` resets the main domain and ``presetn`` the APB bridge. Both are active low and
asynchronous at the pins, and each is synchronized inside its domain. They may be
asserted and released in any order, but both clocks must run while either is low.
``rst_n`` must stay low for at least 4 ``clk`` cycles and at least 2 ``pclk`` cycles, and
``presetn`` for at least 2 ``pclk`` cycles.

After ``rst_n`` is released, the reset passes a two-flop synchronizer, an 8-cycle hold and
a three-stage tree, so a lane takes beats from the 13th ``clk`` edge that samples
``rst_n`` high (the 14th if the first synchronizer flop goes metastable). The bridge then
needs two more ``pclk`` cycles to see the reset end.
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
always wait for ``apb_pready``. Errors are signalled with ``apb_pslverr`` for a lane at or
above LANES (only at 13 lanes), an unmapped offset, a write to a read-only register and
any access while the main domain is in reset. Byte strobes are honoured on all writes.
``apb_pprot`` is not used.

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

.. list-table:: Outline and signal pins
   :header-rows: 1

   * - Item
     - ``dfe_cluster``
     - ``dfe_cluster16``
   * - die
     - 1,030.608 x 187.380 um
     - 1,258.704 x 187.380 um
   * - south and north pins
     - 8,346
     - 10,272
   * - west pins
     - 125
     - 131

.. figure:: images/dfe_lane.png
   :width: 200
   :alt: dfe_lane, routed

   The routed tile (layout C10), 66.096 x 131.220 um: sample inputs along the south edge,
   symbol outputs along the north edge, clock and configuration on the west.

Power
=====

The block has VDD and VSS only, with its mesh on M8 and M9 over the whole die. It
expects bumps on a 50 um grid for each net, with the VDD and VSS grids offset by 25 um,
and was signed off with the supply fed at the strap points under a 16 um pad at each
bump. Static IR drop measured from the bumps is at most 3% at TT (1.0% inside a tile
and 2.0% at the top, with 2 mW assumed for each SRAM). Any drop ahead of the bumps
belongs to the chip. The block uses all routing layers up to M9 over its whole area.

``dfe_cluster16`` has the same grid, bump pitch and drop shares over its 16 tiles and 16
SRAMs, with feed points generated from its own routed layout. Its power and IR drop are
not yet given in these notes.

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
flops, as counted by ``make scan-sim`` on the placed 13-lane top. The SRAMs are not on any
chain.

``dfe_cluster16`` has 17 chains. As counted by ``make scan-sim`` on its routed layout C12,
chain 0 holds 4,423 flops (with the west block's main-domain flops), chains 1 to 15 hold
4,321 or 4,322, and chain 16 holds the 95 ``pclk`` flops.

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

Configurations
==============

Both configurations have the same ports, registers, pin order, port budgets and
behaviour, and differ only in the lane count. A chip should take the configuration whose
lane count divides its own, so that no lane is left unused. A chip of 512 lanes therefore
takes 32 copies of ``dfe_cluster16``. At 13 lanes it would need 40 clusters, with 8 lanes
unused, 8 more APB ports and clock entries, and 7.72 mm^2 of die against 7.55 mm^2.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dfe_cluster``
     - ``dfe_cluster16``
   * - lanes
     - 13
     - 16
   * - lane windows
     - 0x0000 to 0xCFFF
     - 0x0000 to 0xFFFF
   * - scan chains
     - 14
     - 17
   * - SRAMs
     - 13
     - 16

Hand-off views
==============

``make handoff`` builds the views of both levels from their routed databases and writes
them to ``build/handoff/LEVEL/``, where LEVEL is ``dfe_lane`` or ``dfe_cluster``. The
routed levels must already exist (``make final-lane`` and ``make final-cluster``), and the
target never rebuilds them. It fails if a database, its extraction or its layout is
missing, if a layout is older than its database, or if any view is missing, empty or fails
its check. Each folder also holds a ``MANIFEST`` with the name, size in bytes and SHA-256
checksum of every view. The tile's abstract and models are the ones with which the top was
built and timed. The views of ``dfe_cluster16`` carry that cell name, while the module
inside its netlists and constraints is still ``dfe_cluster``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners or modes
     - Made from
   * - layout
     - ``LEVEL.gds``
     - none
     - a copy of the layout that the level's sign-off configuration names
   * - abstract
     - ``LEVEL.lef``
     - none
     - the routed database
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v`` (with supply pins)
     - none
     - the routed database
   * - parasitics
     - ``LEVEL.spef``
     - one extraction
     - the extraction of the final step
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - SS, TT and FF, func
     - the routed database and its extraction, one session for each corner
   * - clock arrival
     - ``LEVEL_ss_arrival.txt``, ``LEVEL_tt_arrival.txt``, ``LEVEL_ff_arrival.txt``
     - SS, TT and FF, func
     - the same sessions as the timing view
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func and shift
     - a timing session of the routed database

The corners are those of the kit's cell libraries. The SRAM has a typical view only, which
stands for every corner under the 10% derate of the constraints.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - SRAM view
   * - SS
     - 0.63 V, 100 C
     - typical (0.70 V, 25 C)
   * - TT
     - 0.70 V, 25 C
     - typical (0.70 V, 25 C)
   * - FF
     - 0.77 V, 0 C
     - typical (0.70 V, 25 C)

Layout
------

For the top, the layout is the merged GDS that holds the tiles' own layout. The kit has no
layout for its SRAMs, so each SRAM (13 or 16) is an empty cell of the SRAM's name and must
be replaced by the memory's layout at the chip.

Abstract
--------

Each level is closed by obstructions on every layer from M1 up to its top layer, over the
whole outline. The tile's top layer is M5, so a parent can route over it on M6 and above.
The top uses all layers up to M9. The supply pins are VDD and VSS, on the tile's M5 straps
and on the top's M9 mesh.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - ``dfe_lane``
     - west
     - ``cfg_``, ``sts_``, ``rst_n``, ``clk_en``, ``scan_``
     - M4
   * - ``dfe_lane``
     - south
     - ``ffe_data``, ``ffe_valid``, ``clk``
     - M3, M5
   * - ``dfe_lane``
     - north
     - ``fec_symbols``, ``fec_valid``
     - M5
   * - ``dfe_cluster``
     - west
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_``, ``scan_``
     - M4
   * - ``dfe_cluster``
     - south
     - ``ffe_data``, ``ffe_valid``
     - M5, M7
   * - ``dfe_cluster``
     - north
     - ``fec_symbols``, ``fec_valid``
     - M5

Netlists
--------

Taps and fillers are left out of both netlists, since they have neither signal pins nor
devices. The netlist without supply pins is the routed level's own final netlist.

Timing models
-------------

Each model is written in a session of its own, because with a second corner's libraries
loaded the fast model takes the slow clock-to-output, which hides hold misses at the
parent. The level's func constraints are read after its clock tree, without the driving
cells on its inputs, because a model counts a port's driving cell into every arc and the
parent gives its own. The extraction rules of the kit hold one process corner, so the one
SPEF of the level is read at SS, TT and FF. The top's model reads the tile's model of the
same corner and the SRAM's typical view. The models hold no power figures.

Port budgets count from each clock's mean arrival at the level's registers, which a model
cannot carry. The arrival files give that arrival for each clock in ps (for example ``clk
692.7 ps`` for ``dfe_cluster`` at SS). A parent that times a model must clock the
registers at the ports, or a virtual clock for them, at that arrival. Timed against the
bare clock edge, the top's inputs miss hold and its outputs miss setup by about the
insertion delay (run H1).

The model leaves out path exceptions that are given with ``-to``. The func model therefore
keeps the arcs to ``scan_out``, which the func constraints declare false, and the parent
must declare them false too. Shift mode is given by its constraints only.

No port path of the top passes through an SRAM, so the models' arcs do not rest on the
SRAM's typical view. The top's internal timing at SS and FF does, and its figures are
estimates, as are all SRAM power figures.

Constraints
-----------

The constraints are written after the project's constraints are read with ``MODE`` func
or shift, after the clock tree and before extraction, as the final layout step reads them.
Every value is written out: periods, uncertainty, derates, case analysis, exceptions,
drivers, loads, and the port delays with the register whose clock arrival they count from.
The files read without the project's scripts and without any tool's installation files.
The driving cell is named without its library, so that one file serves every corner.
Apart from that name, the func files equal the constraints that the final layout step
writes.

Checks
------

``make handoff`` checks every view as it is written, and ``make handoff-readback`` reads the
top's abstract and its SS and FF models back around a wrapper that instances the top once,
timed at the specification's port budgets (run H1).

.. list-table::
   :header-rows: 1

   * - View
     - Checked
     - Not checked
   * - layout
     - The level is the only top cell. In the top, each tile and SRAM is placed as often as
       the netlist instances it.
     - Design rules and layout against netlist, which are the sign-off's checks.
   * - abstract
     - Every signal pin touches exactly one edge, and VDD and VSS have shapes. Obstructions
       cover M1 to the level's top layer, and nothing lies above it.
     - Pin positions against the chip's floorplan.
   * - netlist
     - Written and not empty.
     - Simulation and equivalence.
   * - parasitics
     - Copied and not empty.
     - A second extraction corner.
   * - timing
     - Written and not empty. The top's SS and FF models are read back.
     - The TT models, the tile's models on their own, and agreement arc by arc with the
       level's own timing.
   * - clock arrival
     - Written and not empty. The top's SS and FF files are read back.
     - The spread between the early and late arrival of the register that the
       constraints count from.
   * - constraints
     - No path under ``/opt`` and no ``source`` command. Each file is read alone on the
       routed level at SS without a warning.
     - Timing of the level with the written files.

At the mean arrival, the read-back of ``dfe_cluster`` met setup and hold at both corners,
with a worst setup slack of 180.6 ps at SS and a worst hold slack of 16.9 ps at FF. On the
``ffe_data`` inputs it reads hold about 20 ps better than the top's own timing, because
the top's constraints launch inputs at the early arrival of their reference register
rather than at the mean (run H1).