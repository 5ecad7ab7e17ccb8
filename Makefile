include tools/tools.mk

# the top that the top's rules build and check: dfe_cluster, the 13 lanes of release 1.0, or
# TOP=dfe_cluster16, the same top at 16 lanes in its own build folder (build/dfe_cluster16)
TOP ?= dfe_cluster
TOP_TAG := $(if $(filter dfe_cluster,$(TOP)),cluster,$(TOP))

LANE := $(MAKE) -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_lane/config.mk
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 14

.PHONY: all synth-lane floorplan-lane place-lane cts-lane route-lane final-lane images-lane early-lane
all: place-lane

synth-lane:
	$(LANE) synth
floorplan-lane:
	$(LANE) floorplan
place-lane:
	$(LANE) place
cts-lane:
	$(LANE) cts
route-lane:
	$(LANE) route
final-lane:
	$(LANE) final
images-lane:
	$(LANE) images

# constraints and taps of the placed tile, before routing
early-lane: place-lane
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --early build/dfe_lane/layout/3_place.def --out build/flow_early_lane

# constraints of the placed top, whose scan chains are stitched, with the tile's views
.PHONY: early-cluster
early-cluster: place-cluster
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --early build/$(TOP)/layout/3_place.def --out build/flow_early_$(TOP_TAG)

# function of both levels: lock, design description, testbench, coverage and mutants
.PHONY: bench-lane bench-cluster function-lane function-cluster
bench-lane:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/bench_run_lane
bench-cluster:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/bench_run_$(TOP_TAG)
function-lane:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/function_lane
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function-cluster:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out build/function_$(TOP_TAG)

include scripts/checks.mk
include scripts/signoff.mk
include tools/equivalence.mk
include flow/dfe_cluster/targets.mk
include scripts/handoff.mk

# continuous integration: function, the tile's flow through global placement with its checks, early sign-off;
# the tile is placed first, since the top's rules take the tile's views from the stages that exist when read
.PHONY: ci ci-function ci-lane-checks ci-early
ci:
	$(MAKE) place-lane
	$(MAKE) -j 4 ci-function ci-lane-checks ci-early mutant-proofs

# the derivative's function follows the 13-lane top's and never runs beside a mutant check, since the
# 16-lane check alone holds up to about 42 GB over its processes; that check runs in the derivative's
# sign-off only, since it would take CI past its time
ci-function: function-lane ci-function-tops

.PHONY: ci-function-tops
ci-function-tops:
	$(MAKE) function-cluster
	$(MAKE) function-cluster TOP=dfe_cluster16 FUNCTION_CHECKS=lock,design,bench,coverage

ci-lane-checks:
	$(MAKE) fpcheck LEVEL=dfe_lane
	$(MAKE) fpcheck-bad
	$(MAKE) eq-lane
	$(MAKE) xcheck LEVEL=dfe_lane
	$(MAKE) xcheck-bad
	$(MAKE) scan-sim LEVEL=dfe_lane
	$(MAKE) scan-sim-bad
	$(MAKE) counter-test
	$(MAKE) counter-test-bad

ci-early: early-lane early-cluster

# sign-off of both levels from a clean checkout: layouts to GDS, the sign-off command on the tile and
# then the top (whose levels check reads the tile's run), and the project's own scripts;
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
.PHONY: signoff signoff-lane signoff-cluster own-checks
signoff:
	$(MAKE) final-lane
	$(MAKE) final-cluster
	$(MAKE) signoff-lane
	$(MAKE) signoff-cluster
	$(MAKE) own-checks

# the derivative at 16 lanes from a clean checkout: the tile as released, the top's layout to GDS in
# build/dfe_cluster16, the sign-off command on the tile (whose run the top's levels check reads) and on
# the derivative, and the project's own scripts on the derivative
.PHONY: signoff16
signoff16:
	$(MAKE) final-lane
	$(MAKE) final-cluster TOP=dfe_cluster16
	$(MAKE) signoff-lane
	$(MAKE) signoff-cluster TOP=dfe_cluster16
	$(MAKE) own-checks TOP=dfe_cluster16

signoff-lane:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-cluster:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# every script runs even after one fails; the target fails if any did
own-checks:
	status=0; \
	for check in "fpcheck LEVEL=dfe_lane" "fpcheck LEVEL=$(TOP)" "xcheck LEVEL=dfe_lane" "xcheck LEVEL=$(TOP)" \
		"scan-sim LEVEL=dfe_lane CHECKS_STAGE=6_final CHECKS_OUT=build/checks_final" \
		"scan-sim LEVEL=$(TOP) CHECKS_STAGE=6_final CHECKS_OUT=build/checks_final" \
		flat-timing slvt-share idle-power; do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# SHA-256 of the 13-lane release's layouts (DEF and GDS of both levels) as this build folder holds
# them, and their comparison with release 1.0's reference, which a rebuild of its commit gave
LAYOUT_FILES := build/dfe_lane/layout/6_final.def build/dfe_lane/layout/6_final.gds \
	build/dfe_cluster/final/dfe_cluster.def build/dfe_cluster/final/dfe_cluster.gds
.PHONY: layout-digests layout-digests-check
layout-digests:
	sha256sum $(LAYOUT_FILES)

layout-digests-check:
	sha256sum --check --strict runs/release_1_0_layouts.sha256

# the same for the derivative's layouts against release 1.1's reference, which its sign-off run gave
.PHONY: layout-digests16-check
layout-digests16-check:
	sha256sum --check --strict runs/release_1_1_layouts.sha256

# the README's pictures, made from the routed levels' images
doc/images/dfe_lane.png: build/dfe_lane/images/6_final.png
	convert $< -resize 400x -colors 64 -define png:exclude-chunks=date,time -set comment "generated by make doc/images/dfe_lane.png from the routed tile" $@

doc/images/dfe_cluster.png: build/dfe_cluster/images/6_final.png
	convert $< -resize 1600x -define png:exclude-chunks=date,time -set comment "generated by make doc/images/dfe_cluster.png from the routed top" $@
