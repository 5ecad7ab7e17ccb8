S4: SLVT share and idle power
==============================

``make slvt-share`` counts SLVT cells over the routed tile and the routed top as placed at
the top (13 copies of the tile and the top's own cells, fill and taps left out)::

    tile            450 of 35,233 cells   1.28%
    top's own       279 of 32,958 cells   0.85%
    both levels   6,129 of 490,987 cells  1.25%   (limit 28%)

``make idle-power`` simulates the routed netlists at zero delay, driven through the ports
only, for 256 cycles of each state, and reads the activity into the timer at the typical
corner. 2,328,373 of 2,331,977 leaf pins take their activity from the dump, 3,448 clock pins
ahead of the clock gates take the clock's rate, and 156 are propagated. SRAM power is left
out of both states (1.68 mW idle, 30.9 mW at full load).

===========  ========  ========  =========  =======  =====
state (TT)   total mW  internal  switching  leakage  clock
===========  ========  ========  =========  =======  =====
idle         5.917     3.941     1.624      0.351    3.235
full load    259.823   142.005   117.534    0.276    30.775
===========  ========  ========  =========  =======  =====

The ratio is 2.28%, against 15%. The idle state is every lane's enable cleared and
adaptation frozen through the registers, ``ffe_valid`` low and the sample data static; the
full load is every lane valid with random data, adaptation on and the histograms counting.
Glitch power is not counted, and the figures rest on one window of uniform random data.
These figures come from the top of C4, before the hold margin of C5 added 7,400 hold cells.
