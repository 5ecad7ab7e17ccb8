S8: the tile's whole sign-off run, repeated on the rebuilt tile
===============================================================

``signoff run signoff/dfe_lane.toml -j 8 --record`` at commit 2317126. The tile had been
rebuilt from synthesis with the ECO stage and the source-keyed stages (run E2): its netlist
and DEF were byte for byte those of run S2, but its GDS is now written without time stamps,
so the top's levels check needed a tile run on the new file. About 30 minutes, beside the
top's DRC run of S7.

::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults, record
    figures: synth_cells=31251 cell_area_um2=4983.1 power_mw=18.283 period_ns=1.2047
        setup_slack_ns=0.055498 hold_slack_ns=0.013279 timed_endpoints=16730

The figures written to ``runs/signoff.csv`` equal those of S2.
