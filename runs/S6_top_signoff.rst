S6: whole sign-off run of the top on the re-stitched layout
============================================================

``signoff run signoff/dfe_cluster.toml -j 8 --record`` on the top of C6 (commit 4ca75ea)
passed every check it finished in its first 20 minutes::

    PASS  lock         2 of 2       PASS  rtl        6 of 6
    PASS  rebuilt      1 of 1       PASS  bench      13 of 13
    PASS  size         2 of 2       PASS  gatesim    18 of 18
    PASS  design       14 of 14     PASS  coverage   3 of 3
    PASS  structure    7 of 7       PASS  mutants    2 of 2
    PASS  equiv        6 of 6
    FAIL  crossings    7 of 8   unlisted/func: 13 crossings with no [[crossing]] entry:
                                scan_in[9] (asynchronous) to g_lane[9].u_lane.scan_in (clk)

Since each chain now enters its tile first, the false-path scan inputs of func reach the
tiles' scan pins. They are static in func and are now listed so; a crossings run with the
entry (commit after 4ca75ea) passed 9 of 9 items.

Later in the run lvs passed 7 of 7 items (2,610 s) and placement 4 of 4 (3,048 s).

The DRC deck ran on 396 windows of the merged GDS, about 10 minutes for each 50 on 8
cores, which did not end within the session. drc, ir, power, timing, clocks, routing,
electrical, levels and record of the top were therefore not judged by a whole run. A run of
the timing and layout groups alone is recorded below.
