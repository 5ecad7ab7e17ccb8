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

<img src="doc/images/dfe_cluster.png" alt="dfe_cluster, routed" width="800">

The routed top (layout C11): 13 tiles above the south strip, each SRAM beside its lane's
histogram engine, the west block with the APB bridge at the left. The tile's picture is in
`doc/integration.rst`.

**Status: release 1.0, signed off at both levels** (`SIGNOFF PASS dfe_lane`,
`SIGNOFF PASS dfe_cluster`, with every own script passing). Release 1.0 is commit 6d8cc12:
one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of it with an empty
build folder (run S24, 2 hours 37 minutes, `runs/S24_release_signoff.rst`), then
`make handoff`. Figures come from run S24 unless another run is named; S24 rebuilt the
layouts of run S23 byte for byte and repeated every one of its figures. The release notes
are in `doc/release_notes.rst`. Later commits add checks and records, not layout changes.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| main clock, setup at SS, 5% OCV | 1.2047 ns | tile +57.6 ps (sign-off); top +119.5 ps (sign-off, tiles by their views); both levels flat +53.9 ps | S24 |
| hold at SS and FF | 0 ps | tile +13.7 ps (sign-off); top +7.3 ps at FF (sample pins of lane 4); both levels flat +4.5 ps at FF | S24 |
| throughput | 64 symbols per lane per cycle | 64 | S24 (bench `workload`, both levels) |
| cluster throughput | 768 symbols per cycle or more | 832 (13 lanes) | S24 (cluster bench `workload`) |
| latency, sample in to symbol out | 9 cycles at most | 6 | S24 (bench `workload`) |
| cells | about 450,000 | 500,359 routed (13 x 35,505 + 38,794), without fill and taps | S24 (`make slvt-share`) |
| tile utilization | 58% | 58.0% at the floorplan, 58.8% routed | S24 (`make fpcheck`), C10 |
| tile outline | about twice as tall as wide; 8,760 um2 at most | 66.096 x 131.220 um (1.99), 8,673.1 um2 | S24 |
| top outline | 195,000 um2 at most | 1,030.608 x 187.380 um, 193,115.3 um2 | S24 |
| channels between tiles | 10 um at most | 9.936 um | S24 (`make fpcheck`) |
| static IR drop | tile 1.0%, top 2.0% (3% in all) | tile 0.32% (VSS 0.26%); top 1.65% (VSS 1.46%) | S24 |
| clock skew through the hierarchy | 100 ps | 78.8 ps at SS (70.1 ps over registers alone), 47.0 ps at FF | S24 (`make flat-timing`) |
| SLVT share | 28% of cells at most | 2.13% | S24 (`make slvt-share`) |
| idle standard-cell power at TT | 15% of full load | 2.27% (5.917 of 260.744 mW) | S24 (`make idle-power`) |
| power at full load | none | tile 18.28 mW; top 306.14 mW, the tiles counted by their own runs; SRAM power is an estimate | S24 |

## Sign-off

The project needs the installed `signoff` command (version 1.6d), configured in `signoff/`
for each level beside its limits; only SIGNOFF PASS signs a level off. Excerpts of its
reports are in the run records of `runs/`, the last in `runs/S24_release_signoff.rst`.

| level | verdict | run |
|---|---|---|
| `dfe_lane` | SIGNOFF PASS, 27 checks, lock compared (setup +57.6 ps, hold +13.7 ps, drop 0.32%, 18.28 mW) | S24 (commit 6d8cc12) |
| `dfe_cluster` | SIGNOFF PASS, 30 checks (setup +119.5 ps, hold +7.3 ps, drop 1.65%, 306.14 mW) | S24 (commit 6d8cc12) |

The project's own scripts cover what the command does not measure: the scan flush through
every chain (`make scan-sim`), a four-state reset simulation (`make xcheck`), the floorplan
and scan structure (`make fpcheck`), flat timing and skew across both levels
(`make flat-timing`), the SLVT share (`make slvt-share`) and the idle power ratio
(`make idle-power`). Each has a `-bad` target that shows it failing on a bad input.
`make mutant-proofs` proves the mutant survivors 4, 91, 98 and 106 of the top's draw
equivalent to the RTL by SAT, each beside a control change that the proof must reject (F4).
`signoff/pending` lists every miss that stands, with its figure and cause.

