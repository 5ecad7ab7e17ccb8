# Praxidike-DFE

Praxidike-DFE is the receive decision cluster of a 106.25 Gb/s PAM4 SerDes, hardened on ASAP7
at 830.08 MHz. Each lane is a reduced-branch speculative decision-feedback equalizer: a
tentative slicer names the two likeliest levels of each previous symbol, a two-branch loop
resolves all 64 samples of a beat in one cycle, a correction stage one cycle later makes
every symbol equal to a one-tap DFE's decision, and a sign-sign LMS adapts the tap, the
precursor term and the three thresholds. A lane takes 64 8-bit samples a cycle and returns
64 Gray-coded symbols six cycles later. The design has two levels: the lane tile `dfe_lane`
and the top `dfe_cluster`, which adds an APB4 register port on its own clock, per-lane clock
enables and one histogram engine with a 256x32 SRAM for each lane. The top comes in two
configurations of the same RTL: `dfe_cluster` with 13 tiles (release 1.0) and
`dfe_cluster16` with 16, the lane count of a 512-lane chip's 32 clusters.

<img src="doc/images/dfe_cluster.png" alt="dfe_cluster, routed" width="800">

The routed 13-lane top (layout C11): 13 tiles above the south strip, each SRAM beside its
lane's histogram engine, the west block with the APB bridge at the left. The 16-lane top is
the same row with three more tiles.

**Status: release 1.1 signed off.** Release 1.1 is commit 223de9d: release 1.0 (commit
6d8cc12, `dfe_lane` and the 13-lane `dfe_cluster`, run S24) with the derivative
`dfe_cluster16`. One uninterrupted `make signoff16 SIGNOFF_FLAGS=--record` on a fresh clone
of 223de9d with an empty build folder (run S26, `runs/S26_cluster16_signoff.rst`, 3 h 22 min)
ended in SIGNOFF PASS for the tile and the derivative with every own script passing at 16
lanes. The same clone rebuilt release 1.0's layouts byte for byte against their reference
digests (R1), so S24 stands, and built the derivative's hand-off views. Figures below name
their run. Later commits add records, documents, a digest check and the 13-lane top's
current throughput limit of 832 symbols per cycle, and change no layout (R2). On commit
fc8dbc3, one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on a fresh clone (run S27,
`runs/S27_cluster_signoff_832.rst`, 1 h 57 min) signed both levels off again against the
current limits, with release 1.0's layouts rebuilt byte for byte and every figure equal to
S24's. History is in `doc/release_notes.rst` and `runs/`.

## Targets and results

Release 1.0's figures come from run S24, repeated figure for figure by S27 against the
current limits; the derivative's come from run S26. Both tops carry the same tile.

| target | limit | `dfe_lane`, `dfe_cluster` (13 lanes) | `dfe_cluster16` | runs |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV | 1.2047 ns | tile +57.6 ps; top +119.5 ps (tiles by their views); flat +53.9 ps | top +96.6 ps; flat +53.9 ps | S24, S26 |
| hold at SS and FF | 0 ps | tile +13.7 ps; top +7.3 ps at FF; flat +4.5 ps at FF | top +15.3 ps at FF; flat +13.6 ps at FF | S24, S26 |
| throughput, latency | 64 symbols per lane per cycle; 9 cycles at most | 64; 6 | 64; 6 | S24, S26 (bench `workload`) |
| cluster throughput | 832 (13 lanes), 1,024 (16 lanes) symbols per cycle | 832 | 1,024 | S27, S26 |
| cells | about 450,000 at 13 lanes; reported at 16 | 500,359 routed | 623,665 routed | S24, S26 (`make slvt-share`) |
| top outline | 195,000 um2 (13 lanes), 238,200 um2 (16 lanes) at most | 1,030.608 x 187.380 um, 193,115 um2 | 1,258.704 x 187.380 um, 235,856 um2 | S24, S26 |
| channels between tiles | 10 um at most | 9.936 um | 9.936 um | S24, S26 (`make fpcheck`) |
| static IR drop | tile 1.0%, top 2.0% | tile 0.32%; top 1.65% (VSS 1.46%) | top 1.34% (VSS 1.41%) | S24, S26 |
| clock skew through the hierarchy | 100 ps | 78.8 ps at SS, 47.0 ps at FF | 94.5 ps at SS, 59.2 ps at FF | S24, S26 (`make flat-timing`) |
| SLVT share | 28% of cells at most | 2.13% | 2.17% | S24, S26 (`make slvt-share`) |
| idle standard-cell power at TT | 15% of full load | 2.27% | 2.27% | S24, S26 (`make idle-power`) |
| power at full load | none | tile 18.28 mW; top 306.14 mW | top 378.59 mW, the tiles by their own runs | S24, S26 |

The tile is 66.096 x 131.220 um (8,673.1 um2, 58.0% at the floorplan) in both tops.

## Sign-off

The project needs the installed `signoff` command (version 1.6d), configured in `signoff/`
for each level beside its limits; only SIGNOFF PASS signs a level off. Excerpts of its
reports are in the run records of `runs/`.

| level | verdict | run |
|---|---|---|
| `dfe_lane` | SIGNOFF PASS, 27 checks (setup +57.6 ps, hold +13.7 ps, drop 0.32%, 18.28 mW) | S24 (commit 6d8cc12), again in S25, S26 and S27 (commit fc8dbc3) |
| `dfe_cluster` | SIGNOFF PASS, 30 checks (setup +119.5 ps, hold +7.3 ps, drop 1.65%, 306.14 mW, 832 symbols per cycle) | S24 (commit 6d8cc12); S27 (commit fc8dbc3) against the current limits |
| `dfe_cluster16` | SIGNOFF PASS, 30 checks (setup +96.6 ps, hold +15.3 ps, drop 1.41%, 378.59 mW, mutants 27 of 30) | S26 (commit 223de9d) |

