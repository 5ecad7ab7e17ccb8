S24: release 1.0, one make signoff from a fresh clone
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a fresh clone of commit
6d8cc12 with an empty build folder, from 22:20:53 to 00:58:01 (9,428 s, 2 hours 37 minutes,
sign-off at 14 cores). The clone lay beside the locked limits, so the lock check compared
them. ``make handoff handoff-readback`` followed in the same clone (133 s). Beside it ran only
the 70 s of single-threaded proofs of run F4. Commit 6d8cc12 is release 1.0.

Both levels were rebuilt from synthesis. The DEF and GDS of each level are byte for byte those
of the main checkout's build of layouts C10 (tile) and C11 (top), which run S23 signed off, and
every figure below equals S23's.

Verdicts
--------

The tile's run (577 s)::

    figures: ... die_area_um2=8673.1 core_area_um2=8489.3 cell_area_um2=4994.3 ... power_mw=18.282
             period_ns=1.2047 setup_slack_ns=0.057624 hold_slack_ns=0.013745 timed_endpoints=16730
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run (8,209 s to its last check)::

    PASS  slack        36 of 36 items passed, 2587 s
    PASS  electrical   13 of 13 items passed, 2587 s
    PASS  ir           2 of 2 items passed, 5291 s
    PASS  routing      6 of 6 items passed, 8209 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=1.9312e+05 ... power_mw=306.14 period_ns=1.2047 setup_slack_ns=0.11946
             hold_slack_ns=0.007302 timed_endpoints=33208 exceptions=9 excepted_endpoints=388
    SIGNOFF PASS dfe_cluster: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable under ``--record``, which wrote the figures to
``runs/signoff.csv``; the file came out the same as S23's. The drop was 0.32% on VDD and 0.26%
on VSS in the tile (limit 1%), 1.65% and 1.46% in the top (limit 2%).

Own scripts
-----------

``make own-checks``, the last step of ``make signoff``, passed every script:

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

``make handoff`` built every view of both levels, and ``make handoff-readback`` timed the
top's LEF and Liberty around a one-instance wrapper. At the mean clock arrival nothing
misses::

    ss arrival: setup wns 179.3 tns 0.0, hold wns 69.4 tns 0.0
    ff arrival: setup wns 445.0 tns 0.0, hold wns 24.2 tns 0.0

Each timing model was written in a session with one corner loaded, from the level's
constraints without driving cells on its inputs.
