C10: the histogram engines' clock gates
=========================================

The skew through both levels was 74.6 ps at SS on C9 (S17), against a limit of 100 ps,
and its latest sinks were histogram registers in the south strip. Nothing in the top's
clock-tree script bounded those gated branches. The tree builder builds the trees behind
the clock gates first and then balances the gates against the tiles, coarsely. In lane 4
the engine's gate sat behind four buffers of the lane's tree, three of them BUFx4 with
edges of 40 ps, and its registers came out up to 63 ps after the tile's mean.

Fix
---

After the tree is built and balanced, the clock-tree script measures each engine at SS:
the middle of its earliest and latest clock arrival (memory included) against the mean
arrival at its tile's registers. Where that differs by more than 10 ps, the engine's gate
moves up its lane's tree to the first buffer output from which it is no longer late, a
buffer left without a load is removed, and BUFx4 lag buffers in front of the gate take up
an overshoot. The flow prints the offset of every lane before and after
(``histogram gates:`` in the clock-tree log), and ``make flat-timing`` now reports the
arrivals by branch group, so that a later placement cannot move a group unseen.

In C10 the gates of lanes 4, 7 and 11 moved (+31, +18 and +29 ps before), and no lag
buffer was needed. After the move every engine lay within 10 ps of its tile except
lane 4 at +15.3 ps, whose estimate had been +4 ps. The script does not iterate on such
a miss.

Results
-------

Flat timing, func mode, rising arrivals midway between early and late, in ps. C10a is
the tile of C10 under C9's top scripts, a trial run that isolates this change:

============================  ===================  ===================  ===================
Group, SS                     C9                   C10a                 C10
============================  ===================  ===================  ===================
tile trees                    669.8 to 704.8       666.7 to 708.7       667.4 to 706.2
strip registers               681.3 to 726.2       685.9 to 725.5       686.2 to 727.0
histogram engines             673.3 to 744.4       673.3 to 750.2       658.7 to 737.5
west block                    695.1 to 718.4       692.2 to 708.0       688.4 to 704.5
skew, registers               74.6                 83.5                 70.1
skew, with memories           74.6                 83.5                 78.8
skew at FF, with memories     40.8                 47.5                 47.0
hold at FF                    +8.3                 +4.9                 +4.5
============================  ===================  ===================  ===================

Register skew fell by 13.4 ps against the same tile. The skew with memories fell less,
since lane 11's memory clock pin moved with its gate and is now the earliest sink
(658.7 ps). The aim is the middle of each engine, so the spread inside an engine is not
bounded: lane 5's ``clear_address`` registers, behind a second gate inside the engine,
are still the latest sink at 737.5 ps, 50 ps after their tile's mean. Hold at FF stays
positive, with its worst ends at the tiles' sample pins.
