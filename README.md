# Praxidike-DFE

Praxidike-DFE is the receive decision cluster of a 106.25 Gb/s PAM4 SerDes, hardened on ASAP7
at 830.08 MHz. Each lane is a reduced-branch speculative decision-feedback equalizer: a
tentative slicer names the two likeliest levels of each previous symbol, a two-branch loop
resolves all 64 samples of a beat in one cycle, a correction stage one cycle later makes
every symbol equal to a one-tap DFE's decision, and a sign-sign LMS adapts the tap, the
precursor term and the three thresholds. A lane takes 64 8-bit samples a cycle and returns
64 Gray-coded symbols six cycles later. The design has two levels: the lane tile `dfe_lane`,
placed 13 times, and the top `dfe_cluster`, which adds an APB4 register port on its own
clock, per-lane clock enables and one histogram engine with a 256x32 SRAM for each lane.

![dfe_cluster, routed](doc/images/dfe_cluster.png)

The routed top (run C6): 13 tiles above the south strip, each SRAM mirrored beside its lane's
histogram engine, the west block with the APB bridge at the left.

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS dfe_lane`, run S2). The top
is routed to GDS with setup and hold met at SS and FF (run C6); its whole sign-off run S6
passed every check that it finished, but its DRC over 396 windows of the merged GDS did not
end within the session, so the top's decks, IR drop, power and record are not yet judged by
a whole run. Flat timing across both levels passes (run S3c). Open items stand in
`signoff/pending`. Figures come from commit 4ca75ea and the runs named beside them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS, 5% OCV | 1.2047 ns | tile +55.5 ps (sign-off); both levels flat +46.2 ps | S2, S3c |
| hold at SS and FF | 0 ps | tile +13.3 ps (sign-off); both levels flat +12.1 ps at FF | S2, S3c |
| throughput | 64 symbols per lane per cycle | 64 | bench `workload`, both levels |
| cluster throughput | 768 symbols per cycle or more | 832 (13 lanes) | cluster bench `workload` |
| latency, sample in to symbol out | 9 cycles at most | 6 | bench `workload` |
| placed cells | about 450,000 | 466,878 at placement (13 x 33,575 + 30,403); 498,354 routed | C3, C6 |
| tile utilization | 58% | 58.0% at the floorplan, 58.7% routed | L2, L4 |
| tile outline | about twice as tall as wide | 66.096 x 131.220 um (1.99) | L2 |
| channels between tiles | 10 um at most | 9.936 um | C3, `make fpcheck` |
| routing layers | tile M1-M5, top M1-M7, power M8 and M9 | as set and routed | L4, C6 |
| static IR drop | tile 1.0%, top 2.0% (3% in all) | tile passes; top not yet judged | S2, S6 |
| clock skew through the hierarchy | 100 ps | 90.4 ps at SS, 48.4 ps at FF | S3c |
| SLVT share | 28% of cells at most | 1.23% | S4 |
| idle standard-cell power at TT | 15% of full load | 2.27% (5.91 of 260.69 mW) | S4 |

Runs are recorded in `runs/`: the table `runs/runs.csv`, a record for each run that decided
something, and the sign-off figures in `runs/signoff.csv`.

## Sign-off

The project's sign-off is the installed `signoff` command (version 1.6d), configured in
`signoff/` for each level next to the locked limits. Only SIGNOFF PASS counts. Short
excerpts of the reports are in the run records `runs/S1_tile_signoff.rst`,
`runs/S2_tile_signoff_pass.rst`, `runs/S5_top_signoff_first.rst` and `runs/S6_top_signoff.rst`.

| level | verdict | run |
|---|---|---|
| `dfe_lane` | SIGNOFF PASS, 27 checks | S2 |
| `dfe_cluster` | not complete: 14 checks pass (lvs and placement among them), DRC and the later checks not judged; crossings fixed after the run | S6 |

The project's own scripts cover what the command does not measure: the scan flush through
every chain (`make scan-sim`), a four-state reset simulation (`make xcheck`), the floorplan
and scan structure (`make fpcheck`), flat timing and skew across both levels
(`make flat-timing`), the SLVT share (`make slvt-share`) and the idle power ratio
(`make idle-power`). Each has a `-bad` target that shows it failing on a bad input.

## Build and test

The test command is `make ci`. It places the tile, then runs side by side the function
checks of both levels through the sign-off command (lock, design, testbench, coverage,
mutants), the tile's floorplan and scan check, its equivalence with the RTL, the four-state
reset check, the scan flush, and the early sign-off of both placed levels.

| target | does |
|---|---|
| `make place-lane`, `make place-cluster` | synthesis, floorplan and global placement |
| `make final-lane`, `make final-cluster` | clock tree, routing, extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own scripts |
| `make bench-lane`, `make bench-cluster` | the testbenches through the sign-off command |

The tools and the step that each one runs are listed in `tools/README.rst`. The documents
are in `doc/`: the specification, the interface, the design review and the integration
notes.

## Closed and open

Closed: the specification and interface, the reference model and both testbenches, the
RTL of both levels (frozen at commit 39cfb20), constraints for both modes, synthesis,
floorplans, placement, clock trees, routing and GDS of both levels, the tile's sign-off.

Open:

- The top's whole sign-off run: its DRC deck needs about 80 minutes on 8 cores, and drc,
  ir, power, timing, clocks, routing, electrical, levels and record are still to be judged
  by a whole run (run S6).
- The skew margin through both levels (9.6 ps) comes from the placement: nothing in the flow
  yet bounds the spread of the histogram engines' gated branches in the strips.
- The top's FF hold margin inside the tiles is 12 ps in flat timing, and the top carries
  about 7,400 hold cells at the tiles' sample pins.
- Mutant survivors that no short test reaches are listed in `runs/F2_cluster_mutants.rst`.
