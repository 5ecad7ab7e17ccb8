S18 to S20: sign-off runs on C9
===============================

S18: the tile
-------------

``signoff run signoff/dfe_lane.toml -j 14 --record`` at commit efc9701, on the tile rebuilt
with 0.504 um M5 straps (13:36 to 13:47)::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
        levels, faults, record
    figures: synth_cells=31251 cell_area_um2=4981.2 wire_length_um=2.1203e+05 power_mw=18.204
        setup_slack_ns=0.041751 hold_slack_ns=0.013274 timed_endpoints=16730

The figures written to ``runs/signoff.csv`` replace those of S8: setup 13.7 ps lower,
power 0.08 mW lower, cell area 1.8 um2 lower. The tile's own drop is 0.33%.

S19: the top, whole run
-----------------------

``signoff run signoff/dfe_cluster.toml -j 14 --record`` at commit efc9701, started at
13:47 beside nothing else but the scratch folder's last runs::

    PASS  lock 2/2, rebuilt 1/1, size 2/2, structure 7/7, design 14/14, equiv 6/6, rtl 6/6,
          bench 13/13, coverage 3/3, gatesim 18/18, placement 4/4, crossings 9/9,
          mutants 2/2, power 4/4, parasitics 3/3, corners 11/11, slack 36/36,
          electrical 13/13, grid 7/7, ir 2/2
    FAIL  lvs 0/3, drc 1/3 (on the GDS of C8, below)

    slack from the run's reports: setup func SS +115.6 ps, hold func FF +12.3 ps
    ir: VDD 1.65% (11.5 mV), VSS 1.46% (limit 2%)

It was stopped at 16:03, at the session's close, in its shift-mode audit of the top's
constraints (the func audit took 43 minutes, from 14:38 to 15:21; the shift audit had
started at 15:26 and ran slower beside the other runs). sdc, constrained, exceptions,
clocks, routing, levels, goals and record were not reported, and nothing was written to
``runs/signoff.csv`` for the top: its figures there are still those of S14 (C8).

The top's GDS that this run read was the one of C8: the merge of C9 had stopped on its own
check without failing the make step (record C9). The GDS checks of lvs and drc found it::

    FAIL  lvs  0 of 3 items passed
          fail gds/wires: 1010335 wires, vias or pins of the database are missing from the GDS
          fail gds/cells: 984439 cells differ between the GDS and the database: dfe_lane is
               not drawn as in its library, ...
          error run: the connections were not traced, since the cells differ
    FAIL  drc  1 of 3 items passed   (the same two items; the deck itself ran on that GDS)

S20: lvs, drc and macros on the top's GDS of C9
-----------------------------------------------

After the fix of commit 2931a1f, ``make final-cluster`` wrote the GDS of C9 (no other stage
changed), and ``signoff run signoff/dfe_cluster.toml -j 8 --only lvs,drc,macros --out
build/c9_decks`` judged it beside S19::

    PASS  lvs     7 of 7 items passed, 834 s
    PASS  macros  11 of 11 items passed, 1053 s
    PASS  drc     3 of 3 items passed, 2699 s
    SIGNOFF PARTIAL dfe_cluster (not signed off): 3 passed

On C9, 23 checks of the top have passed between S19 and S20; sdc, constrained,
exceptions, clocks, routing, levels, goals and record have not been judged on C9 (all
passed on C8 in S14, with the same constraints and netlist flow). The top is not signed
off until one whole run passes them all.
