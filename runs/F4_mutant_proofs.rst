F4: equivalence proofs of the mutant survivors
==============================================

F3 judged the cluster's survivors 91, 98 and 106 harmless by argument only, and the proof of 4
was made in a scratch folder with no script in the repository. F4 turns all four into proofs
that ``make mutant-proofs`` makes from committed files (``tests/proofs/``), and gives each a
control that the same proof must reject. It runs in ``make ci``.

Method
------

For each survivor, ``tests/proofs/mutant_proofs.py`` writes two copies of the module from the
RTL as it stands: copy a, and copy b with the mutant's change as the sign-off's mutant list
states it (``mutants/mutants.csv`` of the top's sign-off). Each edit must match the RTL
exactly once, so a change in the RTL stops the script instead of proving something else. A
miter compares the copies, and Yosys's SAT solver proves that its ``differ`` output never
rises:

- 4 (``lane_thresholds``): the boundary and branch sets load from the inputs at every edge and
  have no reset, so after one edge every register is a function of the inputs. The proof is
  bounded at two steps from any state, which covers every state. The boundaries are compared
  through ``wide >= boundary`` for every sample, as the slicer reads them; the raw and branch
  sets bit for bit.
- 91 and 98 (``cluster_hist_engine``): temporal induction from a start of zeros. Every
  register of the engine sits behind its clock gate, and the gate passes an edge exactly when
  its enable or test enable is high at that edge, so the copies model each of those registers
  as a register of the free clock with that enable. The SRAM's ports are brought out, and the
  miter stands in for the two SRAMs: an edge with a read loads one free value into both copies
  when both read one address at that edge, and values of their own otherwise; any other edge
  with the gate open loads a free value of the copy's own. That allows every value that the
  real SRAMs can return as long as both have been written alike, and the property includes
  that every write (enable, address, data) is the same in both copies. The slice reads
  ``bin_rdata`` only in a cycle with ``bin_done``, so read data is compared there; ``clearing``
  and ``bin_done`` are compared in every cycle. ``scan_en`` is a free input.
- 106 (``cluster_lane_slice``): temporal induction from a start of zeros, every output
  compared in every cycle.

In 91, 98 and 106 the miter also compares the copies' registers, brought out on a port of the
copy (``state_o``), which makes the property inductive: without it the induction did not close
within 40 steps for 106, since a status register that no output shows in the window may differ.
That property is stronger than equal outputs, and the mutants keep it.

Each control is a change next to the survivor that changes the outputs; its proof must find a
counterexample from the start state:

=======  ===============================================================  ===========================================================
mutant   change, as the sign-off lists it                                  control
=======  ===============================================================  ===========================================================
4        ``value > 11'sd128`` stuck at 0, low boundary of level -1         the same change at level +3
91       ``write_pending`` stuck at 1 in ``write_pending && bus_cycle``     ``bus_cycle`` stuck at 1 in the same term
98       ``update_read`` stuck at 1 in the SRAM's chip enable               ``update_read`` stuck at 0 there, so updates read nothing
106      ``draining`` stuck at 0 in the false arm of ``if (draining)``      the condition stuck at 0, so ``draining`` is never cleared
=======  ===============================================================  ===========================================================

Run
---

``make mutant-proofs`` on the commit that adds the scripts (the RTL is unchanged since 39cfb20),
with Yosys 0.69, single-threaded, 70 s in all::

    PASS  mutant_4     proved     (expected proved)
    PASS  control_4    failed     (expected failed)
    PASS  mutant_91    proved     (expected proved)   induction length 2
    PASS  control_91   failed     (expected failed)   counterexample at step 3
    PASS  mutant_98    proved     (expected proved)   induction length 2
    PASS  control_98   failed     (expected failed)   counterexample at step 3
    PASS  mutant_106   proved     (expected proved)   induction length 1
    PASS  control_106  failed     (expected failed)   counterexample at step 20
    PASS

Each proof is of one module with free inputs, so it holds for every lane's copy of that
module, in whatever context.

What stays
----------

- 18 (the tile's root clock gate kept open by ``~rst_n`` stuck at 1, lane 2) still rests on
  F3's argument. The proof needs the whole tile twice, with the top's slice around it, which
  was not attempted.
- The tile's 27 (bit 26 of the event counter's sum) needs at least 2^20 beats, as F3 states;
  run F5 kills it with a long run of the counter alone.
- The proofs model the clock gate as an enable and the SRAM by free values; both models are
  stated above and in the scripts, and neither was proved against the kit's cells.
