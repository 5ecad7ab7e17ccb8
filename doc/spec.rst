===========================
Praxidike-DFE specification
===========================

Design
======

The cluster makes the symbol decisions for LANES receive lanes of a 106.25 Gb/s PAM4
SerDes. Each lane is one hardened tile, ``dfe_lane``, which takes a beat of 64 FFE
samples each cycle and returns 64 Gray-coded symbols six cycles later. Throughput is 64
symbols per lane per cycle, which is 53.125 GBd per lane at 830.08 MHz.

The top, ``dfe_cluster``, places LANES tiles in one row. It adds an APB4 register port
on a separate clock, a register bus to all lanes, a clock enable for each lane,
and one histogram engine with a 256 x 32 SRAM for each lane. LANES is 13, set after the
first synthesis within the allowed 12 to 16 (see `Size at first synthesis`_). The same RTL
is also built at 16 lanes as the derivative ``dfe_cluster16`` (see `Configurations`_).

Each tile is a reduced-branch speculative DFE. A tentative slicer names the two likeliest
levels of each previous symbol, and a two-branch loop resolves all 64 samples within one
cycle. A correction stage one cycle later gives each sample the decision of an exact
one-tap DFE. A sign-sign LMS adapts the first postcursor tap ``h1``, a precursor
coefficient ``pre`` and the three data thresholds ``thr_lo``, ``thr_mid`` and ``thr_hi``.

Ports, registers and bus behaviour are given in the *Praxidike-DFE interface* document.

Number formats
==============

Samples are 8-bit two's complement. Sample k of a beat is ``ffe_data[8k +: 8]``, and
sample 0 is the earliest in time.

Symbols are handled inside the tile as a code k from 0 to 3, with level L = 2k - 3, and
leave as the Gray code ``k ^ (k >> 1)``.

.. list-table::
   :header-rows: 1

   * - Level
     - Code
     - Gray code
   * - -3
     - 0
     - 00
   * - -1
     - 1
     - 01
   * - +1
     - 2
     - 11
   * - +3
     - 3
     - 10

Each of the five coefficients (``h1``, ``pre``, ``thr_lo``, ``thr_mid``, ``thr_hi``) is
the upper byte ``acc[15:8]`` of a 16-bit signed accumulator. The byte is taken by
truncation, so its value is ``floor(acc / 256)``. The set of five bytes is called C below.

A value y is sliced against three thresholds t0, t1 and t2 by counting::

    k = (y >= t0) + (y >= t1) + (y >= t2)

The comparisons are signed and at full width. The thresholds need not be in order,
so the rule holds for any state that the accumulators can reach.

The pair boundaries are the floored midpoints of adjacent thresholds, summed in 9 bits::

    bnd_lo = (thr_lo + thr_mid) >>> 1
    bnd_hi = (thr_mid + thr_hi) >>> 1

Offset thresholds ``thr_x + h1*L`` and ``bnd_x + pre*L`` are formed exactly as 11-bit
signed values. No value exceeds 128 + 3 x 128 = 512 in magnitude, so no saturation is
needed. For each level L the tile forms three sets:

.. list-table::
   :header-rows: 1

   * - Set
     - Members
     - Values
   * - H[L]
     - ``thr_lo + h1*L``, ``thr_mid + h1*L``, ``thr_hi + h1*L``
     - 12
   * - B[L]
     - ``bnd_lo + pre*L``, ``bnd_hi + pre*L``
     - 8
   * - R
     - ``thr_lo``, ``thr_mid``, ``thr_hi``
     - 3

Together they form the threshold set T. T is registered every cycle from the C of the
cycle before, so T(t) = f(C(t-1)). It is held in four copies, one above each group of 16
samples, because each value drives 16 to 64 comparator inputs in its group. Synthesis
must keep the copies.

Lane tile
=========

Decision function
-----------------

In this section y(0) to y(63) are the samples of one valid beat, and y(64) is the
following sample of sample 63 (see `Gaps, reset and restart`_).

The tentative slicer slices y(i+1) against R, which gives a level Lr. Sample i is then
compared with the two boundaries of B[Lr]::

    c(i) = (y(i) >= B[Lr][0]) + (y(i) >= B[Lr][1])

The pair P(i) holds the codes c and c + 1, the two likeliest levels of symbol i.

.. list-table::
   :header-rows: 1

   * - c(i)
     - P(i)
   * - 0
     - {-3, -1}
   * - 1
     - {-1, +1}
   * - 2
     - {+1, +3}

