S12: both levels rebuilt on an empty build folder, and the tile's whole sign-off run
====================================================================================

At commit 76a77fb (whose flow files equal those of 8ea7229) the build folder was empty, so
``make final-lane`` and ``make final-cluster`` rebuilt both levels from synthesis to GDS.
The tile's ECO survey found nothing to repair; the top's found the one port of C7 and
buffered it, as in run C8 (``build/dfe_cluster/reports/5_3_eco.rpt``)::

    dfe_lane     before  func  worst setup    46.0 ps, worst hold    13.4 ps, ends below margin: setup 0, hold 0; pins over limits 0
                 nothing to repair: the routed database passes through unchanged
    dfe_cluster  before  ports that meet a gate with no buffer: 1 {ffe_valid[12]}
                 ECO edits: 1 cells added, 0 resized, 2 nets routed again
                 after   func  worst setup    74.2 ps, worst hold    18.0 ps, ends below margin: setup 0, hold 0
                 after   ports that meet a gate with no buffer: 0

The detailed router ended with 0 violations; the supply feed points generated from the
routed top equal the committed ``signoff/dfe_cluster.sources.toml``.

``signoff run signoff/dfe_lane.toml -j 7 --record`` then ran beside the top's flow, in
15 minutes::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults, record

Its figures equal those of S2 and S8: ``runs/signoff.csv`` was rewritten unchanged.
