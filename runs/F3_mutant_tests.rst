F3: survivors of the mutant draws
=================================

The six survivors of the cluster draw in F2 were judged against the cluster testbench as it
now stands, and the tile's survivor against the tile testbench. The draw is the same in both
records (each expression keeps its number), but F2 was recorded at commit 252476b, before
commit 688ad5e added the speculation run and the lane fields beyond LANES. The top's whole run
S19 (commit efc9701, with the bench of 84871fd) already caught three of the six, and the other
three change no output. No test was added, and the bench time is unchanged.

======================  ========  ======================================
draw                    F2        S19, and the tile's run of this record
======================  ========  ======================================
cluster, all modules    24 of 30  27 of 30 (bar 26)
cluster, control logic  bar met   17 of 20 (bar 14)
tile, all modules       29 of 30  29 of 30 (bar 26)
tile, control logic     20 of 20  20 of 20 (bar 14)
======================  ========  ======================================

Method
------

Each mutation was applied by hand to a copy of the RTL in the build area, limited to the drawn
lane and bit through a parameter that exists only in the copy. The drawn instance was read off
the sign-off's mutated netlist where its report names only a signal. The nine cluster runs
listed in the design description were made with the simulator on every copy and on an
unmodified copy in four states. The failing runs and the runs of ``speculation``, ``workload``
and ``lanes_off`` were repeated in two states from a random start, as the sign-off's simulator
starts. The unmodified copy passed all nine runs in both modes.

Cluster survivors of F2
-----------------------

======  ===========================================================  =============================  ========================
mutant  change                                                       test that kills it             how shown
======  ===========================================================  =============================  ========================
4       clamp above +128 removed, lane 0, low boundary at level -1   none, equivalent               width argument and proof
7       ``boundary_set[109]`` stuck at 1, lane 3, sample 31          ``speculation``, ``workload``  hand mutation, S19
9       the slice's reset of ``lane_en`` stuck at 0, lane 7          ``lanes_off``, both seeds      hand mutation, S19
11      histogram gate's test enable stuck at 0                      none, scan shift only          scan flush simulation
18      ``~rst_n`` stuck at 1 in the root gate's enable, lane 2      none, equivalent in the top    argument, nine runs pass
24      ``last_symbol[0]`` stuck at 0 in ``take_upper[24]``, lane 7  ``speculation``                hand mutation, S19
======  ===========================================================  =============================  ========================

Mutants 7 and 24 change only which samples count as speculation misses, and the event
counters show it::

    7   speculation  lane 3 EVENTS reads 0x000000ba, expected 0x000000b8
    7   workload     lane 3 EVENTS reads 0x00000485, expected 0x00000486
    24  speculation  lane 7 EVENTS reads 0x000000b9, expected 0x000000b8

Mutant 9 leaves ``lane_en`` as it was before a reset. In four states the lane starts unknown
and every run but ``workload`` fails at once. From a random start it shows in ``lanes_off``,
which stops every lane and then resets the top, after which lane 7 must take beats again::

    9   lanes_off    lane 7: the beat captured at cycle 3638 was lost

Mutant 4 is the upper clamp of ``boundary_low - pre``. Both thresholds are at most +127, so
``boundary_low`` is at most +127 and the sum at most 127 + 128 = 255. A value from 129 to 255
keeps its sign in the 9-bit field, so it stays above every sample (+127 at most) just as +128
does, and the slicer reads a boundary only in ``wide >= boundary``. A SAT proof in Yosys
confirmed it: two copies of the threshold block, one with the clamp removed at that place,
give the same raw and branch sets and the same result of ``wide >= boundary`` for every
boundary copy and every sample, two cycles after any inputs. Since the sets have no reset and
load every edge, two cycles cover every reachable state. The same proof fails when the change
is put at level +3, where ``boundary_low + 3 * pre`` reaches 508. That variant is reachable,
and on lane 0 the bench catches it in ``coefficients +seed=2`` (h1 = -128, pre = +127).

Mutant 18 keeps the tile's clock running while ``tile_clk_en`` is low. In the top a tile never
sees a beat then, because ``lane_en`` high implies ``tile_clk_en`` high, and the slice lets
eight more edges pass after ``lane_en`` falls, by which time every valid flag in the tile is
low (the last LMS update lands at the seventh). On an extra edge the registers qualified by a
valid, a load or a clear hold their values, and the others (stage data, thresholds, LMS signs)
are loaded again before the next beat reads them. A beat enters the first stage at the first
open edge after ``lane_en`` rises, and the thresholds are refreshed at that same edge. The
opposite change (stuck at 0) also passes all nine runs, because the slice's reset and the
tile's reset come from one stage and the slice reset raises ``tile_clk_en`` one edge into the
reset. The term matters only for the tile used alone. There the tile testbench's
``clock_enable`` run resets a stopped tile and offers beats to it, and it fails with either
change applied by hand. This is an argument, not a proof, because the top is too large for
the sign-off's proof to finish.

Other survivors
---------------

The control draw of S19 left 91, 98 and 106, which also change no output:

- 91 forces ``write_pending`` in ``bin_done = write_pending && bus_cycle``. Both registers load
  from ``bus_read`` at the same edge and reset together, so ``bus_cycle`` implies
  ``write_pending``.
- 98 enables the histogram RAM for a read in every idle cycle. The read data is used only in
  the cycle after a real read, when ``write_pending`` is high.
- 106 forces ``draining`` to 0 in the false arm of ``if (draining)``, which is taken only when
  ``draining`` is already 0. The same condition is caught where it selects the arm (101).

The tile's survivor 27 is bit 26 of the event counter in its own sum. It needs at least 2^26
events, and a beat carries at most 64, so at least 2^20 beats (1.26 ms at the 1.2047 ns
period). The tile's ten runs take 16,363 cycles together, so a test that reaches it would
be 64 times the whole tile bench, about 21 s at the speed of the sign-off's bench runs
against the 40 s that all runs together may take. It stays a survivor within the bar.

Runs
----

The benches were run again through the sign-off command on the unchanged sources::

    signoff run signoff/dfe_cluster.toml -j 4 --only lock,design,bench
    PASS  bench        13 of 13 items passed, 129 s
    signoff run signoff/dfe_lane.toml -j 4 --only lock,design,bench,mutants
    PASS  bench        13 of 13 items passed, 45 s
    PASS  mutants      2 of 2 items passed, 153 s

The cluster's mutant check was not run again: it needs about 14 GB for each process. The
equivalence of 18, 91, 98 and 106 rests on the arguments above and was not proved.