The branch bank slices each sample against all four sets H[L], which gives b_L(i) for
all four levels. No threshold is selected per sample. The branches b_lo(i) and b_hi(i) are
the decisions at the lower and upper levels of P(i-1). For sample 0, P(-1) is the saved
pair P63 of the previous valid beat.

The loop resolves::

    d(i) = (d(i-1) >= upper(P(i-1))) ? b_hi(i) : b_lo(i)

Here d(-1) is the loop's last-symbol register ``dl``. Each sample contributes a map from
the previous symbol to the sample's decision. The 64 maps are composed by a six-level prefix
network, and ``dl`` then selects each sample's entry. The loop is ``dl`` and the 64
selections that it drives, and no register may enter it. The last symbol of one beat
selects the branch of the first sample of the next beat in the following cycle, so the
prefix network and the selection must finish within one period.

The correction uses all four decisions of the branch bank::

    e(i) = b_e(i-1)(i)

Here e(-1) is the correction's separate last-symbol register ``el``. The full four-entry
maps x -> b_x(i) are composed by a second prefix network, one cycle behind the first,
and ``el`` selects each sample's entry. ``fec_symbols`` carries Gray(e(i)).

Written out, the recursion is ``e(i) = slice(y(i), H[e(i-1)])``, which is a sequential
one-tap DFE with thresholds ``thr + h1*L`` started from the same symbol. The prefix
network only evaluates it in parallel, because composition of maps is associative. So
every output symbol equals the one-tap DFE decision, whatever the tentative slicer
chose. The pairs and the loop decide only which samples count as events. The H used for
a beat is the copy of T registered in the cycle of its stage 4.

Sample i is an event when d(i-1) is not one of the two levels of P(i-1), with d(-1) =
``dl`` and P(-1) = P63. A beat has 0 to 64 events. The event counter is 32 bits wide and
saturates at 2^32 - 1. Software reads it to see how often speculation missed.

Pipeline
--------

The pipeline advances every cycle, and each stage's valid bit travels with its data, so
the latency is fixed. Edges are counted from the one that captures beat n at the tile
inputs.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Edge
     - Unit
     - Registers loaded
   * - 1
     - input staging
     - ``in1`` takes ``ffe_data`` when ``ffe_valid`` is high and holds otherwise.
       ``v1`` takes ``ffe_valid``.
   * - 2
     - input staging
     - ``in2`` takes ``in1`` and ``v2`` takes ``v1``, so sample 63 of beat n has its
       following sample in ``in1``.
   * - 3
     - tentative slicer
     - Pair codes c(0..63) from ``in2``, with sample 0 of ``in1`` as y(64), using the T
       of that cycle. Samples and ``v3`` move on.
   * - 4
     - branch bank
     - b_L(i) for all levels and samples, using the T of that cycle, and ``v4``. Only the
       four LMS samples (0, 16, 32, 48) travel past this edge.
   * - 5
     - loop resolution
     - d(0..63) and the beat's events. ``dl`` takes d(63) and P63 takes P(63) when ``v4``
       is high, and ``v5`` takes ``v4``.
   * - 6
     - correction
     - e(0..63). When ``v5`` is high, ``el`` takes e(63) and ``fec_symbols`` takes
       Gray(e). ``fec_valid`` takes ``v5``. The event counter adds the beat's events.
   * - 7
     - LMS
     - Votes of beat n's four LMS samples, using the C of that cycle, with their valid.
   * - 8
     - LMS
     - Accumulators updated by the votes. C changes here.
   * - 9
     - threshold set
     - The four copies of T take f(C), with C as loaded at edge 8.

A beat presented in cycle c appears on ``fec_symbols`` in cycle c + 6. The limit is 9
cycles, so three stages are left in reserve. Stages 3 and 4 of one beat use the T of
consecutive cycles, which differ only when C has just moved. The 512-bit sample is
registered at edges 1 to 3 only.

Sign-sign LMS
-------------

The LMS takes samples 0, 16, 32 and 48 of each valid beat after correction. For each
such sample i it uses e(i-1), e(i) and e(i+1) as levels. For i = 0, e(-1) is the value
that ``el`` held before the beat (e(63) of the previous valid beat). C is the set in
effect in the cycle between edges 6 and 7.

The expected level of each symbol follows from the thresholds of the same C::

    lvl(-3) = 2*thr_lo - bnd_lo
    lvl(-1) = bnd_lo
    lvl(+1) = bnd_hi
    lvl(+3) = 2*thr_hi - bnd_hi

