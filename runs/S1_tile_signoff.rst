S1: first whole sign-off run of the tile
=========================================

``signoff run signoff/dfe_lane.toml -j 6`` on the routed tile (L4) took 30 minutes. Every
check passed but ``record``::

    PASS  lvs          7 of 7 items passed
    PASS  equiv        5 of 5 items passed   (compared only with scan_en = 0)
    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (10705 markers in 8 rules that stock blocks break too)
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed   (40 of 12414 compare points rest on random cycles)
    ERROR record       runs/signoff.csv has no row for dfe_lane

Figures: setup slack +55.5 ps, hold slack +13.3 ps, power 18.28 mW, 31,251 synthesized
cells, core 8,489.3 um2.

The record check needs the figures of a whole run in ``runs/signoff.csv``. The next run
(S2) is made with ``--record`` and its row is committed.

Notes of the run that are not failures: the equivalence and RTL checks compare with
``scan_en`` at 0 and leave ``scan_out`` out, so shift is covered by the project's scan flush
simulation; the DRC deck ran on 36 of 98 windows.
