E2: the ECO stage on the routed databases
=========================================

The flow has a stage between routing and the final views, ``5_3_eco`` (``make eco`` at each
level, in ``flow/common/eco.tcl``). Its first session extracts the routed database and times
it at SS and FF in func and shift; ends whose slack lies below the ECO margins (5 ps for
setup and for hold) and pins over a slew, capacitance or fanout limit are counted. With none,
the routed database passes on unchanged. Otherwise a second session reads the routed database
with the first session's parasitics, repairs limits, setup and hold in each mode, legalizes
only new and resized cells around the others (locked meanwhile), removes the wires of every
net whose pins changed, and routes them again incrementally, with fill and supply connections
redone. The finished layout is extracted once more and surveyed again.

On both routed levels (the layouts of runs L4 and C6, unchanged) the survey found nothing to
repair (``reports/5_3_eco.rpt``)::

    dfe_lane     func  worst setup    46.0 ps, worst hold    13.4 ps, ends below margin: setup 0, hold 0; pins over limits 0
    dfe_lane     shift worst setup  8841.3 ps, worst hold    13.4 ps, ends below margin: setup 0, hold 0; pins over limits 0
    dfe_cluster  func  worst setup   164.9 ps, worst hold    14.8 ps, ends below margin: setup 0, hold 0; pins over limits 0
    dfe_cluster  shift worst setup  7515.8 ps, worst hold    14.8 ps, ends below margin: setup 0, hold 0; pins over limits 0

The top's own figures time the tiles by their views; paths through both levels are judged by
``make flat-timing`` (run S3c).

Trial of the repair path
------------------------

To see the second session work on a real layout, the tile's routed database was copied to a
scratch folder and the stage was run with margins raised to 20 ps for hold and 50 ps for
setup, which 1,344 hold ends and one setup end missed::

    make -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_lane/config.mk OUT=build/eco_trial/dfe_lane \
        ECO_HOLD_MARGIN=20 ECO_SETUP_MARGIN=50 ROUTE_THREADS=4 \
        -o build/eco_trial/dfe_lane/layout/5_route.odb build/eco_trial/dfe_lane/layout/6_final.odb

    before  func  worst setup    46.0 ps, worst hold    13.4 ps, ends below margin: setup 1, hold 1344
    ECO edits: 2840 cells added, 54 resized, 5832 nets routed again
    after   func  worst setup    33.9 ps, worst hold    23.0 ps, ends below margin: setup 19, hold 0

Hold repair ran first in shift mode, where 2,810 ends lay below 25 ps; the 2,840 delay cells
it placed cost 12 ps of setup on 19 ends, which two later setup repairs did not win back
(both stopped at 33.5 ps). Detailed
routing of the 5,832 nets ended with 0 violations, the final stage's router check gave 0
markers, and the final report read hold +24.0 ps at FF with no setup violation, 38,073 cells
and 5,149.0 um2 (60.7% of the core). The trial's layout is not used further: its margins are
above what the sign-off asks.

Rebuilds
--------

With the stage in place, both levels were rebuilt from synthesis into a scratch folder at the
pinned thread counts. The tile's synthesized netlist and its placed, routed and final DEF,
the tile's views, and the top's netlist and placed, routed and final DEF were byte for byte
those of runs L4 and C6. The GDS files are now written without time stamps, so they repeat
too. Each stage also depends on the checksums of its sources rather than their dates
(``flow/common/signatures.mk``), so a new checkout of unchanged files does not redo a stage.
