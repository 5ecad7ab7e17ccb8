F8: the derivative's mutant check on the extended testbench
===========================================================

Run F6 showed the extended coefficients runs killing the 16-lane draw's survivor 27 by that
mutant's own run only. F8 repeats the sign-off's mutant check on commit a222743, whose
testbench holds the extension (``make function-cluster TOP=dfe_cluster16
FUNCTION_CHECKS=lock,mutants``, 09:39 to 10:03, 1,471 s at ``-j 4``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1465 s
            note: survivors were not tried for differences that no output uses: the design is too large
    all      27 of 30 caught (at least 85%)
    control  17 of 20 caught (at least 70%)

The survivors are F6's less 27: 4, 12 and 18 over all modules, 91, 100 and 106 in control
logic, each answered as F6 gives. The draw is the same as S25's.

Beside it ran only the derivative's timing rerun S25b, a 3 GB process. The machine used at most
44.8 GB, and the largest single process held 23.8 GB. The sign-off skipped its analysis of
survivors here as too large, where in S25 it started that analysis and the kernel stopped it.
