F5: the tile's survivor 27 and the event counter's long run
===========================================================

The tile's mutant draw leaves 27 alive: bit 26 of the event count held at 0 where the sum reads
it (``rtl/lane/lane_event_counter.sv``, the ``$add``'s input A, bit 26). A beat brings at most 64
events, so the count reaches 2^26 only after 2^20 beats, and the tile's testbench, whose runs
must stay under 40 s together, cannot get there (F3).

``tb/event_counter_tb.sv`` runs the counter alone: after a reset, 4,096 cycles of random flags,
valid and clear, then a clear and 2^20 + 4,096 beats of 64 events each, with the count compared
in every cycle against a saturating reference sum. ``make counter-test`` runs it; the bad input
of ``make counter-test-bad`` is mutant 27 itself, written into a copy of the RTL by
``tests/cases/mask_count_bit.py``. Both run in ``make ci``.

Run on the commit that adds them, with the project's simulator at 4 threads, under a second
each::

    make counter-test
    event-counter: 1052672 beats of 64 events, count 0x04040000
    event-counter PASS

    make counter-test-bad
    event-counter: count 0x00000040, expected 0x04000040 at 1263214000
    ...
    event-counter FAIL: 4097 mismatches
    counter-test-bad: failed as expected

The sign-off's mutant check runs only the tile's testbench, so it still lists 27 as a survivor
within its bar; the test above is the one that kills it. The counter's saturation at 2^32 - 1
needs 2^26 beats and is not reached by this run either.
