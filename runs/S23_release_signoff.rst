S23: make signoff from a fresh clone
======================================

``make signoff SIGNOFF_FLAGS=--record`` started at 17:46 on a fresh clone of commit
ced2177 with an empty build folder. The clone lay beside the locked limits, so the lock
check compared them. Both levels were rebuilt from synthesis and came out byte for byte
as the C10 layouts of the main checkout.

Tile
----

The tile's run passed every check that applies, in 17 minutes at 14 cores::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=8673.1 core_area_um2=8489.3 cell_area_um2=4994.3 ... power_mw=18.282
             period_ns=1.2047 setup_slack_ns=0.057624 hold_slack_ns=0.013745 timed_endpoints=16730

``record`` is not applicable under ``--record``, which writes the figures to
``runs/signoff.csv`` instead of comparing them. The drop was 0.32% on VDD and 0.26% on
VSS (limit 1%).

Top, first part (C10)
---------------------

The top's run failed one check::

    FAIL  electrical   11 of 13 items passed, 2299 s
            fail slew/func/SS: 28 pins over; worst g_lane[4].u_lane/scan_en 0.3309 ns (at most 0.3192), g_lane[5].u_strip.bus_wdata_out[19]$_DFF_P_/SE 0.3313 ns (at most 0.32)

``scan_en`` is a constant in both modes, so the layout tool's timer leaves its tree out of
the slew limits, and the ECO stage's survey had seen nothing. Two BUFx2 drivers of the
tree near lanes 4 and 5 drove the strip's flops and the tiles' pins. A plain
``repair_design`` with the constant lifted would have added 2,476 buffers, almost all for
long wires and nets into the tiles, which no limit asks for. The ECO stage now reads the
tree's slews with the constant lifted and grows the driver of each net over the limit by
one size (commit f7cbd45). On the top the two drivers became BUFx3 and the worst slew at
those pins fell to 231 ps in the layout tool's timer; the tile's survey found nothing.
The result is layout C11. The first part was stopped in its timing audits once the cause
was known; 21 of its other checks had passed on C10.

Top, second part (C11)
----------------------

The clone was moved to commit f7cbd45 and ``make`` went on from there:
``final-lane`` and ``final-cluster`` (2 minutes; the tile's DEF and GDS are identical to
those of ced2177, so its run above stands for it), then ``signoff-cluster`` with
``--record`` from 19:11, and beside it ``own-checks``, ``handoff`` and
``handoff-readback``.

The top's run passed every check that applies, in 2 hours 27 minutes at 14 cores::

    PASS  slack        36 of 36 items passed, 2374 s
    PASS  electrical   13 of 13 items passed, 2374 s
    PASS  ir           2 of 2 items passed, 8505 s
    PASS  routing      6 of 6 items passed, 8837 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=1.9312e+05 ... power_mw=306.14 period_ns=1.2047 setup_slack_ns=0.11946
             hold_slack_ns=0.007302 timed_endpoints=33208 exceptions=9 excepted_endpoints=388
    SIGNOFF PASS dfe_cluster: 30 passed; not applicable: frozen, antenna, faults, record

Setup at SS has 119.5 ps in hand, on ``ffe_data`` into the histogram engines' sample
registers. Hold at FF has 7.3 ps, on ``ffe_data`` into lane 4's tile, the thinnest margin
of the design. The drop was 1.65% on VDD and 1.46% on VSS (limit 2%), as on C9, whose top
grid C11 keeps. The ``levels`` check read the tile's run above.

Own scripts
-----------

``make own-checks`` passed every script in 404 s on the C11 layouts of the clone:

============================  =============================================================
Script                        Result
============================  =============================================================
``fpcheck``, both levels      pass; tile 58.0% at the floorplan, channels 9.936 um
``xcheck``, both levels       pass
``scan-sim``, both levels     pass, every chain of the routed netlists
``flat-timing``               setup +53.9 ps at SS, hold +33.5 ps at SS and +4.5 ps at FF;
                              skew 78.8 ps at SS with memories (70.1 ps over registers),
                              47.0 ps at FF
``slvt-share``                2.13% of 500,359 cells (tile 2.31%, top 0.00%)
``idle-power``                2.27%: 5.917 mW idle against 260.744 mW at full load
============================  =============================================================

Hand-off views
--------------

``make handoff`` built every view of both levels in 128 s, and
``make handoff-readback`` timed the top's LEF and Liberty around a one-instance wrapper.
At the mean clock arrival nothing misses::

    ss arrival: setup wns 179.3 tns 0.0, hold wns 69.4 tns 0.0
    ff arrival: setup wns 445.0 tns 0.0, hold wns 24.2 tns 0.0

The views stay in the build folder, with their manifests (the top's GDS 258,709,094 bytes,
its Liberty at SS 21,977,420 bytes).
