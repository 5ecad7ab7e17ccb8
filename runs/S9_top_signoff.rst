S9: whole sign-off run of the top on C7
=======================================

``signoff run signoff/dfe_cluster.toml -j 8 --record`` on the top of C7 (commit 0d24f7a), with
the tile's run S8 under ``build/signoff/dfe_lane``. Started at 06:33; its results in order::

    PASS  lock         2 of 2        PASS  gatesim     18 of 18   (434 s)
    PASS  rebuilt      1 of 1        PASS  placement    4 of 4    (658 s)
    PASS  size         2 of 2        PASS  grid         7 of 7    (1,079 s)
    PASS  structure    7 of 7        PASS  mutants      2 of 2    (1,533 s)
    PASS  design      14 of 14       PASS  lvs          7 of 7    (2,223 s)
    PASS  equiv        6 of 6        PASS  power        4 of 4    (4,247 s)
    PASS  rtl          6 of 6        PASS  parasitics   3 of 3    (4,552 s)
    PASS  bench       13 of 13       PASS  slack       36 of 36   (4,554 s)
    PASS  crossings    9 of 9        PASS  corners     11 of 11   (4,554 s)
    PASS  coverage     3 of 3        PASS  drc          3 of 3    (5,887 s)
    FAIL  electrical  12 of 13       PASS  macros      11 of 11   (8,631 s)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ffe_valid[12]

DRC, which failed on C6 in run S7, passes with the new grid (396 of the die's 1,976 windows,
as the command draws them). The electrical miss is mended in C8 by the ECO stage, which no
run has judged yet.

The run was stopped at the session's close, after 3 h 26 min, in its shift-mode audit of
the top's constraints (8,463 ports done). Routing (two of its strips checked), ir (VDD
analysed, VSS queued), clocks, sdc, constrained, exceptions, levels, goals and record were
not reported, so the top has no whole run yet, and nothing was written to
``runs/signoff.csv``. A run of routing, ir, clocks, levels and goals alone, started beside it
at 08:45 with its own folder (S11), reported none of them either before the stop.

Timing through the audits of the top's constraints is the long part of this run: the func
audit ran from 07:56 to 08:55 and the shift audit after it, one core each, while the
routing and drop checks waited.
