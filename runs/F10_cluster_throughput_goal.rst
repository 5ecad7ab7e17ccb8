F10: the 13-lane top's cluster throughput goal at 832 symbols per cycle
=======================================================================

The limits of ``dfe_cluster`` now ask for at least 832 symbols per cycle (64 on each of the 13
lanes) in ``bench_symbols_per_cycle``. Three partial runs of the sign-off command on commit
6a384cd, on 2026-12-22, show the 13-lane top against that limit. The RTL, the testbench and the
layouts are those of release 1.0.

Runs
----

Each run is ``signoff run signoff/dfe_cluster.toml -j 4 --only CHECKS`` with its own ``--out``:

1. ``lock,design,bench``: PARTIAL, 3 of 3 passed, 73 s.
2. ``lock,design,bench,goals``: FAIL, goals 3 of 4 items (its bench check ended at 87 s).
3. ``lock,design,bench,size,placement,goals``: PARTIAL, 6 of 6 passed (its last check ended
   at 122 s).

Run 1::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        13 of 13 items passed, 71 s
    figures: bench_symbols_per_lane_cycle=64 bench_symbols_per_cycle=832 bench_latency_cycles=6

The lock check compared the configuration with the locked limits and found them equal. The
bench check's workload measured 832 symbols per cycle, as in S24.

Run 2 judged the goals without a layout, so its die-area goal had no figure and ended in an
error (``this run measured no figure die_area_um2``); its three bench goals passed. Run 3 was
made after the layouts of both levels had been rebuilt from commit 6a384cd in the main build
folder (``make final-lane final-cluster``), whose DEF and GDS matched release 1.0's digests
(``make layout-digests-check``)::

    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    4 of 4 items passed, 122 s
    PASS  goals        4 of 4 items passed, 0 s
    goals bench_symbols_per_cycle pass 832 (at least 832)
    goals die_area_um2 pass 1.9312e+05 (at most 1.95e+05)

The whole sign-off of the 13-lane top (S24) ran against the former limit of 768 symbols per
cycle. Its figures are unchanged by the new limit: the goal is met by the same testbench
measure, which runs 1 and 3 repeat on the current configuration. A whole sign-off against the
new limits has not been run.