The project's own scripts cover what the command does not measure: the scan flush
(`make scan-sim`), a four-state reset simulation (`make xcheck`), the floorplan and scan
structure (`make fpcheck`), flat timing with the skew by branch group and the far lane's
control paths (`make flat-timing`), the SLVT share (`make slvt-share`) and the idle power
ratio (`make idle-power`). Each has a `-bad` target that shows it failing on a bad input, and
each prints the lane count that it read. `make mutant-proofs` proves four of the top's mutant
survivors equivalent to the RTL (F4). `signoff/pending` is empty.

## Build and test

The test command is `make ci` (19 minutes on commit 3e70e6d from a clean worktree with an
empty HOME, run F11; 21 minutes and at most 33.9 GB on commit 223de9d, run F9). It places the tile, then runs side by side
the function checks of the tile and of the 13-lane top through the sign-off command (lock,
design, testbench, coverage, mutants) followed by the derivative's (lock, design,
testbench, coverage), the tile's floorplan and scan check, its equivalence with the RTL, the
four-state reset check, the scan flush, the event counter's long run, the mutant proofs, and
the early sign-off of both placed levels. The derivative's mutant check runs only in its
sign-off, since CI could not take it in time and it must not run beside the 13-lane top's.

`TOP=dfe_cluster16` points every top-level rule at the derivative's build in
`build/dfe_cluster16`.

| target | does |
|---|---|
| `make place-lane`, `make place-cluster` | synthesis, floorplan and global placement |
| `make final-lane`, `make final-cluster` | clock tree, routing, the ECO stage, extraction and GDS |
| `make signoff` | release 1.0 from a clean checkout: both levels to GDS, the sign-off command on each, the own scripts (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff16` | the derivative from a clean checkout: the tile and the 16-lane top to GDS, the sign-off command on both, the own scripts on the derivative |
| `make own-checks` | the project's own scripts on the routed levels |
| `make handoff`, `make handoff-readback` | the hand-off views of the tile and the top, and a timing run of the top's views |
| `make layout-digests-check`, `make layout-digests16-check` | release 1.0's layouts against their digests (R1), the derivative's against release 1.1's (S26) |

Each stage is redone when the content of its sources changes, and a rebuild from synthesis
gives byte-identical netlists, DEF and GDS at the pinned thread counts. The tools and the
step that each runs are listed in `tools/README.rst`; the documents are in `doc/`.

## Hand-off views

`make handoff` writes the views of the tile and the top under `build/handoff/<level>/`: GDS,
LEF, Liberty at SS, TT and FF, netlists, SPEF, func and shift SDC and a manifest
(`doc/integration.rst` lists them). The derivative's views name its cell `dfe_cluster16`.
Read back at the mean clock arrival, the 13-lane top's views meet setup by 179.3 ps at SS and
hold by 24.2 ps at FF (S24), and the derivative's by 162.2 ps and 16.6 ps (S26).

## Closed and open

Closed:

- Release 1.0: both levels from a clean checkout to GDS and signed off in one uninterrupted
  run (S24), with every own script and the hand-off views; its layouts' digests kept as a
  reference (R1) and matched by the later rebuilds (C12, S25, S26).
- Release 1.1: the derivative in its own folder and settings, its function at 16 lanes with
  survivor 27 killed (F6, F8), its clock distribution (C12), SIGNOFF PASS dfe_cluster16 with
  every own script at 16 lanes in one uninterrupted run on a fresh clone (S26), and its
  hand-off views under the name `dfe_cluster16`, read back (S26).
- The 13-lane top's cluster throughput limit of 832 symbols per cycle (64 on each of its 13
  lanes): partial runs (F10) and a whole sign-off on a fresh clone (S27) pass against it.

Open:

- Hold at FF at the tiles' sample pins is thin at 13 lanes: +7.3 ps at the top's sign-off
  and +4.5 ps in flat timing (S24, S27).
- The derivative's sample pins hold 16,433 delay cells, 2.8 times the 13-lane top's, because
  the longer clock path's derate counts against the port budgets (C12). Strips that trail
  their tiles cut them to 4,526, but only in timing with the tile's views: flat timing then
  missed hold at FF by 6.4 ps, so the cells stay (C13a).
- The histogram engines' gated branches set the skew through the hierarchy, 94.5 ps at 16
  lanes (C12). Building their trees one nesting level a call took it to 69.5 ps (trial C13b,
  setting `CLOCK_GATE_LEVELS`, off); it needs a sign-off of its own.
- The drop check draws each tile's whole current at one row of its supply straps, so the
  top's drop is a bound, not a map (C9).
- OpenROAD's own design-rule checker, run over the whole die, gives about 340 markers on
  each level, where the router's check gives none; sign-off's routing check counts (S7).
- Mutant survivors: the cluster's 18 is harmless by argument only (F3), the F4 proofs model
  the clock gate as an enable and the SRAM by free values, and the tile's 27 is killed only
  by the event counter's own long run (F5). At 16 lanes the sign-off's analysis of survivors
  ran out of memory (S25, S26), so every survivor counts; the draw catches 27 of 30 and 17
  of 20 (S26). All bars are met.
