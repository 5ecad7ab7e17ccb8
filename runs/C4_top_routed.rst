C4: top clock tree, routing and final views
============================================

The top was taken from placement through its clock tree, routing, extraction and the GDS
merge with ``make final-cluster``, with the tile's views timed through its tree and its
extracted wires.

The trunk runs 550 um on M6 and M7 from the west pin to the middle of the row, and a
four-level binary tree reaches the 13 lane roots at the tiles' clock pins. Below each root
the tree builder balances the strip flops, the gated branches and the SRAM clock against the
tile's insertion delay, read from the tile's Liberty.

======================  =======  ==========  ==========  ================================
stage                   cells    setup (ps)  hold (ps)   note
======================  =======  ==========  ==========  ================================
place, ideal clock      27,558   +361        +17.9
clock tree              29,967   +114.8      +10.0       1,703 hold buffers
global route            32,587   +104.6      -2.5        before repair, shift hold included
global route, repaired  32,984   +104.6      +10.0
final, extracted        32,984   +143.8      +3.9 FF     crossings +910.8 ps
======================  =======  ==========  ==========  ================================

Global routing used 7.5% of the tracks; the router's checker reports no marker.

Two faults were fixed on the way. Design repair at global route buffered about 10,500 nets
into the tiles against coupling, with no limit broken; it now runs only where a slew,
capacitance or fanout limit fails. In shift, hold missed by up to 67 ps at the first flop of
each chain, because ``scan_in`` is a false path in func; hold is now repaired in shift too.

Open: skew with the tiles' internal latency included is 151.5 ps at SS and 104.5 ps at FF;
the worst pair is a register against the histogram clock gate's clock pin. The top holds
4,700 hold cells, mostly at the tiles' sample pins, because the port budgets' reference clock
and each tile's clock pin share no common path. Six west-block flops hang on the nearest lane
root rather than lane 0's.