The error is exact, and 13 signed bits hold it::

    err = y(i) - h1*e(i-1) - pre*e(i+1) - lvl(e(i))

The sign function has three values, +1 for a positive argument, 0 for zero and -1 for a
negative one. Levels are never zero. The votes are summed over the four samples, so each
total lies in -4 to +4.

.. list-table::
   :header-rows: 1

   * - Accumulator
     - Vote from sample i
   * - ``h1``
     - ``sgn(err) * sgn(e(i-1))``
   * - ``pre``
     - ``sgn(err) * sgn(e(i+1))``
   * - ``thr_lo``
     - ``sgn(err)`` when e(i) is -3 or -1
   * - ``thr_mid``
     - ``sgn(err)`` when e(i) is -1 or +1
   * - ``thr_hi``
     - ``sgn(err)`` when e(i) is +1 or +3

The votes are registered at edge 7 with the beat's valid. At edge 8 each accumulator
takes ``acc + vote * 2**cfg_lms_step``, saturated to -32768 to 32767, when the beat is
valid, ``cfg_lms_freeze`` is low and no load is taken at that edge. ``cfg_lms_step`` is
sampled in the cycle of the update. The new C reaches T at edge 9, so a beat's votes
first act on the beat whose stage 3 follows that edge.

A load (``cfg_coef_load`` sampled high at an edge while the tile's clock runs and
``rst_n`` is high) sets the five accumulators to ``{value, 8'h00}`` from ``cfg_h1``,
``cfg_pre`` and ``cfg_thr``. A load wins over an update at the same edge, and freeze does
not block it. Votes of beats still in the pipeline apply at later edges, to the loaded
values.

Commands and status
-------------------

``cfg_event_clear`` sampled high at an edge clears the event counter at that edge, and
the events of the beat that would have been added there are dropped. Both commands are
one-cycle pulses.

The tile's clock passes one clock gate at its root, with the test enable on ``scan_en``.
Its enable is::

    clk_en | ~rst_n | cfg_coef_load | cfg_event_clear

so a tile with ``clk_en`` low still takes its reset and its commands. While ``rst_n`` is
low the tile takes no beat (``v1`` stays 0) and no command. ``rst_n`` is synchronous and
must be held low for at least 4 cycles.

``sts_h1``, ``sts_pre`` and ``sts_thr`` show C, and ``sts_events`` shows the event
counter. They hold while the clock is stopped.

Gaps, reset and restart
-----------------------

A cycle with ``ffe_valid`` low is a gap. ``in1`` holds its last valid beat through the
gap. The following sample y(64) of beat n is therefore sample 0 of the next beat when
that beat comes in the next cycle, and sample 0 of beat n itself when a gap follows.
``dl``, ``el`` and P63 change only on valid beats, so the first beat after a gap continues
from the last valid beat. Events are counted and the LMS votes only on valid beats.
``fec_symbols`` loads only on valid beats and holds the last valid beat's symbols while
``fec_valid`` is low.

.. list-table:: Reset values of the tile
   :header-rows: 1

   * - Register
     - Value after reset
   * - ``v1`` to ``v5``, vote valid, ``fec_valid``
     - 0
   * - ``dl``, ``el``
     - code 1 (level -1)
   * - P63
     - pair code 1 ({-1, +1})
   * - event counter
     - 0
   * - accumulators ``h1``, ``pre``
     - 0
   * - accumulators ``thr_lo``, ``thr_mid``, ``thr_hi``
     - -48 x 256, 0, +48 x 256
   * - ``fec_symbols``
     - 0

Sample registers are not reset, and T is reloaded from C at each edge. The lane clock
is stopped only after the pipeline has drained (see `Clock enable and drain`_), so after
a stop and restart the tile continues from its held values.

Cluster top
===========

West block
----------

The west block holds the clock entry, both reset synchronizers and the APB bridge. The
bridge is an APB4 slave on ``pclk`` that hands each access to the main domain by a
four-phase request and acknowledge handshake. Its payload registers (address, write
flag, write data and strobes) are not reset by ``presetn``. They load only while the
synchronized busy and acknowledge are both low, and the request is raised after that.
The busy and acknowledge synchronizers in ``pclk`` reset to 1, so the first access after
an APB reset waits until any transfer left on the main side has finished.

The main side takes a request only on a rising edge of its synchronized copy that comes
after the main domain's reset has ended, so it must have seen the request low at least
once since then. It raises busy when it takes the request, runs the access on the register bus, and
raises acknowledge with the read data and error flag when the answer returns. The bridge
completes the APB access when it sees the synchronized acknowledge and drops its
request. The main side then drops acknowledge and, after it, busy.

The bridge answers some accesses itself with ``apb_pslverr``, as listed in the
*Praxidike-DFE interface* document, section APB protocol. One of these cases is a main
domain in reset, which the bridge sees through a ``pclk`` copy of that reset (see
`Resets`_).

Register bus
------------

The register bus runs east along the south strip in the main domain, with one register
stage for each lane. Lane j's slice sees a request (valid, lane, offset[11:2], write,
write data, strobes) j + 1 cycles after the west block sends it. Responses return west
through one register stage for each lane, and each slice ORs its response into the
chain. Only one access is outstanding at a time. Latency is variable, because a
histogram bin access may wait for a read slot or for a clear.

