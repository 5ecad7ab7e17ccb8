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

The routed top (run C7): 13 tiles above the south strip, each SRAM mirrored beside its lane's
histogram engine, the west block with the APB bridge at the left.

<img src="doc/images/dfe_lane.png" alt="dfe_lane, routed" width="200" align="right">

The routed tile (run L4, right): 66.096 x 131.220 um, sample inputs along the south edge,
symbol outputs along the north edge, clock and configuration on the west.

**Status: not signed off.** The tile is signed off (`SIGNOFF PASS dfe_lane`, runs S2 and S8).
The top is routed to GDS with setup and hold met at SS and FF (run C7); its whole sign-off run S9 passed 21 checks, DRC, LVS, slack and power among them, failed electrical on one unbuffered input port, which the ECO stage now mends (C8, not yet judged), and had not judged routing, IR drop, clocks, the timing audits, levels and record when it was stopped. Flat timing across both levels, the SLVT share and the idle power pass
(run S10). Open items stand in `signoff/pending` and below. Layout figures come from
commit 0d24f7a and the runs named beside them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS, 5% OCV | 1.2047 ns | tile +55.5 ps (sign-off); top passes (sign-off slack, SS and FF); both levels flat +46.2 ps | S8, S9, S10 |
| hold at SS and FF | 0 ps | tile +13.3 ps (sign-off); top passes (sign-off slack); both levels flat +9.1 ps at FF | S8, S9, S10 |
| throughput | 64 symbols per lane per cycle | 64 | bench `workload`, both levels |
| cluster throughput | 768 symbols per cycle or more | 832 (13 lanes) | cluster bench `workload` |
| latency, sample in to symbol out | 9 cycles at most | 6 | bench `workload` |
| placed cells | about 450,000 | 466,878 at placement (13 x 33,575 + 30,403); 497,392 routed | C3, S10 |
| tile utilization | 58% | 58.0% at the floorplan, 58.7% routed | L2, L4 |
| tile outline | about twice as tall as wide | 66.096 x 131.220 um (1.99) | L2 |
| channels between tiles | 10 um at most | 9.936 um | C3, `make fpcheck` |
| routing layers | tile M1-M5, top M1-M7, power M8 and M9 | as set and routed; the top's grid also has M6 and M7 straps | L4, C7 |
| static IR drop | tile 1.0%, top 2.0% (3% in all) | tile passes; not yet judged | S8, S9 |
| clock skew through the hierarchy | 100 ps | 92.0 ps at SS, 51.6 ps at FF | S10 |
| SLVT share | 28% of cells at most | 1.18% | S10 |
| idle standard-cell power at TT | 15% of full load | 2.28% (5.947 of 261.294 mW) | S10 |

Runs are recorded in `runs/`: the table `runs/runs.csv`, a record for each run that decided
something, and the sign-off figures in `runs/signoff.csv`.

## Sign-off

The project's sign-off is the installed `signoff` command (version 1.6d), configured in
`signoff/` for each level next to the locked limits. Only SIGNOFF PASS counts. Short
excerpts of the reports are in the run records `runs/S2_tile_signoff_pass.rst`,
`runs/S8_tile_signoff_repeat.rst`, `runs/S6_top_signoff.rst`, `runs/S7_top_partial_runs.rst`
and `runs/S9_top_signoff.rst`.

| level | verdict | run |
|---|---|---|
| `dfe_lane` | SIGNOFF PASS, 27 checks | S2, S8 |
| `dfe_cluster` | not complete: 21 checks pass (drc, lvs, slack, power among them), electrical fails on `ffe_valid[12]` (mended in C8), routing, ir, clocks, sdc, constrained, exceptions, levels, goals and record not judged | S9 |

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
only their nets routed again (run E2). On both levels of run C7 it found nothing to repair.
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
tile's sign-off; at the top, DRC (after the grid change of C7), LVS, slack at every corner
in both modes, power, equivalence, the bench, coverage and mutants through the sign-off
command (run S9).

Open:

- The top is not signed off. Its whole sign-off run S9 (on C7) took longer than the session
  allowed: its timing audits of the top's constraints ran one core each for about an hour
  per mode, and routing, ir, clocks, sdc, constrained, exceptions, levels, goals and record
  were still waiting when it was stopped. A run of routing, ir, clocks, levels and goals alone beside it (S11) reported none of them before the stop. The next whole run should start first
  in a session.
- `electrical` failed in S9 on one input port, `ffe_valid[12]`, which met an AND gate with
  no buffer. The ECO stage now buffers such ports; the top of C8 (commit 8ea7229, one cell
  more than C7) is what the flow builds, and no sign-off run has judged it yet. The row
  stands in `signoff/pending`.
- The skew margin through both levels (8.0 ps at SS) comes from the placement: nothing in
  the flow yet bounds the spread of the histogram engines' gated branches in the strips.
- The top's FF hold margin inside the tiles is 9 ps in flat timing, and the top carries
  about 9,300 delay cells, most at the tiles' sample pins (hold margin 20 ps, run C7).
- OpenROAD's own design-rule checker, run over the whole die, gives about 340 markers on
  each level (end-of-line keep-out and spacing on M3 to M5), where the router's check gives
  none; the sign-off's routing check is the one that counts (run S7).
- Mutant survivors that no short test reaches are listed in `runs/F2_cluster_mutants.rst`.
