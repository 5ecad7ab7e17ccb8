S13: the project's own scripts on the top of C8
===============================================

``make own-checks`` at commit 76a77fb on the rebuilt tile and the top of C8 (run S12),
beside the tile's sign-off run. Every script passed, with the figures of S10:

===================  =====================================================================
script               result
===================  =====================================================================
fpcheck, both        PASS (tile utilization 58.0% at the floorplan; channels 9.936 um;
                     pins, layers, memories, scan structure)
xcheck, both         PASS (no control output unknown after reset, four-state)
scan-sim, both       PASS (every chain flushed on the final netlists)
flat-timing          setup func SS +46.2 ps; hold func FF +9.1 ps; hold shift FF +9.1 ps;
                     skew clk 92.0 ps at SS and 51.6 ps at FF (limit 100 ps), gated
                     branches and memories included; skew pclk 5.7 ps at SS
slvt-share           5,888 of 497,393 cells of 13 tiles and the top, 1.18% (limit 28%)
idle-power           idle 5.947 mW against full load 261.294 mW at TT: 2.28% (limit 15%)
===================  =====================================================================

The buffer of C8 on ``ffe_valid[12]`` changed none of these figures beyond the cell count
(497,392 to 497,393).
