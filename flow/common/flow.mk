include $(DESIGN_CONFIG)
include tools/tools.mk

OUT := build/$(DESIGN)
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

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final images
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(REPORTS)/final_shift_corners.rpt $(IMAGES)/6_final.png
images: $(IMAGES)/2_floorplan.png $(IMAGES)/3_place.png

$(NETLIST): $(RTL_FILES) $(SDC) tools/synth.tcl flow/common/cells.tcl
	mkdir -p $(@D)
	$(call synthesize,$(DESIGN),$(@D),$(SDC),$(RTL_FILES))

$(RESULTS)/2_floorplan.odb: $(NETLIST) $(SDC) $(COMMON) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/pins.tcl \
		$(SCRIPTS)/grid.tcl flow/common/scan_swap.tcl
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(call layout,$(SCRIPTS)/floorplan.tcl,$(LOGS)/2_floorplan.log,$(LAYOUT_THREADS))

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(COMMON) $(SCRIPTS)/place.tcl flow/common/scan_stitch.tcl
	$(call layout,$(SCRIPTS)/place.tcl,$(LOGS)/3_place.log,$(PLACE_THREADS))

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(SDC) $(CORNERED) $(SCRIPTS)/cts.tcl
	$(call layout,$(SCRIPTS)/cts.tcl,$(LOGS)/4_cts.log,$(ROUTE_THREADS))

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(CORNERED) $(SCRIPTS)/route.tcl
	$(call layout,$(SCRIPTS)/route.tcl,$(LOGS)/5_route.log,$(ROUTE_THREADS))

# database, DEF, netlist, constraints and parasitics of the routed tile
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(CORNERED) $(SCRIPTS)/finish.tcl flow/common/final_report.tcl
	$(call layout,$(SCRIPTS)/finish.tcl,$(LOGS)/6_final.log,$(ROUTE_THREADS))

$(REPORTS)/final_shift_corners.rpt: $(RESULTS)/6_final.odb $(CORNERED) flow/common/final_report.tcl \
		flow/common/shift_timing.tcl
	$(call layout,flow/common/shift_timing.tcl,$(LOGS)/6_final_shift.log,$(ROUTE_THREADS))

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb flow/common/gds.py
	klayout -zz -r flow/common/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 -rd design=$(DESIGN) \
		-rd def=$(RESULTS)/6_final.def -rd out=$@ > $(LOGS)/6_final_gds.log 2>&1 \
		|| { tail -20 $(LOGS)/6_final_gds.log; exit 1; }

$(IMAGES)/%.png: $(RESULTS)/%.odb flow/common/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/$*.def IMAGE_PNG=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/$*_image.log 2>&1
