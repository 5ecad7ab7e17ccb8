F7: make ci with both tops
==========================

``make ci`` ran from a clean worktree of commit ee284e9 with an empty HOME, through the
repository's CI script, from 09:12:01 to 09:37:59 (1,558 s) and passed. Beside it ran the
derivative's timing audit of run S25b (one timing process) and, from 09:22 to 09:31, the own
scripts on S25's build, so the time is an upper bound for an idle machine. On commit 02fd1a4,
with the 13-lane top alone, it took 1,087 s.

The function checks ran as ``make ci`` now orders them: the tile's and the 13-lane top's side by
side, then the derivative's lock, design description, testbench and coverage, after the 13-lane
top's mutant check had ended::

    PASS  mutants      2 of 2 items passed, 1259 s           (13 lanes)
    SIGNOFF PARTIAL dfe_cluster (not signed off): 4 passed
    PASS  design       14 of 14 items passed, 9 s             (16 lanes)
    PASS  bench        13 of 13 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 267 s
    SIGNOFF PARTIAL dfe_cluster16 (not signed off): 3 passed

The 13-lane draw, now with the extended coefficients runs, caught 27 of 30 and 17 of 20, with
the survivors of F2 that F3 and F4 answer (4, 11, 18, 91, 98, 106). The lock check is not
applicable in a worktree that does not lie beside the locked limits.

Memory was sampled every 10 s as the sum of the resident sets of the processes working in the
CI worktree. It peaked at 33.5 GB at 09:24, during the 13-lane top's mutant check, while the
machine as a whole used 41.9 GB with the other two jobs. The derivative's mutant check, which
alone holds up to about 42 GB (F6), does not run in CI.
