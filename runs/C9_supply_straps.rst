C9: wider supply straps in the tile and denser M6 straps at the top
===================================================================

Run S14 found the top's drop at 4.65% (VDD) and 3.76% (VSS) against 2%, all of it at the
middle rows of the tiles, where the analysis draws each tile's current through its own
M5 straps (record S14). Two changes, both in the supply grids (commit efc9701):

- the tile (``flow/dfe_lane/grid.tcl``): M5 straps 0.504 um wide in place of 0.12 um, on
  the same 5.4 um pitch; the stacks from the M2 rails keep at most two columns of cuts, so
  that M3 and M4 lose no routing tracks (V2 had three columns, V3 and V4 two);
- the top (``flow/dfe_cluster/grid.tcl``): M6 straps every 5.4 um in place of 10.8 um, so
  that no point of a tile's strap lies more than 2.7 um from an M6 strap.

With the command's resistances, a 0.504 um strap has 0.92 ohm/um (3.86 before), and each
of its crossings with an M6 strap holds about eight V5 cuts (two before); the estimate for
the middle row of a tile was 11.5 mV on VDD.

Both levels were rebuilt from the floorplan at the pinned thread counts, first in a
scratch checkout with the same grid files (runs S15 to S17), then in the project's build
folder at commit efc9701, which gave a byte-identical tile GDS.

=============================  ==================  ==================
figure                         C8 / L4             C9 / L5
=============================  ==================  ==================
tile cells, routed             35,233              35,420
tile cell area                 4,983.1 um2         4,981.2 um2
tile setup, ECO survey, SS     +46.0 ps            +26.4 ps
tile hold, ECO survey          +13.4 ps            +13.8 ps
tile router markers            0                   0
top cells, routed              39,390              40,147
top cell area                  121,854.8 um2       121,803.0 um2
top setup, own timing, SS      +74.2 ps            +115.2 ps
top hold, own timing           +18.0 ps            +11.9 ps
top router markers             0                   0
ports meeting a bare gate      1 (buffered)        0
=============================  ==================  ==================

The tile loses 20 ps of setup in its own timing: M5, its top routing layer, has about a
quarter of its tracks under straps now (about 8% before), and the longest branch-bank to
loop-resolution paths take longer routes. The bumps' feed points are unchanged
(``signoff/dfe_cluster.sources.toml`` equals the one built).

Trial runs on the scratch checkout
----------------------------------

S15, ``signoff run signoff/dfe_lane.toml -j 6`` on the new tile::

    SIGNOFF PASS dfe_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt,
        levels, faults
    setup_slack_ns=0.041751 hold_slack_ns=0.013274 power_mw=18.204 ir_drop_pct=0.329

(The scratch checkout has no copy of the locked files beside it, so lock had nothing to
compare; the project's own run S18 repeats the tile's run in the project's checkout.)

S16, ``signoff run signoff/dfe_cluster.toml -j 8 --only power,ir`` on the new top::

    PASS  power  4 of 4   (power_mw=305.02)
    PASS  ir     2 of 2   ir_drop_pct=1.646, ir_drop_mv=11.525

The worst nodes are still the middle rows of lane 12: 11.53 mV on VDD at (993.360,
117.45) and 10.21 mV on VSS (1.46%).

S17, ``make own-checks`` on the new levels: every script passes. Flat timing: setup func
SS +10.5 ps (+46.2 on C8), on a path inside lane 7 from the branch bank's pair codes to
loop resolution's event flags, whose launch clock arrives 13.3 ps after its capture clock
once reconvergence pessimism (91.9 ps) is credited; hold func FF +8.3 ps; skew 74.6 ps at SS and 40.8 ps at FF
(limit 100 ps). SLVT 7,540 of 500,581 cells (1.51%). Idle 5.904 mW against full load
259.634 mW (2.27%).

The GDS merge of the top
------------------------

In the project's build the top's GDS merge (``flow/dfe_cluster/gds.py``) stopped on its own
check: the via ``VIA45_1_2_58_58`` that pdngen names by its cuts' rows, columns and pitch
was drawn with 0.12 um of M5 in the top's strips and with 0.504 um in the tile, and the
two cells would have shared one name in the GDS. The script printed the error, but
klayout ended with status 0 on a ``sys.exit`` with a message, so make took the step as
done and the GDS of C8 stayed in place beside the DEF of C9. The sign-off's lvs and drc
caught the mismatch in run S19 (1,010,335 shapes of the database missing from the GDS).

Commit 2931a1f gives the top's vias the design's name as a prefix, so that the tile keeps
its own via cells, ends both GDS scripts with status 1 on an error (a merge with a GDS
that has no ``dfe_lane`` cell now fails with status 1, where it ended with 0 before), and
makes both rules remove the old file first and fail when none is written. The rebuilt GDS
of the top equals the one made from the same files in a scratch folder.
