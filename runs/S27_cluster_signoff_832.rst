S27: the 13-lane top signed off against its current limits
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a fresh clone of commit
fc8dbc3 beside the locked limits, with an empty build folder, from 03:08:46 to 05:05:23 on
2026-12-22 (6,997 s, ``-j 14``). The lock check compared the configuration with the locked
limits, whose cluster throughput goal is 832 symbols per cycle. ``make handoff
handoff-readback`` (102 s) and ``make layout-digests-check`` followed in the same clone.
Nothing else ran on the machine. Sampled every 30 s, the machine held at most 42.8 GB, in the
top's mutant check.

Commit fc8dbc3 differs from release 1.0 (S24, commit 6d8cc12) in the 13-lane top's limits,
documents, records, the derivative's files and three flow scripts that no longer suppress a
timer message. The DEF and GDS of both levels match release 1.0's digests, so the layouts
are release 1.0's, and every figure below equals S24's. ``runs/signoff.csv`` came out
unchanged.

Verdicts
--------

The tile's run (389 s to its last check)::

    figures: ... die_area_um2=8673.1 ... power_mw=18.282 period_ns=1.2047 setup_slack_ns=0.057624
             hold_slack_ns=0.013745 timed_endpoints=16730 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's run (6,138 s to its last check)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        13 of 13 items passed, 119 s
    PASS  mutants      2 of 2 items passed, 1079 s
    PASS  slack        36 of 36 items passed, 1279 s
    PASS  ir           2 of 2 items passed, 5938 s
    PASS  routing      6 of 6 items passed, 6138 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_symbols_per_lane_cycle=64 bench_symbols_per_cycle=832 bench_latency_cycles=6
             ... die_area_um2=1.9312e+05 ... power_mw=306.14 period_ns=1.2047
             setup_slack_ns=0.11946 hold_slack_ns=0.007302 timed_endpoints=33208 exceptions=9
             excepted_endpoints=388 max_delays_ns=11.205
    SIGNOFF PASS dfe_cluster: 30 passed; not applicable: frozen, antenna, faults, record

The goals: 64 symbols per lane cycle (at least 64), 832 symbols per cycle (at least 832), 6
cycles of latency (at most 9), die 193,120 um2 (at most 195,000). The drop was 0.32% on VDD
and 0.26% on VSS in the tile, 1.65% and 1.46% in the top.

Own scripts
-----------

``make own-checks`` passed every script: ``fpcheck``, ``xcheck`` and ``scan-sim`` on both
levels (14 chains at the top, none with a wrong bit); ``flat-timing`` setup +53.9 ps at SS,
hold +33.5 ps at SS and +4.5 ps at FF, skew 78.8 ps at SS and 47.0 ps at FF;
``slvt-share`` 2.13% of 500,359 cells; ``idle-power`` 2.27%.

Hand-off views
--------------

::

    ss arrival: setup wns 179.3 tns 0.0, hold wns 69.4 tns 0.0
    ff arrival: setup wns 445.0 tns 0.0, hold wns 24.2 tns 0.0
