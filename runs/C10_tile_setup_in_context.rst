C10: the tile's setup in the chip's context
=============================================

On C9 the tile signed off with +41.8 ps of setup (S18) and read +26.4 ps in its own
timing, while flat timing across both levels read +10.5 ps inside lane 7 (S17), on the
path from the branch bank's ``pair_codes_out[22]`` to the loop resolution's
``event_flags[15]``. A tile whose sign-off shows 31 ps more than the chip leaves it is
no hand-off to build on, so the difference was taken apart before anything was changed.

Cause
-----

Run S21 timed that path with the layout tool's timer on the C9 databases at SS, once
in the tile alone under its own constraints and once in the flat top
(``tools/context_timing.tcl``):

==========================================  ==============  ==============
Figure                                      tile alone      flat, lane 7
==========================================  ==============  ==============
slew at the tile's ``clk`` pin              23.6 ps         9.9 ps
launch after capture, after CRPR            13.2 ps         13.3 ps
data path, launch pin to ``D``              1,099.6 ps      1,122.9 ps
slack on the path                           +33.8 ps        +10.5 ps
worst setup, reconvergent allowance off     +34.0 ps        +34.0 ps
==========================================  ==============  ==============

The clock edge that the top delivers is sharper than the BUFx2 that the tile's
constraints assume, and the skew inside the tile is the same in both. The whole
difference lies in the data path, gate by gate from the eighth cell on. Each of those
cells has an input that carries the same signal as another of its inputs, and the timer
adds an allowance for such inputs switching together (2.5 ps on ``_46081_``, 8.7 ps on
``_46096_``) wherever their arrival windows overlap. In the chip the 5% derate acts on
about 530 ps of the top's clock tree ahead of the tile's pin, which widens every window
inside the tile, so the allowance applies there and not in the tile alone. With it off,
both read exactly +34.0 ps. Sign-off read +41.8 ps on the same tile, so its timer adds no
such term.

No constraint of the tile carries this. The top's insertion written as a clock source
latency with early and late values (476.7 and 545.5 ps at SS) left the windows as they
were, since the timer credits source latency as common to launch and capture (+33.8 ps
again). The clock pin's transition in the chip is sharper than the tile's driver, so
the BUFx2 stays, as the harsher case.

Fix
---

The tile's flow carries the allowance as margin. Its repairs after the clock tree and
after global routing aim at 45 ps of setup instead of 20: 20 for what sign-off's
extraction may read, as before, and 25 for the allowance, which was 23.3 ps on the worst
path. The supply straps of C9 stay as they are. The margin gave back more than the
20 ps that their M5 tracks had taken, and the drop at the top (1.65% of 2%) leaves
little room for narrower straps, which were not tried.

Results
-------

=================================================  ===========  ===========
Figure                                             C9           C10
=================================================  ===========  ===========
tile setup, own timing after routing (ECO survey)  +26.4 ps     +54.0 ps
tile hold, own timing after routing                +13.8 ps     +14.2 ps
tile cells / cell area                             35,420 /     35,505 /
                                                   4,981.2 um2  4,994.3 um2
tile setup / hold at sign-off                      +41.8 ps /   +57.6 ps /
                                                   +13.3 ps     +13.7 ps
flat setup, func SS                                +10.5 ps     +53.9 ps
flat hold, func FF                                 +8.3 ps      +4.5 ps
=================================================  ===========  ===========

C10 is commit 061685b with the histogram gates of b89a7b6 (see the record on the
histogram clock gates); the C9 figures are S17's and S18's, the C10 figures come from
the flow's reports and ``make flat-timing`` on the rebuilt levels, and the tile's
sign-off on C10 is S22 (SIGNOFF PASS dfe_lane, not recorded; the release run records it). Flat hold at FF fell at the tiles' sample pins, where the top's
hold cells changed with the new tile views (see the record on the sample hold cells).