Lane slice
----------

Each slice decodes its lane's window, holds the lane's configuration registers, drives
the tile's ``cfg_`` inputs and registers the tile's ``sts_`` outputs each cycle. A write
of 1 to ``COMMAND.coef_load`` or ``COMMAND.event_clear`` produces a one-cycle pulse on
``cfg_coef_load`` or ``cfg_event_clear``. The tile's root gate opens for that edge, so a
stopped lane takes it.

Clock enable and drain
----------------------

Clearing ``CTRL.lane_en`` forces the tile's ``ffe_valid`` low at once, through an AND
with the top's ``ffe_valid[j]``. The slice then counts 8 cycles (the pipeline depth of 6
and the 2 LMS edges) and drops the tile's ``clk_en``. ``fec_valid`` is therefore low
while the clock is stopped, and ``LANE_STATUS.draining`` reads 1 during the count.
Setting ``lane_en`` raises ``clk_en`` and reopens the valid path in the same cycle.

Histogram engine
----------------

Each lane has one engine and one ``hist_ram`` (``fakeram7_256x32``). While
``HIST_CTRL.hist_en`` is 1 the engine registers the selected sample
``ffe_data[512j + 8*index +: 8]`` and ``ffe_valid[j]`` each cycle. These are the top's
ports, so a disabled lane can still be counted. A phase bit toggles every cycle while
``hist_en`` is 1 and is 0 otherwise. In a read slot (phase 1), if the registered sample
is valid, the engine reads its bin, and in the next cycle it writes back the bin plus
one, saturating at 2^32 - 1. At most one sample in two cycles is counted. Which cycles
are read slots depends on when ``hist_en`` was written, so a constant stream of N valid
beats adds N/2 to its bin, within one.

Bin b counts samples of value b - 128, so b is the sample with its sign bit inverted
(``{~s[7], s[6:0]}``).

A clear writes zero to the 256 bins, one a cycle, in 256 cycles. No update runs during a
clear, and counting resumes after it if ``hist_en`` is 1. The bins are SRAM and are not
reset, so software clears them after reset.

The engine has a separate clock gate, with the enable::

    hist_en | clearing | bus access pending | in reset

and its test enable on ``scan_en``.

Resets
------

``rst_n`` is an asynchronous input. It passes a two-flop synchronizer of plain flops at
the west end (all flops are scan flops, and the kit has no scan flop with an
asynchronous reset). The synchronized reset holds the root of a pipelined reset tree for
8 more cycles and then passes three register stages to each lane's slice, engine and tile
``rst_n``, the same depth for all lanes. The main domain's registers reset synchronously.

``presetn`` is synchronized by two flops in ``pclk``, and the ``pclk`` logic resets
synchronously.

The bridge's view of the main reset is the main domain's in-reset level taken at the end
of the reset tree, synchronized into ``pclk`` by two flops. It therefore ends later than
the reset of any lane, so no access is handed on before all slices have left reset.
While the view is asserted the bridge answers all accesses with ``apb_pslverr``.

``rst_n`` must be held low for at least 4 ``clk`` cycles and at least 2 ``pclk`` cycles,
with both clocks running. The second bound lets the bridge's synchronizer see a short
main reset. Without it an access in flight could wait for an acknowledge that the reset
main side never gives. ``presetn`` must be held low for at least 2 ``pclk`` cycles.

