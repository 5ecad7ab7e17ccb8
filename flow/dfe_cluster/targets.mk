ifndef synthesize
include tools/tools.mk
endif

CLUSTER := $(MAKE) -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_cluster/config.mk
CLUSTER_OUT := build/dfe_cluster
ABSTRACT := build/abstract_lane

# the tile's views come from its latest layout stage
LANE_STAGE ?= $(if $(wildcard build/dfe_lane/layout/3_place.odb),3_place,2_floorplan)
LANE_DB := build/dfe_lane/layout/$(LANE_STAGE).odb
LANE_VIEWS := $(ABSTRACT)/dfe_lane.lef $(foreach corner,ss tt ff,$(ABSTRACT)/dfe_lane_$(corner).lib)

.PHONY: synth-cluster floorplan-cluster place-cluster images-cluster abstract-lane
synth-cluster:
	$(CLUSTER) synth
floorplan-cluster: $(LANE_VIEWS)
	$(CLUSTER) floorplan
place-cluster: $(LANE_VIEWS)
	$(CLUSTER) place
images-cluster: $(CLUSTER_OUT)/images/2_floorplan.png $(CLUSTER_OUT)/images/3_place.png
abstract-lane: $(LANE_VIEWS)

$(ABSTRACT)/dfe_lane.lef: $(LANE_DB) flow/abstract/lef.tcl
	mkdir -p $(ABSTRACT)/logs
	BLOCK_DB=$< OUTPUT=$@ $(call layout,flow/abstract/lef.tcl,$(ABSTRACT)/logs/lef.log,$(LAYOUT_THREADS))

# one session for each corner
$(ABSTRACT)/dfe_lane_%.lib: $(LANE_DB) constraints/dfe_lane.sdc flow/abstract/liberty.tcl
	mkdir -p $(ABSTRACT)/logs
	CORNER=$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*))) BLOCK_DB=$< BLOCK_SDC=constraints/dfe_lane.sdc OUTPUT=$@ \
		$(call layout,flow/abstract/liberty.tcl,$(ABSTRACT)/logs/liberty_$*.log,$(LAYOUT_THREADS))

$(CLUSTER_OUT)/images/%.png: $(CLUSTER_OUT)/layout/%.odb flow/dfe_cluster/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LANE_VIEWS=$(ABSTRACT) IMAGE_DEF=$(CLUSTER_OUT)/layout/$*.def IMAGE_PNG=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/dfe_cluster/image.tcl > $(CLUSTER_OUT)/logs/$*_image.log 2>&1
