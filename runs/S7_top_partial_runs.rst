S7: the top's remaining checks, run apart on the layout of C6
=============================================================

Since the top's DRC alone outlasted a session in run S6, the checks that S6 had not judged
were run as two runs side by side on the top of C6 (commit 0584c18, layout unchanged since
4ca75ea): ``--only drc`` on 6 cores, and ``--only layout,timing,levels,goals,faults`` on 8.
Neither is a sign-off; both serve to find misses before the next whole run.

DRC (104 minutes, 396 of the die's 1,976 windows) failed two rules that stock blocks do not
break::

    FAIL  drc   3 of 5 items passed
          fail rule/M6.W.2: 1547 of 'Max. vertical width of M6 : 640nm' at (816.43, 41.04) in
               dfe_cluster, (821.83, 41.04) in dfe_cluster, (816.24, 46.44) in dfe_cluster and 1544 more
          fail rule/V7.M7.EN.1: 134 of 'Min. enclosure of V7 by M7 on at least two opposite sides :
               11nm' at (287.23, 29.46) in dfe_cluster, (281.83, 29.46) in dfe_cluster, ...

The markers repeat at the 5.4 um pitch of the M5 straps. The top's grid joined its M5 straps
(0.12 um wide, vertical) to the M8 mesh (1.6 um wide, horizontal) by stacks of vias alone;
each stack drew an M6 pad as tall as the M8 strap is wide (1.6 um, against the deck's
0.64 um for M6) and V7 cuts on M7 pads only 0.12 um wide. Fix (commit 0d24f7a, run C7): M6
straps of 0.288 um and M7 straps of 0.544 um between them, each pair of layers joined by its
own vias with cut pitches set for V6 to V8, and the tiles' and memories' M5 straps joined to
the M6 straps above them.

The other run passed, on the same layout::

    PASS  grid         7 of 7      PASS  parasitics   3 of 3
    PASS  placement    4 of 4      PASS  electrical  13 of 13
    PASS  power        4 of 4      PASS  corners     11 of 11
    PASS  slack       36 of 36

It was stopped after 70 minutes, once the grid had to change, with ir, routing, clocks,
sdc, constrained, exceptions, levels and goals still running or queued.

A probe made beside these runs: OpenROAD's own design-rule checker, run over the whole die
on the routed DEF, gives 348 markers on the tile and 337 on the top (end-of-line keep-out
and spacing on M3 to M5 for the most part), where the router's own check on the same
layouts gives 0. The sign-off's routing check passed the tile (runs S2 and S8) and judges
the top in its whole run.
