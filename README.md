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

The routed top (run C9): 13 tiles above the south strip, each SRAM mirrored beside its lane's
histogram engine, the west block with the APB bridge at the left.

<img src="doc/images/dfe_lane.png" alt="dfe_lane, routed" width="200" align="right">

The routed tile (run C9, right): 66.096 x 131.220 um, sample inputs along the south edge,
symbol outputs along the north edge, clock and configuration on the west.

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS dfe_lane`, run S18, on the
layout that the flow now builds). The top's whole sign-off run S14 on C8 passed 28 checks and
failed the static drop (4.65% against 2%), which the analysis draws through each tile's
narrow M5 straps. C9 widens those straps and doubles the top's M6 straps: on C9 the drop is
1.65% (runs S16, S19), and lvs, drc, slack, power and 19 other checks pass (runs S19, S20); the timing audits, routing, levels and record were not reached on C9 before the session's close. Flat timing across both levels, skew, the SLVT share and the idle
power pass (run S17). Figures come from commit efc9701 (layouts of C9; commit 2931a1f mends
only the GDS merge) and the runs named beside them; open items stand below.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS, 5% OCV | 1.2047 ns | tile +41.8 ps (sign-off); top +75.7 ps on C8 (sign-off, tiles by their views), +115.6 ps on C9; both levels flat +10.5 ps | S18, S14, S19, S17 |
| hold at SS and FF | 0 ps | tile +13.3 ps (sign-off); top +15.8 ps on C8, +12.3 ps on C9; both levels flat +8.3 ps at FF | S18, S14, S19, S17 |
| throughput | 64 symbols per lane per cycle | 64 | bench `workload`, both levels |
| cluster throughput | 768 symbols per cycle or more | 832 (13 lanes) | cluster bench `workload` |
| latency, sample in to symbol out | 9 cycles at most | 6 | bench `workload` |
| placed cells | about 450,000 | 466,878 at placement (13 x 33,575 + 30,403); 500,581 routed | C3, S17 |
| tile utilization | 58% | 58.0% at the floorplan, 58.7% routed | L2, L4 |
| tile outline | about twice as tall as wide | 66.096 x 131.220 um (1.99) | L2 |
| channels between tiles | 10 um at most | 9.936 um | C3, `make fpcheck` |
| routing layers | tile M1-M5, top M1-M7, power M8 and M9 | as set and routed; the top's grid also has M6 and M7 straps | C9 |
| static IR drop | tile 1.0%, top 2.0% (3% in all) | tile 0.33%; top 4.65% on C8 (fail), 1.65% on C9 | S18, S14, S16, S19 |
| clock skew through the hierarchy | 100 ps | 74.6 ps at SS, 40.8 ps at FF | S17 |
| SLVT share | 28% of cells at most | 1.51% | S17 |
| idle standard-cell power at TT | 15% of full load | 2.27% (5.904 of 259.634 mW) | S17 |

Runs are recorded in `runs/`: the table `runs/runs.csv`, a record for each run that decided
something, and the sign-off figures in `runs/signoff.csv`.

## Sign-off

The project's sign-off is the installed `signoff` command (version 1.6d), configured in
`signoff/` for each level next to the locked limits. Only SIGNOFF PASS counts. Short
excerpts of the reports are in the run records `runs/S2_tile_signoff_pass.rst`,
`runs/S8_tile_signoff_repeat.rst`, `runs/S9_top_signoff.rst`, `runs/S14_top_signoff_C8.rst`,
`runs/C9_supply_straps.rst` and `runs/S18_S20_signoff_C9.rst`.

| level | verdict | run |
|---|---|---|
| `dfe_lane` | SIGNOFF PASS, 27 checks (L5, with the wide straps of C9) | S18 |
| `dfe_cluster` on C8 | SIGNOFF FAIL: 28 checks pass; ir 4.65% (limit 2%); electrical only on a pending row left from S9 | S14 |
| `dfe_cluster` on C9 | no whole run yet: lvs, drc, macros pass (S20); 20 other checks pass in the whole run S19, whose lvs and drc read the GDS of C8 and which was stopped in its timing audits before sdc, constrained, exceptions, clocks, routing, levels, goals and record | S19, S20 |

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
| `make final-lane`, `make final-cluster` | clock tree, routing, the ECO stage, extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own scripts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the project's own scripts on the routed levels |
| `make bench-lane`, `make bench-cluster` | the testbenches through the sign-off command |

Each routed level passes through an ECO stage (`5_3_eco`): its layout is extracted and timed
at SS and FF in both modes, and ends below 5 ps of setup or hold slack, or pins over a
limit, are repaired on the routed database with only the new and resized cells placed and
only their nets routed again (run E2). On both levels of C9 it found nothing to repair.
Each stage is redone when the content of its sources changes, not their dates, and a
rebuild from synthesis gives byte-identical netlists, DEF and GDS at the pinned thread
counts.

The tools and the step that each one runs are listed in `tools/README.rst`. The documents
are in `doc/`: the specification, the interface, the design review and the integration
notes.

## Closed and open

Closed: the specification and interface, the reference model and both testbenches, the
RTL of both levels (frozen at commit 39cfb20), constraints for both modes, synthesis,
floorplans, placement, clock trees, routing, the ECO stage and GDS of both levels, the
tile's sign-off (S18); at the top, a whole sign-off run with every check reported (S14 on
C8), and on C9 the static drop (1.65%, S16 and S19), lvs, drc and macros (S20), slack at
every corner in both modes, power, electrical, grid and the function checks (S19).

Open:

- The top is not signed off: no single whole run has passed every check on C9. The whole
  run S19 read the GDS of C8 (the merge of C9 had stopped without failing its make step,
  mended in commit 2931a1f), so its lvs and drc failed on the GDS's mismatch with the
  database; S20 then passed lvs, drc and macros on the GDS of C9. A whole run of the top on
  the current commit is the next step (about 2.5 hours at 14 cores, most of it in the
  timing audits and the extraction).
- The tile's setup margin fell from +55.5 to +41.8 ps with the wide M5 straps, and flat
  timing across both levels now reads +10.5 ps at SS (a path inside lane 7), against +46.2
  ps before (runs S8, S10, S17, S18).
- The drop check draws each tile's whole current at one row of its supply straps; the
  real current enters along the straps, so the top's 1.65% is a bound, not a map.
- The skew margin through both levels (25.4 ps at SS) comes from the placement: nothing in
  the flow bounds the spread of the histogram engines' gated branches in the strips.
- The top's FF hold margin inside the tiles is 8.3 ps in flat timing, and the top carries
  many delay cells at the tiles' sample pins (hold margin 20 ps in its own timing).
- OpenROAD's own design-rule checker, run over the whole die, gives about 340 markers on
  each level (end-of-line keep-out and spacing on M3 to M5), where the router's check gives
  none; the sign-off's routing check is the one that counts (run S7).
- The continuous-integration target was run in part on commit 2931a1f (the tile's
  placement, its floorplan, scan, equivalence and reset checks, the early sign-off of both
  placed levels: all pass); its function part, whose inputs have not changed since its last
  full pass at commit 8ea7229, was stopped for memory beside run S19.
- Mutant survivors that no short test reaches are listed in `runs/F2_cluster_mutants.rst`.
