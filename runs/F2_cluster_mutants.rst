F2: mutants of the cluster
===========================

The sign-off command's mutant check on the cluster testbench at 13 lanes (23 min 30 s on
4 cores) caught 24 of the 30 mutants drawn over all modules, below the bar of 26, and
passed the 20 drawn in control logic. The design is too large for the command to prove a
survivor harmless, so every survivor counts::

    4    lane_thresholds.sv:17      'value > 11'sd128' stuck at 0 (threshold clamp)
    7    lane_tentative_slicer.sv:30  boundary_set[109] stuck at 1 in 'wide >= low'
    9    cluster_lane_slice.sv:129  reset stuck at 0 in the slice's register reset
    11   clock_gate.sv:9            histogram gate's test_enable stuck at 0
    18   dfe_lane.sv:33             '~rst_n' stuck at 1 in the root gate's enable
    24   lane_loop_resolution.sv:63 last_symbol[0] stuck at 0 in the loop's selection

Survivor 11 changes only scan shift, which the testbench holds off (scan_en is 0); the scan
flush simulation of the placed design covers that gate. Survivor 4 is a clamp that no
8-bit sample can reach past, so it is likely equivalent. The others are reachable and get
better tests in the cluster testbench; the tile's own testbench catches their copies in
the tile (29 of 30 and 20 of 20 there). The item stands in ``signoff/pending`` until the
bar is met.
