S14: whole sign-off run of the top on C8
========================================

``signoff run signoff/dfe_cluster.toml -j 14 --record`` at commit 76a77fb on the top of C8
as rebuilt in run S12, with the tile's run S12 under ``build/signoff/dfe_lane``. Started at
10:48, ended at 13:18 (2 h 30 min); 14 cores let the timing audits start an hour earlier
than in S9. Every check reported::

    PASS  lock 2/2, rebuilt 1/1, size 2/2, structure 7/7, design 14/14, equiv 6/6, rtl 6/6,
          bench 13/13, coverage 3/3, placement 4/4, gatesim 18/18, crossings 9/9, grid 7/7,
          lvs 7/7, mutants 2/2, macros 11/11, power 4/4, drc 3/3, parasitics 3/3,
          slack 36/36, corners 11/11, exceptions 3/3, clocks 16/16, constrained 19/19,
          sdc 21/21, routing 6/6, levels 1/1, goals 3/3
    FAIL  electrical  13 of 14 items passed
          fail pending/port_buffers: nothing fails under the pending row
               dfe_cluster:electrical:port_buffers: remove the row
    FAIL  ir  0 of 2 items passed
          fail drop/VDD: 4.6544 % (at most 2), 32.6 mV at g_lane[12].u_lane (992.976, 117.45)
          fail drop/VSS: 3.7646 % (at most 2), 26.4 mV at g_lane[12].u_lane (995.484, 117.45)
    figures: synth_cells=14853 power_mw=307.01 period_ns=1.2047 setup_slack_ns=0.075679
             hold_slack_ns=0.015811 timed_endpoints=33208 exceptions=9 wire_length_um=6.5919e+05
    SIGNOFF FAIL dfe_cluster (not signed off): 28 passed; failed: ir, electrical

The 16 figures were written to ``runs/signoff.csv``.

Electrical
----------

The port that failed in S9 (``ffe_valid[12]``) now has its buffer, and every port item
passes; the one failing item is the pending row kept for it, which the command asks to
remove once nothing fails under it. The row is removed.

IR drop
-------

This is the first run in which the top's drop was judged. Each tile's 18.28 mW (its own
run's figure) enters the analysis as one load on the tile instance. The node lists
(``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` of the run) show where it goes: the
whole current of a tile is drawn at one row, the middle of its supply pins
(y = 117.45 um, 65.6 um above the tile's lower edge), on each of the tile's twelve VDD
straps on M5. Every tile shows the same figure there, 26.6 to 28.8 mV on VDD, and lane 12
at the east end 32.6 mV; the top's own cells read 1 to 7 mV at the same height.

Along one strap of lane 0 (x = 77.892 um) the current is 2.27 mA at the middle row, of
which 1.58 mA goes up 2.79 um to the M6 strap at y = 120.237 um and 0.70 mA down 8.0 um
to the one at 109.437 um. With the command's resistances (M5 0.463 ohm a square, V5
11.8 ohm a cut) a 0.12 um strap has 3.86 ohm/um, so the drop splits about as:

===============================================  =========
part                                             VDD
===============================================  =========
the tile's M5 strap, middle row to the M6 strap  about 17 mV
the two V5 cuts of each strap crossing           about 8 mV
the top's M6, M7, M8 and M9 to the bumps         about 7 mV
===============================================  =========

The 0.12 um straps of the tile and the M6 straps of the top every 10.8 um are therefore
what fails, not the bumps (their feed points are those of design review item DR-7). The
fix, tried in runs S15 and S16 and taken into commit C9, widens the tile's M5 straps and
halves the pitch of the top's M6 straps.
