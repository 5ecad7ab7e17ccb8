C8: the top of C7 with a buffer on ffe_valid[12]
================================================

The whole sign-off run S9 on the top of C7 failed one electrical item::

    FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ffe_valid[12]

After the routing stage's repairs, the input port ``ffe_valid[12]`` fed an AND gate of its
lane's strip directly, beside the delay cell that hold repair had put on it. The ECO stage
now also counts the ports whose net meets a gate with no buffer, inverter or register
between, and gives each a buffer beside its pin (commit 8ea7229). Its survey, on the routed
database of C7 (``reports/5_3_eco.rpt``)::

    before  func  worst setup    74.2 ps, worst hold    18.0 ps, ends below margin: setup 0, hold 0
    before  ports that meet a gate with no buffer: 1 {ffe_valid[12]}
    ECO edits: 1 cells added, 0 resized, 2 nets routed again
    after   func  worst setup    74.2 ps, worst hold    18.0 ps, ends below margin: setup 0, hold 0
    after   ports that meet a gate with no buffer: 0

The final stage then gave 0 router markers, 39,390 cells and 121,854.8 um2. On the tile the
same survey finds no such port, so the tile's layout passes through unchanged. A first form
of the rule, which took inverters for gates, counted 190 of the tile's ports (its outputs
leave through inverters after the scan flops' QN), all of which the sign-off's electrical
check had passed in run S8; the rule was narrowed before it was committed.

The stage ran on a copy of C7's routed database (``make -f flow/common/flow.mk
DESIGN_CONFIG=flow/dfe_cluster/config.mk OUT=build/eco_port/dfe_cluster -o
build/eco_port/dfe_cluster/layout/5_route.odb build/eco_port/dfe_cluster/layout/6_final.odb``),
while S9 was still reading C7 in the build folder. No sign-off run has yet judged C8.
