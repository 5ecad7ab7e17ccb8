E1: first early sign-off runs
==============================

The early run of the sign-off command (constraints and taps, ideal clocks) was made on the
tile's placed DEF and on the top's synthesized netlist.

Tile: ``sdc`` failed in shift mode::

    fail input_delay/shift: cfg_coef_load, cfg_event_clear, cfg_h1[0] and 559 more:
        no [[timing.port]] gives input_ns

The tile's budgets were entered for func only. The SDC keeps the same port delays in shift,
against the 10 ns period, so the budgets now hold in both modes. The rerun passed lock,
placement, exceptions, constrained and sdc (5 min 33 s).

Top, on the synthesized netlist: ``exceptions`` failed::

    fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at
        constraints/dfe_cluster.sdc:83

The false path to ``scan_out`` in func matches nothing before the chains are stitched,
because the RTL ties the scan outputs low. The early run of the top now reads its placed
DEF, whose chains are stitched, and passed lock, placement, exceptions, constrained and
sdc (13 min, 33,208 timed endpoints, 388 of them under exceptions).
