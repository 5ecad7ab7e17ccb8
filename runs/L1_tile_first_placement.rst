L1: first synthesis and placement of the tile
==============================================

The tile was synthesized at the slow corner with registers kept as written and the
synthesis aiming at the full period, then floorplanned from its cell area and placed.

Synthesis reported the clock as met by its layout estimate (+3 ps) but -276 ps in its own
ideal-clock report. After global placement the worst slack was -47.4 ps (TNS -1,393.5 ps)
before timing repair, and 0 after it.

The worst paths before repair::

    cfg_lms_step[0] (600 ps input budget) -> u_lms.accumulators    -47 ps
    u_correction.fec_symbols -> u_lms error sum (13-bit ripple)    -11 ps
    rst_n -> fec_symbols reset (lower west pin to north edge)     down to -62 ps in one run

The step shift feeds a 17-bit add and saturation after the 600 ps budget of a strip input,
and the error sum was mapped as a ripple chain for area. Both are paths that synthesis can
build faster when it has a reason to.

Fix: the synthesis script aims at 85% of the period, because layout adds scan flops, wires
and 5% derates that the estimate only guesses (run L2).

=====  ==========  ==============  ===========  ========
run    cells       area (um2)      WNS before   WNS
       (placed)    (placed)        repair (ps)  (ps)
=====  ==========  ==============  ===========  ========
L1     32,671      4,759.1         -47.4        0
L2     33,575      4,820.9         0            0
=====  ==========  ==============  ===========  ========

The rst_n path was not changed. It met after repair in L2 and in the routed tile (L4).
