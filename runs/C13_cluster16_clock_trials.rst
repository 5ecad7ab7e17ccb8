C13: the derivative's hold cells and engine spread, three clock trials
======================================================================

C12 left two things open in the clock distribution of ``dfe_cluster16``: 16,433 hold delay cells
at the tiles' sample pins, 2.8 times the 13-lane top's, and a skew through the hierarchy of
94.5 ps at SS against the limit of 100 ps, set by the histogram engines' gated branches. Three
trials ran from C12's placement (its synthesis, floorplan and ``3_place.odb`` copied into a trial
folder), each as one layout from the clock tree to the final stage at the pinned thread counts,
then ``make sample-cells`` and ``make flat-timing`` on the result. The sign-off was not run on
them.

The settings
------------

``CLOCK_STRIP_LAG`` (an existing setting, 0 in both tops) is the lag that each strip's mean clock
arrival must keep behind its tile's at FF before lag buffers go in front of the strip's branches.

``CLOCK_GATE_LEVELS`` (new, 0 in both tops) builds the gated trees one nesting level a call,
innermost first. Each histogram engine's gate drives two gates of its own, which synthesis
inferred for the engine's counters. In one call the tree builder took those inner gates as plain
sinks: in C12's lane 2, for example, the memory hangs two buffers below the engine's gate, its
plain registers three, and the registers behind an inner gate four buffers and the inner gate
below it; flat timing puts the engines' clock pins at 725.0 to 819.5 ps at SS. Built inner level
first, the outer call sees the inner trees' delay, as the root call already sees every gate's:
in C13b lane 2's memory, plain registers and inner-gated registers all sit three buffers below
the engine's gate, the last behind their inner gate.

With both settings at 0 the clock script makes the same calls as before. After the change the
derivative was rebuilt from synthesis (``make final-cluster TOP=dfe_cluster16``) and its DEF and
GDS kept C12's digests; the 13-lane top was rebuilt the same way and ``make layout-digests-check``
passed on both levels of release 1.0.

Results
-------

The trials ran on a working tree whose files equal commit cb72ac7. Trial commands: ``make -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_cluster16/config.mk
OUT=build/exp16X`` with the settings below and the target ``build/exp16X/layout/6_final.odb``,
then ``make sample-cells flat-timing TOP=exp16X``. Skew is the flat figure with the memories;
hold is flat timing's worst in func.

=====================  ============  ==============  ============  ============  ============
Layout                 Delay cells   Skew SS : FF    Setup SS      Hold SS       Hold FF
=====================  ============  ==============  ============  ============  ============
C12 (as released)      16,433        94.5 : 59.2     +53.9         \-            +13.6
C13a lag 15            4,526         116.2 : 71.3    +53.9         +29.4         -6.4
C13b gate levels       14,982        69.5 : 38.4     +53.9         +33.5         +9.8
C13c both              5,771         84.6 : 48.5     +53.9         +28.0         -6.1
=====================  ============  ==============  ============  ============  ============

By branch group at SS, C13b puts the histogram engines' pins at 737.6 to 796.5 ps (spread 58.9;
94.5 in C12) and the tile trees at 735.9 to 765.1 ps. In the layout's own report, timed with the
tile's views, C13b's worst setup falls from 115.4 ps to 72.4 ps (a histogram sample register of
lane 15) and its worst hold from 9.2 ps to 7.3 ps.

Why the lag does not serve
--------------------------

The lag cuts the delay cells because the sign-off times the sample ports from the mean clock
arrival at the top's own registers: with the tiles as views, those are the strips, the engines
and the west block, and a strip that trails its tile moves the ports' launch later. Flat timing
counts the mean over every register of the cluster, and 65,136 of its 69,257 clock pins are the
tiles' own; the lag barely moves it. With the cells gone, the sample paths miss hold by up to
6.4 ps at FF (C13a) and 6.1 ps (C13c) in flat timing, for example ``ffe_data[2795]`` into lane 5's
input stage: launched at 450.8 ps, with one delay cell of 43 ps, against the capturing register's
clock at 521.1 ps. The 16,433 cells are what the cluster needs once the longer clock path's derate
counts on both sides; the lag would only move them out of the sign-off's sight. The derivative
keeps ``CLOCK_STRIP_LAG`` at 0.

Gate levels
-----------

C13b takes 25 ps off the skew and leaves hold positive in flat timing, at the cost of 43 ps of
setup margin in the layout's report. It changes the derivative's layout, so it needs a whole
sign-off of its own; the release run S26 was already under way on C12's settings. The setting
stays at 0 in both tops, and the trial is recorded for the derivative's next build.
