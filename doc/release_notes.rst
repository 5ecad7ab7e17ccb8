=============================
Praxidike-DFE release notes
=============================

Release 1.1
===========

Release 1.1 is commit 223de9d: release 1.0 with the derivative ``dfe_cluster16``, the same
RTL with 16 lanes, the lane count that a 512-lane chip takes in 32 clusters. The tile and the
13-lane top are as released in 1.0: the release run rebuilt both levels' DEF and GDS, and they
matched the reference digests that run R1 took from commit 6d8cc12, so release 1.0's sign-off
(S24) stands.

The derivative selects its lane count by its design description, which reads a package of
16 lanes in place of the 13-lane one, and builds in ``build/dfe_cluster16`` with its own
settings. Only its clock-tree repeater spacing (112 um against 100 um, run C12) and its
sign-off's time-outs (doubled) differ from the 13-lane top's. ``make signoff16`` builds it
from a clean checkout and signs it off, and ``make handoff TOP=dfe_cluster16`` writes its
views under the cell name ``dfe_cluster16``.

Run S26 made ``make signoff16 SIGNOFF_FLAGS=--record`` once, uninterrupted, on a fresh clone
of commit 223de9d with an empty build folder, beside the locked limits, in 3 hours 22
minutes. The tile passed as in S24, and the derivative ended in SIGNOFF PASS dfe_cluster16
with 30 checks (setup +96.6 ps at SS, hold +15.3 ps at FF, drop 1.41%, 378.59 mW, die
235,856 um2, mutants 27 of 30 and 17 of 20), with every own script passing at 16 lanes (flat
setup +53.9 ps, flat hold +13.6 ps at FF, skew 94.5 ps, SLVT 2.17%, idle 2.27%). The
derivative's DEF and GDS digests are kept in ``runs/release_1_1_layouts.sha256``. Run S25,
on commit 931d375, had the same figures but four timing checks stopped by the sign-off's
60-minute time-out; commit ee284e9 doubled the time-outs.

Commits after 931d375 extend the cluster testbench's coefficients runs, which kill the
16-lane draw's survivor 27 (runs F6 and F8), add the derivative's hand-off rules, double the
sign-off's time-outs for the derivative, add an optional clock-tree setting that is off in
both tops (``CLOCK_GATE_LEVELS``, trial C13b), and change records and documents. None moves a
layout: the derivative's layouts are those of C12 and S25, which had equal figures.

The records of run S26 and the derivative's digest check (``make layout-digests16-check``)
follow in later commits. After them, the 13-lane top's limits ask for 832 symbols per cycle,
which its bench meets (run F10), the documents state the reset latency and the clock and
APB reset limits, and three flow scripts drop a message suppression whose cause had gone;
both tops' layouts rebuild byte for byte after that change (run R2).
On commit fc8dbc3, run S27 signed the tile and the 13-lane top off again from a fresh clone
against the current limits, with release 1.0's layouts and every figure of S24.

Known limitations of the derivative, beyond release 1.0's:

- Its sample pins hold 16,433 hold delay cells, 2.8 times the 13-lane top's, since the
  longer clock path's derate counts against the port budgets (run C12). A strip that trails
  its tile cut them, but flat timing then missed hold at FF (trial C13a), so they stay.
- Its skew through the hierarchy is 94.5 ps against 100 ps, set by the histogram engines'
  gated branches (runs C12, S26). Building those trees one nesting level a call gave
  69.5 ps in trial C13b; that setting is not part of 1.1 and needs a sign-off of its own.
- The sign-off's analysis of mutant survivors at 16 lanes does not finish on this machine:
  the kernel stopped it when memory ran out in runs S25 and S26, so every survivor counted,
  and the bars were met at 27 of 30 and 17 of 20. Survivor 18 rests on an argument (F3).

Release 1.0
===========

Release 1.0 is commit 6d8cc12. It holds the RTL of both levels, frozen
at commit 39cfb20, the constraints of the func and shift modes, the layout flow of the tile
``dfe_lane`` and the top ``dfe_cluster`` from synthesis to GDS with its ECO stage, the
sign-off configurations beside the locked limits, the project's own checks, the scripts
of the hand-off views and the documents. Netlists, GDS, SPEF, LEF and Liberty are built,
not committed: ``make signoff`` and then ``make handoff`` make them from a clean checkout.

Run S24 made ``make signoff SIGNOFF_FLAGS=--record`` once, uninterrupted, on a fresh clone
of commit 6d8cc12 with an empty build folder, beside the locked limits, in 2 hours
37 minutes. It ended in SIGNOFF PASS at both levels with every own script passing, and
``make handoff`` then built every view. The layouts are those of run S23 (tile C10, top
C11), rebuilt byte for byte, and every figure equals S23's. S23 had been made in two
parts: it failed the top on the scan enable's slew at commit ced2177, and the ECO stage
was mended in f7cbd45, whose layout commit 6d8cc12 keeps; commit 6d8cc12 changes only
records and documents over f7cbd45.

Figures
-------

All from run S24.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfe_lane``
     - ``dfe_cluster``
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, hold at FF
     - +57.6 ps, +13.7 ps
     - +119.5 ps, +7.3 ps
   * - static drop, VDD and VSS
     - 0.32%, 0.26%
     - 1.65%, 1.46%
   * - power at full load
     - 18.28 mW
     - 306.14 mW, the tiles by their own runs
   * - die
     - 66.096 x 131.220 um
     - 1,030.608 x 187.380 um
   * - cells without fill and taps
     - 35,505
     - 38,794 of its own, 500,359 with the tiles

Across both levels, flat timing reads +53.9 ps of setup at SS and +4.5 ps of hold at FF,
the skew is 78.8 ps at SS against 100 ps, SLVT cells are 2.13% of the cells, and idle
standard-cell power at TT is 2.27% of that at full load (5.917 of 260.744 mW). The top's
views, read back around a one-instance wrapper, meet setup by 179.3 ps at SS and hold by
24.2 ps at FF at the mean clock arrival.

Known limitations
-----------------

- The SRAM has a typical view only. Paths into and out of it, its power and the drop
  that its current adds are estimates.
- Hold at the tiles' sample pins is the thinnest margin: +7.3 ps at the top's sign-off and
  +4.5 ps in flat timing.
- The skew target aims at the middle of each histogram engine; the spread inside an
  engine is not bounded by the flow.
- The drop check draws each tile's current at one row of its straps, so the top's figure
  is a bound, not a map.
- The hand-off SPEF is one extraction for every corner, since the kit's rules hold one
  process corner, and the timing models were not compared arc by arc with the levels'
  own timing.
- Mutant survivors: the cluster's 18 (a tile's root clock gate kept open) was judged
  harmless by argument only (run F3). After the release, the cluster's 4, 91, 98 and 106
  were proved equivalent by ``make mutant-proofs`` (run F4), whose proofs model the clock
  gate as an enable and the SRAM by free values, and the tile's 27, which needs 2^20 beats,
  was killed by a long run of the event counter alone, ``make counter-test`` (run F5).
- OpenROAD's own design-rule checker, run over the whole die, gives about 340 markers on
  each level (run S7), where the router's own check gives none and the sign-off's routing
  and drc checks pass.
