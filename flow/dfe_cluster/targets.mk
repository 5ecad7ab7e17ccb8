ifndef synthesize
include tools/tools.mk
endif

# the top that these rules build: dfe_cluster at 13 lanes, or TOP=dfe_cluster16, the same top at 16 lanes,
# each with its own configuration and build folder; the tile's views serve both
TOP ?= dfe_cluster
CLUSTER := $(MAKE) -f flow/common/flow.mk DESIGN_CONFIG=flow/$(TOP)/config.mk
CLUSTER_OUT := build/$(TOP)
ABSTRACT ?= build/abstract_lane

# the tile's views come from its latest layout stage, timed through its tree once it has one and on
# its extracted wires once it is routed
LANE_STAGE ?= $(firstword $(foreach stage,6_final 3_place,$(if $(wildcard build/dfe_lane/layout/$(stage).odb),$(stage))) 2_floorplan)
LANE_DB := build/dfe_lane/layout/$(LANE_STAGE).odb
LANE_TREE := $(if $(filter 4_% 5_% 6_%,$(LANE_STAGE)),1,0)
LANE_SPEF := $(wildcard build/dfe_lane/layout/$(LANE_STAGE).spef)
LANE_GDS := build/dfe_lane/layout/6_final.gds
LANE_VIEWS := $(ABSTRACT)/dfe_lane.lef $(foreach corner,ss tt ff,$(ABSTRACT)/dfe_lane_$(corner).lib)

SIGNATURES := build/signatures
include flow/common/signatures.mk
SIGNATURE = $(SIGNATURES)/$(1).sha256
# the top's own steps keep their signatures apart for each top
CLUSTER_SIGNATURE = $(call SIGNATURE,$(if $(filter dfe_cluster,$(TOP)),$(1),$(TOP)_$(1)))
SOURCES_lane_lef := flow/abstract/lef.tcl tools/tools.mk
VALUES_lane_lef = $(LANE_STAGE)
SOURCES_lane_liberty := constraints/dfe_lane.sdc flow/dfe_cluster/lane_views.tcl tools/tools.mk $(LANE_SPEF)
VALUES_lane_liberty = $(LANE_STAGE) $(LANE_TREE)
SOURCES_cluster_image := flow/dfe_cluster/image.tcl
SOURCES_cluster_shift := constraints/dfe_cluster.sdc flow/dfe_cluster/shift_timing.tcl flow/dfe_cluster/views.tcl \
	flow/common/final_report.tcl flow/common/corners.tcl flow/common/cells.tcl flow/common/checks.tcl \
	flow/common/reports.tcl flow/common/clock_report.tcl tools/layout_hooks.tcl tools/tools.mk
SOURCES_cluster_sources := flow/dfe_cluster/power_sources.py
SOURCES_cluster_gds := flow/dfe_cluster/gds.py $(LANE_GDS)
$(foreach step,image shift sources gds,$(eval SOURCES_$(TOP)_cluster_$(step) = $$(SOURCES_cluster_$(step))))

.PHONY: synth-cluster floorplan-cluster place-cluster cts-cluster route-cluster final-cluster images-cluster \
	abstract-lane
synth-cluster:
	$(CLUSTER) synth
floorplan-cluster: $(LANE_VIEWS)
	$(CLUSTER) floorplan
place-cluster: $(LANE_VIEWS)
	$(CLUSTER) place
cts-cluster: $(LANE_VIEWS)
	$(CLUSTER) cts
route-cluster: $(LANE_VIEWS)
	$(CLUSTER) route
final-cluster: $(LANE_VIEWS)
	$(CLUSTER) $(CLUSTER_OUT)/layout/6_final.odb
	$(MAKE) $(CLUSTER_OUT)/final/dfe_cluster.gds $(CLUSTER_OUT)/final/power_sources.toml \
		$(CLUSTER_OUT)/reports/final_shift_corners.rpt $(CLUSTER_OUT)/images/6_final.png
images-cluster: $(CLUSTER_OUT)/images/2_floorplan.png $(CLUSTER_OUT)/images/3_place.png
abstract-lane: $(LANE_VIEWS)

$(ABSTRACT)/dfe_lane.lef: $(LANE_DB) $(call SIGNATURE,lane_lef)
	mkdir -p $(ABSTRACT)/logs
	BLOCK_DB=$< OUTPUT=$@ $(call layout,flow/abstract/lef.tcl,$(ABSTRACT)/logs/lef.log,$(LAYOUT_THREADS))

# one session for each corner
$(ABSTRACT)/dfe_lane_%.lib: $(LANE_DB) $(call SIGNATURE,lane_liberty)
	mkdir -p $(ABSTRACT)/logs
	CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))) BLOCK_DB=$< BLOCK_SDC=constraints/dfe_lane.sdc OUTPUT=$@ \
		BLOCK_TREE=$(LANE_TREE) BLOCK_SPEF="$(LANE_SPEF)" \
		$(call layout,flow/dfe_cluster/lane_views.tcl,$(ABSTRACT)/logs/liberty_$*.log,$(LAYOUT_THREADS))

# the routed top is drawn with its wires, the earlier stages without
$(CLUSTER_OUT)/images/%.png: $(CLUSTER_OUT)/layout/%.odb $(call CLUSTER_SIGNATURE,cluster_image)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LANE_VIEWS=$(ABSTRACT) IMAGE_DEF=$(CLUSTER_OUT)/layout/$*.def IMAGE_PNG=$(abspath $@) \
		IMAGE_WIRES=$(if $(filter 5_% 6_%,$*),1,0) \
		openroad -no_init -no_splash -gui -exit flow/dfe_cluster/image.tcl > $(CLUSTER_OUT)/logs/$*_image.log 2>&1

$(CLUSTER_OUT)/reports/final_shift_corners.rpt: $(CLUSTER_OUT)/layout/6_final.odb $(call CLUSTER_SIGNATURE,cluster_shift)
	RESULTS=$(CLUSTER_OUT)/layout REPORTS=$(CLUSTER_OUT)/reports SDC=constraints/dfe_cluster.sdc LANE_VIEWS=$(ABSTRACT) \
		$(call layout,flow/dfe_cluster/shift_timing.tcl,$(CLUSTER_OUT)/logs/6_final_shift.log,$(ROUTE_THREADS))

# feed points of the supply bumps for the sign-off's drop analysis, as lines of its [power] table
$(CLUSTER_OUT)/final/power_sources.toml: $(CLUSTER_OUT)/layout/6_final.odb $(call CLUSTER_SIGNATURE,cluster_sources)
	mkdir -p $(@D)
	python3 flow/dfe_cluster/power_sources.py $(CLUSTER_OUT)/layout/6_final.def $@

# the routed top with the tiles' own layout, for the sign-off, whose DEF sits beside it
$(CLUSTER_OUT)/final/dfe_cluster.gds: $(CLUSTER_OUT)/layout/6_final.odb $(call CLUSTER_SIGNATURE,cluster_gds)
	mkdir -p $(@D)
	cp $(CLUSTER_OUT)/layout/6_final.def $(@D)/dfe_cluster.def
	rm -f $@
	klayout -zz -r flow/dfe_cluster/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=dfe_cluster \
		-rd def=$(@D)/dfe_cluster.def -rd tile_lef=$(ABSTRACT)/dfe_lane.lef -rd tile_gds=$(LANE_GDS) -rd out=$@ \
		> $(CLUSTER_OUT)/logs/6_final_gds.log 2>&1 || { tail -20 $(CLUSTER_OUT)/logs/6_final_gds.log; rm -f $@; exit 1; }
	test -s $@ || { echo "$@ was not written"; exit 1; }