A reset of one domain alone leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Same domain
     - Other domain
   * - ``rst_n`` alone
     - All main-domain registers return to their reset values. That includes each lane's
       configuration, the tiles, the register bus, the engines and the bridge's main
       side. An engine's clear in progress stops, and bins keep their contents.
     - The bridge keeps running. Accesses end with ``apb_pslverr`` while its view of the
       main reset is asserted, and an access in flight ends the same way unless its
       answer arrived first.
   * - ``presetn`` alone
     - The bridge's ``pclk`` logic resets. Its payload registers keep their values, and
       its busy and acknowledge synchronizers read 1 until they have sampled the main
       side again.
     - Lanes, registers and engines keep running, and the lane configuration survives.
       An access already handed to the main side is completed or not, in either order,
       with its payload unchanged.

No port accepts a transfer while the logic behind it is in reset. The outcome at each
port is given in the *Praxidike-DFE interface* document, section Resets.

Clocks, modes and corners
=========================

``clk`` and ``pclk`` are asynchronous to each other. Both are timed in two modes, and
``scan_en`` is set by case analysis to 0 in ``func`` and to 1 in ``shift``.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func`` period
     - ``shift`` period
   * - ``clk``
     - 1.2047 ns (830.08 MHz)
     - 10 ns
   * - ``pclk``
     - 5.0 ns
     - 10 ns

Setup uncertainty is 36 ps and hold uncertainty 8 ps on both clocks in both modes. Cell
and net delays carry 5% derates, early and late. The SRAM has only a typical view, so it
carries 10%, and its timing and power figures are estimates.

.. list-table::
   :header-rows: 1

   * - Analysis
     - Corner
   * - setup
     - SS (0.63 V, 100 C)
   * - hold
     - SS and FF
   * - power, IR drop, idle ratio
     - TT

Each crossing between ``clk`` and ``pclk``, and each path from the asynchronous reset
inputs, is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster
clock (1.2047 ns), with its hold check removed by ``set_false_path -hold``. The bound
keeps the synchronizer's resolution time within one ``clk`` cycle, and hold has no
meaning between asynchronous clocks.

Budgets between levels
======================

Port budgets count from the mean clock arrival at the registers. Each top data port is
driven by ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Path (``func``)
     - External delay at the top
     - External delay at the tile pins
     - Top's share
     - Tile's share
   * - ``ffe_`` in
     - 480 ps
     - 600 ps
     - 120 ps
     - 604.7 ps
   * - ``fec_`` out
     - 540 ps
     - 660 ps
     - 120 ps
     - 544.7 ps
   * - strip to ``cfg_``, ``rst_n``, ``clk_en``
     -
     - 600 ps
     - 600 ps
     - 604.7 ps
   * - ``sts_`` to strip
     -
     - 600 ps
     - 600 ps
     - 604.7 ps
   * - ``apb_`` in and out
     - 2.0 ns of ``pclk``
     -
     - 3.0 ns
     -

The period is 1204.7 ps. A sample arrives at the top's south pin 480 ps after the edge,
so 724.7 ps remain to the tile's input register. The top keeps 120 ps of these for the
port buffer, about 50 um of wire over the south strip and the valid gate of the lane
slice, so the tile sees an input delay of 600 ps and keeps 604.7 ps. On the output side
the FEC needs 540 ps after the top's north pin. The top keeps 120 ps for the short wire
from the tile's north edge and its port buffer, so the tile's output delay is 660 ps and
its share 1204.7 - 660 = 544.7 ps. Strip-to-tile paths are split at the tile pin into
two near halves of 600 ps and 604.7 ps. The 36 ps setup uncertainty comes out of the
tile's share, and flat timing across both levels checks each whole path.

Floorplan
=========

Tile outline
------------

The tile outline is set from the first synthesis::

    core area = (synthesized cell area with scan flops + 300 um^2) / 0.58

The 300 um^2 covers port buffers, hold buffers and tap cells. The outline is about twice
as tall as wide, with a width that is a multiple of 0.144 um and a height that is a
multiple of 0.27 um (one row). The first synthesis gave 4,623 um^2 with scan flops, so
the rule gives a core of 8,489 um^2, drawn as 65.232 x 130.140 um inside a die of
66.096 x 131.220 um.

The top places each copy at an x that is a multiple of 0.144 um and a y that is a
multiple of 2.16 um. The tile's pins are on M3, M4 and M5 tracks, with pitches of
0.036 um (M3), 0.048 um (M4) and 0.048 um (M5). Then 0.144 um is the least common multiple
of the M3 and M5 pitches, and 2.16 um that of the M4 pitch and the 0.27 um row, so each
copy's pins fall on the top's tracks and its rows on the top's rows.

