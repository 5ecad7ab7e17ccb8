S3: flat timing across both levels
===================================

``make flat-timing`` links the routed tile netlist under each of the 13 copies with its own
parasitics and times the whole design in func and shift at SS and FF (about 2 minutes).

The first run, on the top of C4, failed in three of four sessions::

    FAIL  skew clk registers   101.6 ps (limit 100 ps), lane 12 tile register to
                               lane 0 histogram register clear_address[7]
    FAIL  hold func FF         WNS -1.4 ps, TNS -13.7 ps (ffe_data into tile input registers)
    FAIL  hold shift FF        WNS -1.4 ps

The hold misses lie on sample inputs into the tiles. The top repaired hold against the tile's
abstract view with a 10 ps margin, and the flat netlist reads a few ps worse than that view.
The skew's latest sinks were strip registers that the top's clock tree had delayed on
purpose by 10 ps at FF to ease hold at the sample pins.

Fix: the top repairs hold to 20 ps and adds no deliberate strip lag (commit 67c0c07,
run C5). After it::

    PASS  setup func SS        WNS +46.0 ps
    PASS  hold func FF         WNS +8.6 ps
    PASS  hold shift FF        WNS +8.6 ps
    FAIL  skew clk registers   100.9 ps (limit 100 ps), 637.6 ps at lane 12's histogram
                               sample register to 738.4 ps at lane 0's clear_address[7]

=====  ============  ============  ===========  ==============
run    hold FF (ps)  skew SS (ps)  skew FF (ps) top's cells
=====  ============  ============  ===========  ==============
S3a    -1.4          101.6         57.0         32,984
S3b    +8.6          100.9         60.2         40,345
S3c    +12.1         90.4          48.4         40,325
=====  ============  ============  ===========  ==============

The 20 ps hold margin cost about 7,400 hold cells at the top. The remaining skew lies inside
the strips: the histogram engine's gated branch spreads over about 140 ps of late arrival in
lane 0's strip, which the tree builder does not balance against the free branch. The item
stood in ``signoff/pending`` until run S3c.

The top was then placed and routed again with each scan chain entering its tile first (run
C6). Flat timing on that layout passed every session::

    PASS  setup func SS        WNS +46.2 ps
    PASS  hold func FF         WNS +12.1 ps
    PASS  skew clk registers   90.4 ps at SS (limit 100 ps), 48.4 ps at FF

The extremes are still histogram-engine registers of the strips (lane 12's sample register
and lane 8's read-modify-write index). The change of chain order moved the strip flops, and
the tree builder balanced the gated branch closer to the free one; nothing bounds that
spread on purpose yet, so the 9.6 ps of margin comes from the placement and not from a
rule of the flow.
