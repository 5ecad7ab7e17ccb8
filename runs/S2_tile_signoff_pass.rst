S2: tile sign-off with its record
==================================

The whole sign-off of the tile was run again with ``--record`` on the same layout as S1
(29 minutes on 6 cores). It ended ``SIGNOFF PASS dfe_lane``: 27 checks passed, and frozen,
macros, antenna, rebuilt, levels and faults had nothing to judge. Its 14 figures are in
``runs/signoff.csv``::

    setup_slack_ns=0.055498 hold_slack_ns=0.013279 power_mw=18.283
    synth_cells=31251 core_area_um2=8489.3 cell_area_um2=4983.1
    bench_symbols_per_lane_cycle=64 bench_latency_cycles=6
