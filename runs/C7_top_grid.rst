C7: the top with M6 and M7 straps in its grid
=============================================

``make final-cluster`` at commit 0d24f7a, after the grid change that run S7 called for. The
floorplan, placement and clock tree are redone from the new grid; nothing else changed.

=====================  ==============  ==============
figure                 C6 (4ca75ea)    C7 (0d24f7a)
=====================  ==============  ==============
cells (routed, top)    40,325          39,389
cell area              121,848.1 um2   121,854.7 um2
global-route overflow  0               0
router markers         0               0
setup, top's own, SS   +164.9 ps       +74.2 ps
hold, top's own, FF    +14.8 ps        +18.0 ps
=====================  ==============  ==============

The figures come from the ECO stage's survey after extraction (``reports/5_3_eco.rpt``),
which found nothing to repair, and from the final report. The worst setup ends are now the
histogram sample registers of the strips (+72.7 ps at SS), whose inputs come from the
tiles above them under the new M6 and M7 straps. The bumps' feed points are unchanged
(``signoff/dfe_cluster.sources.toml`` equals the one built).