## Build and test

The test command is `make ci` (18 minutes on commit 02fd1a4, from a clean checkout with an
empty HOME). It places the tile, then runs side by side the function checks of both levels
through the sign-off command (lock, design, testbench, coverage, mutants), the tile's
floorplan and scan check, its equivalence with the RTL, the four-state reset check, the scan
flush, the event counter's long run, the mutant proofs, and the early sign-off of both
placed levels.

| target | does |
|---|---|
| `make place-lane`, `make place-cluster` | synthesis, floorplan and global placement |
| `make final-lane`, `make final-cluster` | clock tree, routing, the ECO stage, extraction and GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own scripts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make own-checks` | the project's own scripts on the routed levels |
| `make handoff`, `make handoff-readback` | the hand-off views of both levels, and a timing run of the top's views |
| `make bench-lane`, `make bench-cluster` | the testbenches through the sign-off command |

Each stage is redone when the content of its sources changes, and a rebuild from synthesis
gives byte-identical netlists, DEF and GDS at the pinned thread counts. The tools and the
step that each runs are listed in `tools/README.rst`. The documents are in `doc/`: the
specification, the interface, the design review, the integration notes and the release
notes.

## Hand-off views

`make handoff` writes, for each level under `build/handoff/<level>/`, the merged GDS, a LEF
abstract, Liberty models at SS, TT and FF, netlists with and without supply pins, the SPEF,
func and shift SDC with every value written out, and a manifest of sizes and checksums.
`doc/integration.rst` lists each view with its corners, how it was made and what was
checked on it. The views are built, not committed. In run S24 they were built in 133 s, and
the top's views, read back around a one-instance wrapper, met setup by 179.3 ps at SS and
hold by 24.2 ps at FF at the mean clock arrival.

## Closed and open

Closed:

- The specification and interface, the reference model and both testbenches; the RTL of
  both levels, frozen at commit 39cfb20.
- Both levels from a clean checkout to GDS with the ECO stage, rebuilt byte for byte (S23,
  S24).
- Both levels signed off in one uninterrupted `make signoff` at the release commit (S24):
  `dfe_lane` with 57.6 ps of setup and `dfe_cluster` with 119.5 ps; 53.9 ps in flat timing
  across both levels, after the tile's repairs took in the chip's context (C10, DR-13); the
  scan enable's slew mended by the ECO stage (C11).
- The histogram engines' gated branches bounded in the top's clock-tree script, and the
  skew reported by branch group (C10, DR-14); the sample pins' hold cells judged and kept
  (C10, DR-15).
- Every own script on the routed levels, the idle ratio on the same layouts, and the
  hand-off views of both levels with the read-back of the top's (S24).
- The mutant survivors 4, 91, 98 and 106 proved equivalent (F4); the tile's 27 killed by a
  long run of the event counter, `make counter-test` (F5).

Open:

- Hold at FF at the tiles' sample pins is thin: +7.3 ps at the top's sign-off and +4.5 ps in
  flat timing (S24).
- The skew target aims at the middle of each histogram engine, so the spread inside an
  engine is not bounded: lane 5's registers behind a second gate are the latest sink,
  50 ps after their tile's mean (C10).
- The drop check draws each tile's whole current at one row of its supply straps, so the
  top's drop is a bound, not a map (C9).
- OpenROAD's own design-rule checker, run over the whole die, gives about 340 markers on
  each level (end-of-line keep-out and spacing on M3 to M5), where the router's check gives
  none; sign-off's routing check is the one that counts (S7).
- Mutant survivors: the cluster's 18 (a tile's root clock gate kept open) changes no output
  by argument only (F3), since its proof needs the whole tile twice. The proofs of F4 model
  the clock gate as an enable and the SRAM by free values. The tile's 27 is killed only by
  the event counter's own long run (F5), not by the testbench that sign-off draws with. Both
  bars are met.
