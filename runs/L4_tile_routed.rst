L4: tile clock tree, routing and final views
=============================================

The tile was taken from its placed database (L2) through the clock tree, global and
detailed routing, fill and extraction with ``make final-lane`` (about 8 minutes on 8
threads; two runs gave byte-identical DEFs).

=========================  ==========  =========  =======  ===========
stage                      setup (ps)  hold (ps)  cells    utilization
=========================  ==========  =========  =======  ===========
place, ideal clock         +54.2       -7.7       33,575   56.8%
clock tree                 +19.0       +15.0      35,148   58.7%
global route, repaired     +40.1       +15.0      35,233   58.7%
final, extracted           +46.0       +13.4 FF   35,233   58.7%
=========================  ==========  =========  =======  ===========

The tree grows from the root clock gate at the south clock pin: 141 LVT buffers, six levels,
latency 179 to 204 ps at SS and 106 to 122 ps at FF, so 25 ps of register skew at SS. Global
routing used 38.8% of the tracks with no overflow; the router's checker reports no marker.

Two faults of the first sign-off run on this layout were fixed before the figures above:

- 21 inputs reached logic with no buffer. The clock-tree stage now puts a BUFx2 at every
  input pin that meets logic or a flop (556 in all).
- The ``scan_en`` buffer tree had a slew of 414 ps against a 320 ps limit, because repair
  skips nets held constant by case analysis. The repair now lifts that constant and reads
  the constraints again; the worst slew is 292 ps.

Hold repair may use the kit's delay cells, which took 1,278 cells where plain buffers took
3,378. Setup repair aims 20 ps past zero, because the extracted slack had been only 9.5 ps.

Still weak: the FF hold margin is 13.3 ps, and flat timing across both levels is said to
read 4 to 6 ps worse than the block alone.