Data flows from south to north. Input staging lies along the south edge and the output
register along the north edge, with the 64 samples in order across the width and sample
0 at the west. The coefficient and LMS logic lies in a middle band, with each threshold
copy above its 16-sample group.

.. list-table:: Tile pins
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
   * - ``ffe_data`` (512 pins, with ``ffe_valid`` and ``clk`` about 0.11 um apart)
     - south, in sample order, sample 0 at the west
     - M3 and M5 alternately
   * - ``ffe_valid``, ``clk``
     - middle of the south edge, between samples 31 and 32
     - M5
   * - ``fec_symbols``, ``fec_valid``
     - north, above their samples and ``ffe_valid``
     - M5
   * - ``cfg_``, ``sts_``, ``rst_n``, ``clk_en``, ``scan_``
     - lower part of the west edge
     - M4
   * - VDD, VSS
     - M5 straps over the whole tile
     - M5

The tile routes signals on M1 to M5. Its supply is M1 and M2 rails under M5 straps, and
the straps are its supply pins.

Top outline
-----------

The top's size follows from the tile's LEF. It is about 40 + 76 x LANES um wide and
187 um tall, with the tiles at a pitch of 76.032 um and channels of 9.936 um. Both
configurations use that pitch and the same south strip and west block.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - 13 lanes
     - 16 lanes
   * - die
     - 1,030.608 x 187.380 um
     - 1,258.704 x 187.380 um
   * - die area
     - 193,115 um^2
     - 235,856 um^2
   * - signal pins on the south and north edges
     - 8,346
     - 10,272
   * - signal pins on the west edge
     - 125
     - 131

.. list-table:: Top regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - west block
     - 40 um wide
     - APB bridge, reset synchronizers, clock entry
   * - south strip
     - about 50 um tall
     - under each tile its SRAM, register slice, histogram engine and lane clock root
   * - tile row
     - one row above the strip
     - LANES tiles at a pitch of the tile width plus a channel
   * - channels
     - at most 10 um
     - clock, reset and bus buffers only

Each SRAM (8.36 x 42 um) is placed in R0 or MY so that its pins face the histogram logic
of its lane. ``ffe_`` pins lie on the south edge right below their tile, in the tile's
pin order, so sample wires run straight north over the strip on M5 and M7. ``fec_`` pins
lie on the north edge above their tile. ``apb_``, clock, reset and scan pins are on the
west edge.

The top routes signals on M1 to M7. Power runs on M8 and M9 over the whole die, with
stacked vias down to the tiles' M5 straps, and M5 straps over the SRAMs' M4 supply pins.
Supply enters at bumps on a 50 um grid for each net, with the VDD and VSS grids offset
by 25 um. Each bump is given to sign-off as the strap points under a 16 um pad. These
feed points are generated from each configuration's routed layout by one generator and
are kept with the sign-off configuration for review.

Static IR drop may reach 3% in total and is shared out between the levels, because
their drops add. The tile is allowed 1.0% and the top 2.0%, with 2 mW assumed for each
SRAM. The shares are the same at 16 lanes, where the top's grid covers 16 tiles and 16
SRAMs.

Clock tree
==========

``clk`` enters at the west edge and runs on a buffered trunk to the middle of the tile
row. From there a balanced binary tree of four levels reaches the lane roots at each
tile's clock pin. With fewer than 16 lanes the tree keeps its four levels and the
unused leaves are left out, and at 16 lanes every leaf drives a tile.

Repeaters on the trunk and the tree are spaced at most ``CLOCK_HOP`` apart, which is a flow
setting of each configuration. The 16-lane top uses 112 um instead of 100 um. Its longer
trunk and first-level hops then keep the 13-lane top's six trunk segments and three
first-level segments, where 100 um would add one repeater to each and delay every tile's
clock.

Below the lane roots the tree builder makes the branches of the strips, the histogram
engines and their clock gates. Both configurations build every gated tree in one call. The
setting ``CLOCK_GATE_LEVELS`` builds them one nesting level a call, innermost first, which
took the 16-lane skew from 94.5 ps to 69.5 ps in trial C13b at 43 ps of setup margin in the
layout's report; it is off in both configurations, since it changes the derivative's layout
and would need a sign-off of its own.

