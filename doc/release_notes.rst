=============================
Praxidike-DFE release notes
=============================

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
