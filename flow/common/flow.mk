include $(DESIGN_CONFIG)
include tools/tools.mk

# a level's configuration may name another folder, as a derivative of the same top does
OUT ?= build/$(DESIGN)
export DESIGN
export SDC
export NETLIST := $(OUT)/synth/$(DESIGN).v
export RESULTS := $(OUT)/layout
export REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs
IMAGES := $(OUT)/images
SCRIPTS := flow/$(DESIGN)
COMMON := flow/common/platform.tcl flow/common/cells.tcl flow/common/checks.tcl flow/common/reports.tcl
CORNERED := flow/common/corners.tcl flow/common/cells.tcl flow/common/checks.tcl flow/common/reports.tcl \
	flow/common/clock_report.tcl tools/layout_hooks.tcl

SIGNATURES := $(OUT)/signatures
include flow/common/signatures.mk
SIGNATURE = $(SIGNATURES)/$(1).sha256

# what each stage reads besides the databases of the stages before it; a level's configuration may
# name more
LEVEL_SOURCES := $(DESIGN_CONFIG) tools/tools.mk $(SDC)
SOURCES_synth += $(LEVEL_SOURCES) $(RTL_FILES) tools/synth.tcl flow/common/cells.tcl
SOURCES_floorplan += $(LEVEL_SOURCES) $(COMMON) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl $(SCRIPTS)/grid.tcl \
	flow/common/scan_swap.tcl
SOURCES_place += $(LEVEL_SOURCES) $(COMMON) $(SCRIPTS)/place.tcl flow/common/scan_stitch.tcl
SOURCES_cts += $(LEVEL_SOURCES) $(CORNERED) $(SCRIPTS)/cts.tcl
SOURCES_route += $(LEVEL_SOURCES) $(CORNERED) $(SCRIPTS)/route.tcl
SOURCES_eco += $(LEVEL_SOURCES) $(CORNERED) flow/common/eco.tcl $(SCRIPTS)/eco.tcl
VALUES_eco = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
SOURCES_final += $(LEVEL_SOURCES) $(CORNERED) $(SCRIPTS)/finish.tcl flow/common/final_report.tcl
SOURCES_shift += $(LEVEL_SOURCES) $(CORNERED) flow/common/final_report.tcl flow/common/shift_timing.tcl
SOURCES_gds += flow/common/gds.py
SOURCES_image += flow/common/image.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route eco final images
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(REPORTS)/final_shift_corners.rpt $(IMAGES)/6_final.png
images: $(IMAGES)/2_floorplan.png $(IMAGES)/3_place.png

$(NETLIST): $(call SIGNATURE,synth)
	mkdir -p $(@D)
	$(call synthesize,$(DESIGN),$(@D),$(SDC),$(RTL_FILES))

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(call SIGNATURE,floorplan)
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call layout,$(SCRIPTS)/floorplan.tcl,$(LOGS)/2_floorplan.log,$(LAYOUT_THREADS))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(call SIGNATURE,place)
	$(call layout,$(SCRIPTS)/place.tcl,$(LOGS)/3_place.log,$(PLACE_THREADS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call SIGNATURE,cts)
	$(call layout,$(SCRIPTS)/cts.tcl,$(LOGS)/4_cts.log,$(ROUTE_THREADS))

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(call SIGNATURE,route)
	$(call layout,$(SCRIPTS)/route.tcl,$(LOGS)/5_route.log,$(ROUTE_THREADS))

# ECO on the routed database: a survey after extraction, and repair only where an end or a pin needs it
$(RESULTS)/5_3_eco.odb: $(RESULTS)/5_route.odb $(call SIGNATURE,eco)
	ECO_STEP=survey $(call layout,$(SCRIPTS)/eco.tcl,$(LOGS)/5_3_eco_survey.log,$(ROUTE_THREADS))
	if [ -f $(RESULTS)/5_3_eco.todo ]; then \
		ECO_STEP=repair $(call layout,$(SCRIPTS)/eco.tcl,$(LOGS)/5_3_eco.log,$(ROUTE_THREADS)); fi
	test -f $@

# database, DEF, netlist, constraints and parasitics of the routed level
$(RESULTS)/6_final.odb: $(RESULTS)/5_3_eco.odb $(call SIGNATURE,final)
	$(call layout,$(SCRIPTS)/finish.tcl,$(LOGS)/6_final.log,$(ROUTE_THREADS))

$(REPORTS)/final_shift_corners.rpt: $(RESULTS)/6_final.odb $(call SIGNATURE,shift)
	$(call layout,flow/common/shift_timing.tcl,$(LOGS)/6_final_shift.log,$(ROUTE_THREADS))

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call SIGNATURE,gds)
	rm -f $@
	klayout -zz -r flow/common/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$(DESIGN) \
		-rd def=$(RESULTS)/6_final.def -rd out=$@ > $(LOGS)/6_final_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_final_gds.log; exit 1; }
	test -s $@ || { echo "$@ was not written"; exit 1; }

$(IMAGES)/%.png: $(RESULTS)/%.odb $(call SIGNATURE,image)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/$*.def IMAGE_PNG=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/$*_image.log 2>&1
