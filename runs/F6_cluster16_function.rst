F6: function of the 16-lane derivative
======================================

The derivative ``dfe_cluster16`` is the top ``dfe_cluster`` with ``cluster_config_pkg::LANES``
at 16, and the cluster testbench reads the same constant, so its nine runs cover all 16 lanes.
This record gives the sign-off's function checks on it (design description, testbench, coverage
and mutants) and how each survivor of its mutant draw is answered. The RTL is unchanged.

Runs
----

======  =======================================  =========  ===========  =========================
run     command                                  wall time  peak memory  verdict
======  =======================================  =========  ===========  =========================
1       bench-cluster, 16 lanes (copy)           2 min 57   3.1 GB       PARTIAL, 3 of 3 passed
2       function-cluster, 16 lanes (copy)        24 min 28  23.8 GB      PARTIAL, 5 of 5 passed
3       ``make bench-cluster`` (13 lanes)        2 min 34   2.6 GB       PARTIAL, 3 of 3 passed
4       ``make mutant-proofs``                   57 s       0.2 GB       PASS
5       ``make function-cluster TOP=...16``      9 min      (stopped)    bench, coverage passed
======  =======================================  =========  ===========  =========================

Peak memory is the largest single process that ``/usr/bin/time -v`` reports (a Yosys proof of
the mutant check). The mutant check runs up to four processes, and the sum over the sign-off's
processes, sampled every 5 s from its tenth minute, reached 42 GB in run 2, so no other heavy
job may run beside it on this machine. Runs 2 and 5 used ``-j 4`` while other layout jobs ran,
which explains the wall time above the 18 minutes of the 13-lane top. Run 5 was stopped in its
mutant check, after its bench and coverage had passed, when a whole sign-off of the derivative
started beside it and free memory fell to 4 GB; its mutant figures were not obtained.

Runs 1 and 2 were made with the testbench before this record's change (run 1 also before the
registers run's line below). They ran the make targets' sign-off commands on a copy of the
configuration that left out ``signoff/dfe_cluster16.sources.toml``, which did not exist yet (the
function checks do not read it). Run 5 is the same make target on commit ca32c84, which holds
this record's testbench, with the configuration as committed.

Testbench
---------

At 16 lanes the registers run no longer has a lane field that names no lane, because the 4-bit
field reaches only 0 to 15. The loops over ``LANES`` to 15 run no iteration, and the run now
prints so::

    registers: missing_lane_test not run, since at 16 lanes every value of the 4-bit lane field names a lane

At 13 lanes the line is not printed and the three missing fields are tested as before. The
bridge's ``lane_missing`` is therefore constant at 16 lanes.

The testbench's nine runs took 7.72 s together at 16 lanes before the change (run 1), 11.53 s
after it (run 5, a loaded machine) and 8.20 s at 13 lanes after it (run 3). These are the
sign-off's ``rtl_simulation_s``, or the sum of the runs' own wall times where run 5 left no
report. All are within the 40 s that all runs may take together and the 20 s that the design
description states.

Coverage
--------

Coverage passed at 16 lanes without an exclusion, so ``signoff/dfe_cluster16.toml`` is
unchanged. The constant ``lane_missing`` sits in a continuous assignment, which has no branch of
its own, and its one line is reached::

    lines      99.753 % (at least 90), 404 of 405 covered; not rtl/top/cluster_bus_master.sv:78
    branches   98.817 % (at least 90), 167 of 169 covered; not rtl/lane/lane_event_counter.sv:28 (cond_then),
               rtl/top/cluster_bus_master.sv:78 (case)
    note: 3 points in constant functions, or in code that constants switch off, are not counted

The two points not reached are the same as at 13 lanes: the event counter's saturation and the
bus master's default state. Run 5 left the same two points with the extended testbench.

Mutants
-------

The draw at 16 lanes has 43 of its 50 mutants in common with the 13-lane draw, up to the lane
that each names, but only 19 keep their number. The lane-field comparison of the bridge was not
drawn. The sign-off's proof of survivors did not run, because the design is too large, so every
survivor counts.