.. list-table:: Clock tree in layouts C11 (13 lanes) and C12 (16 lanes)
   :header-rows: 1

   * - Item
     - 13 lanes
     - 16 lanes
   * - repeater spacing, at most
     - 100 um
     - 112 um
   * - trunk, west pin to root
     - 549.6 um, root at x = 539.3 um
     - 665.9 um, root at x = 653.3 um
   * - longest hop by level (1 to 4)
     - 266.1, 152.1, 76.0, 85.3 um
     - 304.1, 152.1, 76.0, 85.3 um
   * - tile clock pins at SS
     - early 457 to 481 ps, late 523 to 550 ps
     - early 521 to 535 ps, late 596 to 612 ps
   * - tile clock pins at FF
     - early 295 to 311 ps, late 338 to 354 ps
     - early 341 to 351 ps, late 390 to 401 ps
   * - skew through both levels at SS, memories included
     - 78.8 ps (run S24)
     - 94.5 ps (flat timing of C12)

The west block's main-domain flops hang on lane 0's root. They then share the trunk's
wire delay at all corners, which a delay-matched leaf of cells could not track from SS
to FF. The strip flops are balanced to the tiles' insertion delay. Skew must stay under
100 ps across both levels, gated branches included (the tile root gates and the engine
gates).

``pclk`` has a small separate tree in the west block.

Scan
====

All flops are scan flops. They are swapped in layout and the chains are stitched
by location after a first global placement, so the RTL ties ``scan_out`` low. All
clock gates, inferred ones included, have their test enable on ``scan_en``, so shift reaches
all flops. The SRAMs are not in the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
   * - tile
     - ``clk``
     - all flops of the tile, one chain
   * - top chain j, for j below LANES
     - ``clk``
     - lane j's strip flops, then tile j's chain. Chain 0 also holds the west block's
       main-domain flops.
   * - top chain LANES
     - ``pclk``
     - the ``pclk`` flops of the bridge

The top therefore has 14 chains at 13 lanes and 17 at 16 lanes.

Size and power
==============

Idle means that the enables of all lanes are off, adaptation is frozen, ``ffe_valid`` is low
and the sample data are static, because the FFE partition ahead of a lane whose link is
down is stopped too. Histogram counting is off as well. The tiles' trees and the engines
are then stopped, and only the trunk, the register slices, the bridge and leakage
remain. Standard-cell power at TT in idle must be at most 15% of the standard-cell power
in the sustained workload. SRAM power is left out of both.

The ratio is measured on the routed netlists of both levels (``make idle-power``). A
harness simulates them at zero delay with the kit's cell models, brings the cluster into
the state, and dumps every net over a window of 256 clock cycles. In the workload all
lanes receive a valid beat each cycle, adapt and count, and the window must carry 256
valid beats out of each lane. In idle the window must carry none. The layout tool's
power analysis then reads each dump with the extracted parasitics of both levels at TT,
the period of ``clk`` and the constraints of func mode. At least 99% of the leaf pins must
take their activity from the dump or from the clock ahead of the gates. Standard-cell
power is the total less the SRAMs, so it holds internal, switching and leakage power of
every cell of both levels, the clock trees and the delay cells included. Leakage is not
split by threshold flavour, and glitches are not counted, since the simulation has no
delays.

Flops and clock buffers use RVT or LVT cells. SLVT is kept to critical paths and must be
at most 28% of the cells.

Size at first synthesis
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - At first synthesis
   * - tile standard cells
     - about 32,000
     - 31,251 synthesized, 33,575 placed
   * - tile flops
     - about 4,500
     - 4,071
   * - tile cell area with scan flops
     - about 4,000 um^2
     - 4,623 um^2
   * - tile outline
     - about 60.9 x 121.8 um
     - 66.096 x 131.220 um
   * - top's own cells
     - about 17,000
     - 30,403 placed with 13 lanes, port buffers included
   * - placed cells
     - LANES x tile + top
     - 13 x 33,575 + 30,403 = 466,878
   * - LANES
     - 16
     - 13

These figures come from runs L2 and C3 of the run table. With 12 lanes the design would
place about 431,000 cells, so 13 lanes come nearest 450,000. Cluster throughput is then
832 symbols per cycle.

Placed cells are LANES times the tile's placed cells plus the top's own, with port
buffers counted at both levels. After the first synthesis LANES is set, within 12 to 16,
to the value that brings the placed cells nearest 450,000. The top's outline then
follows from that LANES and the tile's LEF.

Configurations
==============

