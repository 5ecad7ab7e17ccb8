LANE := $(MAKE) -f flow/common/flow.mk DESIGN_CONFIG=flow/dfe_lane/config.mk

.PHONY: synth-lane floorplan-lane place-lane images-lane early-lane
synth-lane:
	$(LANE) synth
floorplan-lane:
	$(LANE) floorplan
place-lane:
	$(LANE) place
images-lane:
	$(LANE) images

# constraints and taps of the placed tile, before routing
early-lane: place-lane
	signoff run signoff/dfe_lane.toml --early build/dfe_lane/layout/3_place.def --out build/flow_early_lane