======================  ========  ================  ===============
draw                    run 2     with ca32c84      bar
======================  ========  ================  ===============
all modules             26 of 30  27 of 30          26 of 30 (85%)
control logic           17 of 20  17 of 20          14 of 20 (70%)
======================  ========  ================  ===============

The figures with ca32c84 are run 2's with survivor 27 killed as shown below; the sign-off's
mutant check was not repeated on that commit here; run F8 repeated it on a later commit with the
same testbench and caught 27 of 30.

Run 2 left seven survivors. Six are mutants of the 13-lane draw under the same or a new number,
and their answers do not depend on the lane count, since each rests on one module with free
inputs or on one slice and its tile:

======  =======  =========================================================  ==================================
mutant  13-lane  change                                                     answer
======  =======  =========================================================  ==================================
4       4        ``value > 11'sd128`` stuck at 0, lane 0's thresholds       equivalent, proof ``mutant_4``
12      11       histogram gate's ``test_enable`` stuck at 0, lane 7        scan shift only (F2)
18      18       ``~rst_n`` stuck at 1 in the root gate's enable, lane 2    equivalent in the top, argument (F3)
27      (new)    bit 4 of the shifted vote stuck at 0, lane 14's LMS sum    killed by ``coefficients``
91      91       ``write_pending`` stuck at 1 in ``bin_done``, lane 9       equivalent, proof ``mutant_91``
100     98       ``update_read`` stuck at 1 in the SRAM's enable, lane 4    equivalent, proof ``mutant_98``
106     106      ``draining`` stuck at 0 in its false arm, lane 0           equivalent, proof ``mutant_106``
======  =======  =========================================================  ==================================

The proofs of F4 are of the modules ``lane_thresholds``, ``cluster_hist_engine`` and
``cluster_lane_slice`` alone, none of which has a lane-count parameter, and they hold for every
lane's copy. Run 4 repeated them on the unchanged RTL, with their controls::

    PASS  mutant_4     proved     (expected proved)
    PASS  control_4    failed     (expected failed)
    PASS  mutant_91    proved     (expected proved)
    PASS  control_91   failed     (expected failed)
    PASS  mutant_98    proved     (expected proved)
    PASS  control_98   failed     (expected failed)
    PASS  mutant_106   proved     (expected proved)
    PASS  control_106  failed     (expected failed)
    PASS

No new survivor leaves every output unchanged, so no proof was added.

Survivor 27 is new because lane 14 exists only at 16 lanes. The LMS update adds the vote shifted
left by the step, and the mutant drops bit 4 of that addend. The workload adapts every lane at
step 4 + lane mod 3, which gives lane 14 step 6, where bit 4 of the addend is always 0. The
coefficients runs read back the adapted values of three lanes only, at steps 0, 7 and 3. Those
runs now end with every lane adapting at step lane mod 4 for 300 cycles from quiet traffic,
after which each lane's coefficients, thresholds and event count are read back against the
model. The testbench that run 5 built on ca32c84 with the sign-off's mutated netlist
(``mutants/bench0``) was run as ``mutants/runs/27.log.cmd`` runs it, with the mutant's plusarg.
Both coefficients runs fail with the mutant on and pass without it, and the workload passes in
both::

    coefficients          lane 14: symbols of the beat captured at cycle 3936 differ from sample 59 on (got 10, expected 11)
    coefficients +seed=2  lane 14: symbols of the beat captured at cycle 3796 differ from sample 17 on (got 10, expected 11)

The changed threshold moves lane 14's decisions before the read-back is reached.

What stays
----------

- 12 changes only scan shift, which the testbench holds off. At 13 lanes the scan flush
  simulation of the placed top covers it; that simulation of the 16-lane layout is not part of
  this record.
- 18 rests on F3's argument; it was not proved at either lane count.
- The sign-off's mutant check on ca32c84 was stopped (run 5), so 27 of 30 is inferred from
  run 2 and the runs of mutant 27, and the check must be repeated in the derivative's sign-off.
- The 16-lane bench ran only in the sign-off's simulator. Gate-level runs of its netlists were
  not made.