The RTL is built in two configurations that differ only in LANES. The lane count is a
constant of the package ``cluster_config_pkg``, which is given once at 13 lanes and once
at 16 lanes, and each configuration's design description reads one of them. Both
configurations use the released tile ``dfe_lane``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - LANES
     - Symbols per cycle
     - Build folder
     - Built and signed off by
   * - ``dfe_cluster`` (release 1.0)
     - 13
     - 832
     - ``build/dfe_cluster``
     - ``make signoff``
   * - ``dfe_cluster16``
     - 16
     - 1,024
     - ``build/dfe_cluster16``
     - ``make signoff16``

Release 1.0 takes the lane count that comes nearest the planned 450,000 placed cells. The
derivative takes the top of the allowed range, so that clusters of it fill a chip whose
lane count is a multiple of 16. Its module is still ``dfe_cluster``, and only its hand-off
views carry the cell name ``dfe_cluster16``.

Verification
============

The reference model (a SystemVerilog package) follows this specification cycle by
cycle. Two self-checking testbenches, written from the specification by authors other
than the RTL's, compare the design with it. Each run is chosen by ``+test=NAME``, takes
the ``clk`` period as ``+period_ns=1.2047``, ends with ``BENCH PASS`` or ``BENCH FAIL``
and has a watchdog. The cluster testbench runs ``pclk`` at 5.0 ns.

.. list-table:: Lane testbench ``dfe_lane_tb``
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - Sustained valid beats at full rate with adaptation on. Checks each symbol, event
       and status value, prints ``FIGURE symbols_per_lane_cycle`` and
       ``FIGURE latency_cycles``, and gives the activity for power.
   * - ``dr1``
     - Noise-free channel ``y(i) = 16a(i) + 12a(i-1) + 2a(i+1)`` with thresholds -32, 0
       and +32 and h1 = 12, checked symbol by symbol against a sequential one-tap DFE,
       with events counted.
   * - ``noisy``
     - The same channel with noise, so that speculation misses often.
   * - ``gaps``
     - Random invalid cycles carrying random data, across the last-symbol, pair and
       event rules.
   * - ``lms``
     - Adaptation from the reset coefficients on a channel with known taps, checked
       against the model at each update and against the taps at the end.
   * - ``commands``
     - Loads and event clears, also at the same edge as an update or a count, with the
       clock running and with ``clk_en`` low.
   * - ``reset``
     - Reset in mid-traffic and with ``clk_en`` low, the reset values, and a beat in the
       first cycle after reset.
   * - ``clock_enable``
     - Clock stop after a drain and restart, with all values held.

.. list-table:: Cluster testbench ``dfe_cluster_tb``
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - All lanes at full rate with adaptation on and every histogram counting. Prints
       ``FIGURE symbols_per_cycle`` as well as the lane figures.
   * - ``registers``
     - The reset value, access and strobes of each field in each lane window, each error
       response with its timing, and every access to lane fields at or above LANES (13
       to 15 at 13 lanes, none at 16).
   * - ``coefficients``
     - Coefficients loaded through the registers and read back, with the symbols checked
       against the loaded values.
   * - ``speculation``
     - Fixed beats that carry the last symbol across every prefix span and put samples on
       pair boundaries at every position, with the event counts read back.
   * - ``histogram``
     - Counting, saturation from a preset bin, bin accesses against updates, and
       accesses during a clear.
   * - ``resets``
     - Each domain's reset alone, in mid-traffic and in mid-transfer, and an access in
       the first cycle after each reset ends.
   * - ``lanes_off``
     - Lane disable and drain, commands and status on stopped lanes, the idle state and
       re-enable.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Content
   * - ``make scan-sim``
     - A flush pattern shifted through each chain of both levels in simulation.
   * - ``make xcheck``
     - A short four-state simulation in which no control output is unknown after reset.
   * - ``make flat-timing``
     - Timing across both levels at SS and FF with the tiles' parasitics, which also
       gives the skew through the hierarchy.
   * - ``make fpcheck``
     - Placed utilization, keep-outs, pin sides, macro orientation, tile origins on the
       0.144 um and 2.16 um grids, routing layers, chains and clock gate test enables.
   * - ``make slvt-share``
     - SLVT cells at most 28% of the cells, at each level.
   * - ``make idle-power``
     - Standard-cell power at TT in idle over that in the workload, at most 15%.

``make signoff`` runs the sign-off command at both levels and all of these checks.
``make signoff16`` does the same for the 16-lane top with the released tile.

RTL freeze
==========

The RTL of both levels is frozen at commit 39cfb20, after the first routed layouts, the
tile's sign-off, flat timing and the idle-power measurement called for no RTL change. A
later RTL change needs a reason from a report, a review or a failing test, and comes with
its record in ``runs/``.
