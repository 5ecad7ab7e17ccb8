S10: the project's own scripts on the top of C7
===============================================

``make own-checks`` at commit 0d24f7a on the tile of L4 and the top of C7, beside the top's
whole sign-off run S9. Every script passed:

===================  =====================================================================
script               result
===================  =====================================================================
fpcheck, both        PASS (tile utilization 58.0% at the floorplan; channels, pins, layers)
xcheck, both         PASS (no control output unknown after reset, four-state)
scan-sim, both       PASS (every chain flushed on the final netlists)
flat-timing          setup func SS +46.2 ps; hold func FF +9.1 ps; hold shift FF +9.1 ps;
                     skew clk 92.0 ps at SS and 51.6 ps at FF (limit 100 ps), gated
                     branches and memories included; skew pclk 5.7 ps
slvt-share           1.18% of the cells of 13 tiles and the top (limit 28%)
idle-power           idle 5.947 mW against full load 261.294 mW at TT: 2.28% (limit 15%)
===================  =====================================================================

Against run S3c (top of C6), the grid's new M6 and M7 straps cost 3 ps of FF hold margin
in flat timing (12.1 to 9.1 ps) and widened the clock skew at SS from 90.4 to 92.0 ps.
Both extremes of the skew are still registers of the strips' histogram engines
(lane 10's sample register, lane 5's clear address), whose gated branch no rule of the
flow bounds.
