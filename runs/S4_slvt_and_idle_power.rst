S4: SLVT share and idle power
==============================

``make slvt-share`` counts SLVT cells over the routed tile and the routed top as placed at
the top (13 copies of the tile and the top's own cells, fill and taps left out)::

    tile            450 of 35,233 cells   1.28%
    top's own       279 of 40,319 cells   0.69%
    both levels   6,129 of 498,348 cells  1.23%   (limit 28%)

``make idle-power`` simulates the routed netlists at zero delay, driven through the ports
only, for 256 cycles of each state, and reads the activity into the timer at the typical
corner. 2,343,111 of 2,346,699 leaf pins take their activity from the dump, 3,432 clock pins
ahead of the clock gates take the clock's rate, and 156 are propagated. SRAM power is left
out of both states (1.68 mW idle, 30.9 mW at full load).

===========  ========  ========  =========  =======  =====
state (TT)   total mW  internal  switching  leakage  clock
===========  ========  ========  =========  =======  =====
idle         5.908     3.928     1.627      0.352    3.226
full load    260.694   142.585   117.834    0.277    30.765
===========  ========  ========  =========  =======  =====

The ratio is 2.27%, against 15% (on the top of C5; 2.28% on C4). The idle state is every lane's enable cleared and
adaptation frozen through the registers, ``ffe_valid`` low and the sample data static; the
full load is every lane valid with random data, adaptation on and the histograms counting.
Glitch power is not counted, and the figures rest on one window of uniform random data.
