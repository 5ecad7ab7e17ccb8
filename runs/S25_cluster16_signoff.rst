S25: the 16-lane derivative's sign-off
======================================

``make signoff16 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` ran once, uninterrupted, on a fresh
clone of commit 931d375 beside the locked limits, with an empty build folder, from 05:25:06 to
09:11:04 (13,558 s). It built the tile and the 16-lane top from synthesis to GDS in 5 minutes,
signed the tile off, and ended the derivative's sign-off in SIGNOFF FAIL: four timing checks
could not finish. Every other check of the derivative passed.

The tile
--------

The tile's run repeated run S24 figure for figure::

    figures: ... die_area_um2=8673.1 ... power_mw=18.282 period_ns=1.2047 setup_slack_ns=0.057624
             hold_slack_ns=0.013745 timed_endpoints=16730
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The derivative
--------------

::

    PASS  mutants      2 of 2 items passed, 1423 s
    PASS  grid         7 of 7 items passed, 1496 s
    PASS  slack        36 of 36 items passed, 3675 s
    PASS  lvs          7 of 7 items passed, 3875 s
    PASS  drc          3 of 3 items passed, 5484 s
    PASS  ir           2 of 2 items passed, 7868 s
    ERROR sdc          0 of 1 items passed, 11450 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 11450 s
    ERROR clocks       0 of 1 items passed, 11450 s
    ERROR constrained  0 of 1 items passed, 11450 s
    PASS  routing      6 of 6 items passed, 12362 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL dfe_cluster16 (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions

==================================  ===========================================================
Figure                              ``dfe_cluster16``
==================================  ===========================================================
setup at SS                         +96.6 ps (``ffe_data[1199]`` to a lane 2 histogram register)
hold at FF                          +15.3 ps
static drop                         1.34% on VDD, 1.41% on VSS (limit 2%), at lanes 11 and 10
power at full load                  378.59 mW, the tiles by their own runs, SRAMs at 2 mW each
die                                 1,258.704 x 187.380 um, 235,856 um2 (goal 238,200 um2)
cells of the top's own logic        18,155 synthesized (34,000 planned), 55,585 placed
throughput, latency                 1,024 symbols per cycle, 6 cycles
coverage                            99.75% of lines, 98.82% of branches
mutants                             26 of 30 caught (bar 26), 17 of 20 in control (bar 14)
==================================  ===========================================================

The four failed checks share one run, the audit of the func constraints at SS. It began at
06:49 and was stopped at 07:49, still writing its table, by the 60-minute time-out. At 13 lanes
the same audit took 39 minutes (run S24). It ran here beside the drop and design-rule checks,
and the 16-lane top has 25% more endpoints.

The design-rule deck ran on 479 of the die's 2,394 windows, drawn by the sign-off, and found
nothing in the rules it judges. It leaves 359,437 markers in 16 rules that stock blocks break
too unjudged (293,018 in 15 rules on 396 of 1,976 windows at 13 lanes, S24). The SRAMs are
taken as their LEF pins there.

The mutant check's analysis of survivors, which looks for differences that no output uses,
was stopped by the kernel when memory ran out (its Yosys process held 20 GB), so the check
counted every survivor and still met both bars. The seven survivors are run F6's.

Fix
---

The derivative's configuration sets ``patience = 6``, which doubles every time-out (commit
ee284e9). Run S25b started the four checks again on this run's build at 09:11, with that
configuration and an output folder of its own (``signoff run signoff/dfe_cluster16.toml -j 4
--only clocks,sdc,constrained,exceptions --out build/s25b_timing``). It rebuilt the netlist and
parasitics that the checks read first, ran the SS timing from 09:36 and began the audit at
09:47. It was stopped at 10:04, at the end of the session, so it gave no verdict. In those 17
minutes the audit wrote 6.4 MB of its table, where S25's had written 8.5 MB when its time-out
stopped it after 60 minutes beside the other checks. A whole run with the fix is still to be
made.

Own scripts
-----------

``make signoff16`` stops at the failed sign-off, so its own scripts did not run in S25. Run S25c
ran ``make own-checks TOP=dfe_cluster16`` afterwards on S25's build, in a clone of commit
ee284e9, whose own scripts are those of 931d375 (551 s). Every script passed, each with the
lane count it read::

    info  lanes                    16, one for each ffe_valid port                       (fpcheck)
    xcheck: 16 lanes
    scan-sim: 17 chains, one through each of 16 lanes and one in the top
    PASS  setup func SS              WNS 53.9 ps, TNS 0.0 ps
    PASS  hold func FF               WNS 13.6 ps, TNS 0.0 ps
    PASS  skew clk with memories     94.5 ps over 69257 pins (limit 100 ps)
    PASS  skew clk registers         83.5 ps over 69241 pins (limit 100 ps)
    PASS  slvt both levels   13561 of 623665 cells of 16 tiles and the top, 2.17% (limit 28%)
    PASS  idle ratio             0.0227 (2.27%), limit 0.1500

The figures equal those of layout C12 in the main checkout, whose DEF and GDS have the same
SHA-256 as S25's.

Release 1.0 and the hand-off views
----------------------------------

In the same clone the driver then ran ``make final-cluster`` and ``make layout-digests-check``
for release 1.0 (232 s). Both levels' DEF and GDS matched the reference digests of run R1.
``make handoff handoff-readback`` then built the 13-lane top's views (188 s), which read
back as in S24 (setup +179.3 ps at SS, hold +24.2 ps at FF).

The derivative's hand-off views were built from this run's layouts by the hand-off rules of
commit 2e2ca7b, in a clone whose build folder held copies of them
(``make handoff handoff-readback handoff-name-bad TOP=dfe_cluster16``, 297 s). Every view names
the cell ``dfe_cluster16``, and each name check failed on a view left under the old name. Read
back around a one-instance wrapper at the mean clock arrival::

    ss arrival: setup wns 162.2 tns 0.0, hold wns 49.4 tns 0.0
    ff arrival: setup wns 427.2 tns 0.0, hold wns 16.6 tns 0.0
