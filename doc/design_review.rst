=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and who
worked concrete cases through it step by step. Findings DR-13 to DR-15 came later, from
the layouts' own timing and the sign-off runs, and DR-16 to DR-23 are the risks that the
16-lane derivative ``dfe_cluster16`` brings. Each finding below has its failing case, its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A correction changed only its own sample, so the loop's wrong symbol still fed
       the next one. On the noise-free channel ``y(i) = 16a(i) + 12a(i-1) + 2a(i+1)``
       with thresholds -32, 0 and +32 and the symbols +3 -3 +3 +1 +1 +1, three of the
       last five outputs were wrong where a one-tap DFE gets all of them right. The
       correction only moved the error one sample later.
     - high
     - The branch bank compares each sample with all twelve h1-offset thresholds. The
       correction composes full four-entry maps in a second prefix network from its own
       last-symbol register, so each output equals the one-tap DFE decision.
     - ``dfe_lane_tb +test=dr1``, ``dfe_lane_tb +test=noisy``
   * - DR-2
     - The APB handshake lost or misdirected transfers across a reset of one domain. A
       ``presetn`` pulse while a bin read waited behind a histogram clear let the next
       access, a write, be answered OKAY from the old read's acknowledge, and the write
       was never issued. A four-cycle ``rst_n`` pulse during a write let the write land
       after ``apb_pslverr`` had been returned.
     - high
     - The main side returns a busy level, and the bridge raises a request only while
       busy and acknowledge are low. The main side takes only a request that rises after
       its reset ends. An access that meets a main reset ends with ``apb_pslverr``.
     - ``dfe_cluster_tb +test=resets``
   * - DR-3
     - A lane with its clock stopped missed its reset. With ``clk_en`` low and ``rst_n``
       asserted alone, the root gate passed no edge, so the accumulators, the event
       counter and the valid pipeline kept their old values. From a random start
       ``fec_valid`` rose with no beat sent.
     - high
     - The tile's root gate enable includes its reset, and the engine's gate enable
       includes the engine's reset.
     - ``dfe_lane_tb +test=reset``, ``make xcheck``
   * - DR-4
     - Clock gates with their test enable tied low stopped scan shift. Inferred gates
       and the histogram gate, closed while idle, held their flops with ``scan_en``
       high, so a 0011 flush through a chain lost bits.
     - medium
     - All clock gates, inferred ones included, have their test enable on ``scan_en``.
     - ``make scan-sim``, ``make fpcheck``
   * - DR-5
     - Commands written to a stopped lane were lost. With the lane stopped, a
       ``coef_load`` written and then ``clk_en`` raised, the tile never saw an edge with
       the load high and ran on its old coefficients.
     - medium
     - The root gate's enable includes ``cfg_coef_load`` and ``cfg_event_clear``, so
       the one-cycle command pulse gets its edge on a stopped tile.
     - ``dfe_lane_tb +test=commands``, ``dfe_cluster_tb +test=lanes_off``
   * - DR-6
     - The tile's cell and area estimates were below what its own pipeline needs. The
       stage table needs about 4,550 flops (1,658 um^2 as SDFHx1) and at least 30,000
       logic cells, so 3,400 um^2 of cells would fill 68 to 97% of a 54 x 108 um core.
     - high
     - The estimate is 32,000 cells with 4,500 flops. The outline is set from the
       synthesized area with scan flops plus 300 um^2, over 0.58, and the top's pitch
       and size follow from the tile's LEF.
     - First synthesis record in ``runs/``, ``make fpcheck``
   * - DR-7
     - Bumps on a 100 um grid for each net could not hold the top's 2.0% drop. At about
       200 mW at TT over a 165 um die, two rows of 11 bumps gave 2.35%, and one row of
       10 offset in y gave 8.3%, on a mesh of 1.6 um straps every 10 um.
     - high
     - Bumps on a 50 um grid for each net, with VDD and VSS offset by 25 um, each given
       to sign-off as the strap points under a 16 um pad.
     - The top's sign-off ir check
   * - DR-8
     - A delay-matched clock leaf for the west block could not track the trunk at both
       corners. About 125 ps of the lanes' latency is wire, the same at all corners,
       while cells at FF take 0.56 of their SS delay, so a leaf matched with cells is
       55 to 98 ps off at one corner.
     - medium
     - The west block's main-domain flops hang on lane 0's root.
     - ``make flat-timing``
   * - DR-9
     - The tile's pitch and origin put its pins off the top's tracks. With tile j at
       x = 40 + 64j only 2 of 16 copies lay on both the 0.036 um M3 and the 0.048 um M5
       grids, and y = 50 was off the 0.048 um M4 grid for all copies.
     - medium
     - Tile width and x origins are multiples of 0.144 um and y origins multiples of
       2.16 um, with channels of at most 10 um.
     - ``make fpcheck``, the top's sign-off routing check
   * - DR-10
     - An APB reset in mid-access could write a wrong lane register. The synchronizer
       still delivered the captured request to the main side while the reset changed the
       bridge's payload registers under it.
     - high
     - The payload registers are outside ``presetn`` and load only while the
       synchronized busy and acknowledge are low. Those two synchronizers reset to 1.
     - ``dfe_cluster_tb +test=resets``
   * - DR-11
     - The previous symbol after a gap in ``ffe_valid`` was undefined. A beat after an
       invalid cycle could be resolved from the invalid cycle's data.
     - high
     - The last-symbol registers and the saved P(63) update only on valid beats, and
       their values after reset and after a clock restart are specified. Events count
       only on valid beats.
     - ``dfe_lane_tb +test=gaps`` (random data in invalid cycles),
       ``dfe_lane_tb +test=reset``, ``dfe_lane_tb +test=clock_enable``
   * - DR-12
     - The LMS had no defined error or reference level, so the h1 tap could wander and
       ``pre`` could run to saturation.
     - high
     - Expected levels are derived from the thresholds, the error includes the h1 and
       ``pre`` terms, and the updates of all five accumulators are specified.
     - ``dfe_lane_tb +test=lms`` (channel with known taps)
   * - DR-13
     - The tile signed off with 31 ps more setup than flat timing left it in the chip.
       On C9 the tile read +41.8 ps at sign-off, and flat timing +10.5 ps on the same
       loop-resolution path. The timer's allowance for reconvergent inputs switching
       together applied only in the chip, where the derate on the top's clock insertion
       widens the arrival windows inside the tile.
     - medium
     - The tile's repairs aim at 45 ps of setup instead of 20, 25 of it for that
       allowance. No constraint of the tile reproduces it.
     - runs C10 and S22 (record on the tile's setup in context), ``make flat-timing``
   * - DR-14
     - Nothing bounded the histogram engines' gated clock branches, so the skew through
       both levels rested on placement. On C9 they were the latest sinks, up to 60 ps after
       their tiles' mean at SS.
     - medium
     - The top's clock-tree script moves each engine's gate up its lane tree until the
       middle of the engine's arrivals is within 10 ps of its tile's mean, and flat timing
       reports the arrivals by branch group.
     - run C10 (record on the histogram clock gates), ``make flat-timing``
   * - DR-15
     - About 6,900 hold delay cells stood at the tiles' sample pins on C9, 17% of the
       top's cells, at a cost in area and switching power.
     - low
     - Judged, not changed. The budget counts from the mean arrival taken early, against
       capturing flops behind each tile's tree taken late, and flat timing needs the
       delay too. Moving the strips behind their tiles cut the cells to 3,828 but raised
       the skew to 92.6 ps and left +2.4 ps of flat hold.
     - runs C10 and C10b (record on the sample hold cells)
   * - DR-16
     - A 16-lane build would have overwritten the 13-lane top's layout, GDS and supply-sources
       file, because the flow's folders follow the top's name, which both configurations keep.
     - high
     - The level's configuration names its build folder; the derivative builds in
       ``build/dfe_cluster16`` from its own design description and settings, and the make
       rules, checks and hand-off rules take the top from ``TOP``.
     - runs C12, S25 and S26 (``make layout-digests-check`` after both tops were built)
   * - DR-17
     - The own scripts read the 13-lane top by path and by the exact name ``dfe_cluster``.
       With another name the reset check would have simulated the tile's bench and the
       floorplan check would have had no macro views.
     - high
     - One variable names the top's build for every script, both tops count as tops, and
       each script prints the lane count that it read.
     - runs C12 and S26 (``make own-checks TOP=dfe_cluster16``: 16 lanes in every script)
   * - DR-18
     - Release 1.0 had no record of its layouts' digests, so a later change to a shared
       script could have moved its layout unseen.
     - medium
     - The DEF and GDS digests of both levels, rebuilt from commit 6d8cc12, are committed
       before any change of the derivative, and ``make layout-digests-check`` compares a
       build with them.
     - runs R1, C12, S25 and S26
   * - DR-19
     - Two tops' mutant checks side by side would exceed the machine's 48 GB: the 16-lane
       check alone holds up to about 42 GB over its processes.
     - medium
     - CI runs the derivative's function after the 13-lane top's, without its mutant check,
       which runs in the derivative's sign-off only.
     - runs F6, F7 and S26 (``make ci``; the derivative's sign-off)
   * - DR-20
     - At 16 lanes the bridge's lane-field check is constant, so its mutants would change no
       output, and the sign-off's own proof of survivors does not run at this size. The draw
       held exactly the bar, 26 of 30, with a new survivor in lane 14's LMS update.
     - medium
     - The cluster testbench ends its coefficients runs with every lane adapting at a small
       step, which kills that survivor. The lane-field comparison was not drawn.
     - runs F6, F8 and S26 (27 of 30, 17 of 20), ``dfe_cluster_tb +test=coefficients``
   * - DR-21
     - Lane 15 sits 1.2 mm from the west block, which drives its register bus, clock enable,
       reset and scan chain.
     - medium
     - None needed beyond the per-lane pipeline of the bus and the reset tree; the far
       tile's pins are reported in flat timing in both modes.
     - runs C12 and S26 (``make flat-timing TOP=dfe_cluster16``, far-lane lines)
   * - DR-22
     - The trunk grows by 116 um and the first level of the tree by 38 um, which at 100 um
       repeater spacing added two stages and about 80 ps of insertion at SS to every tile,
       and the sample pins' hold cells nearly tripled.
     - medium
     - The derivative spaces repeaters up to 112 um and keeps the 13-lane stage count. The
       rest of the insertion and the hold cells were judged and kept: a strip that trails its
       tile removes the cells only from the sign-off's timing with the tile's views, and flat
       timing then misses hold at FF on the sample paths (trial C13a, -6.4 ps).
     - runs C12, C13, S25 and S26 (``make flat-timing``, ``make sample-cells``)
   * - DR-23
     - The grid and supply sources must carry 16 tiles and 16 SRAMs at 2 mW each within
       the top's 2% share of drop.
     - medium
     - The same grid rules over the longer die; the supply sources are generated from the
       derivative's routed layout and committed for review.
     - runs S25 and S26 (sign-off ``ir``: 1.34% on VDD, 1.41% on VSS)
   * - DR-24
     - The sign-off's audit of the func constraints at SS, which four timing checks share,
       ran past its 60-minute time-out on the 16-lane top, whose endpoints are 25% more
       than the 13-lane top's, and left those checks without a verdict.
     - high
     - The derivative's configuration doubles the sign-off's time-outs. The audit of each
       mode then finished in about 53 and 57 minutes, run alone.
     - runs S25 and S26 (sign-off ``clocks``, ``sdc``, ``constrained``, ``exceptions``)
