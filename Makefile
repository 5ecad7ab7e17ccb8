include tools/tools.mk

LANE := $(MAKE) -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_lane/config.mk
SIGNOFF_CORES ?= 4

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
	signoff run signoff/dfe_cluster.toml -j $(SIGNOFF_CORES) --early build/dfe_cluster/layout/3_place.def --out build/flow_early_cluster

# function of both levels: lock, design description, testbench, coverage and mutants
.PHONY: bench-lane bench-cluster function-lane function-cluster
bench-lane:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/bench_run_lane
bench-cluster:
	signoff run signoff/dfe_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/bench_run_cluster
function-lane:
	signoff run signoff/dfe_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/function_lane
function-cluster:
	signoff run signoff/dfe_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/function_cluster

include scripts/checks.mk
include scripts/signoff.mk
include tools/equivalence.mk
include flow/dfe_cluster/targets.mk

# continuous integration: function, the tile's flow through global placement with its checks, early sign-off;
# the tile is placed first, since the top's rules take the tile's views from the stages that exist when read
.PHONY: ci ci-function ci-lane-checks ci-early
ci:
	$(MAKE) place-lane
	$(MAKE) -j 4 ci-function ci-lane-checks ci-early

ci-function: function-lane function-cluster

ci-lane-checks:
	$(MAKE) fpcheck LEVEL=dfe_lane
	$(MAKE) fpcheck-bad
	$(MAKE) eq-lane
	$(MAKE) xcheck LEVEL=dfe_lane
	$(MAKE) xcheck-bad
	$(MAKE) scan-sim LEVEL=dfe_lane
	$(MAKE) scan-sim-bad

ci-early: early-lane early-cluster

# sign-off of both levels from a clean checkout: layouts to GDS, the sign-off command on the tile and
# then the top (whose levels check reads the tile's run), and the project's own scripts
.PHONY: signoff signoff-lane signoff-cluster own-checks
signoff:
	$(MAKE) final-lane
	$(MAKE) final-cluster
	$(MAKE) signoff-lane
	$(MAKE) signoff-cluster
	$(MAKE) own-checks

signoff-lane:
	signoff run signoff/dfe_lane.toml -j 8

signoff-cluster:
	signoff run signoff/dfe_cluster.toml -j 8

# every script runs even after one fails; the target fails if any did
own-checks:
	status=0; \
	for check in "fpcheck LEVEL=dfe_lane" "fpcheck LEVEL=dfe_cluster" "xcheck LEVEL=dfe_lane" "xcheck LEVEL=dfe_cluster" \
		"scan-sim LEVEL=dfe_lane CHECKS_STAGE=6_final CHECKS_OUT=build/checks_final" \
		"scan-sim LEVEL=dfe_cluster CHECKS_STAGE=6_final CHECKS_OUT=build/checks_final" \
		flat-timing slvt-share idle-power; do \
		$(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status
