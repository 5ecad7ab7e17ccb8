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

.DELETE_ON_ERROR:
.PHONY: synth floorplan place images
synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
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

$(IMAGES)/%.png: $(RESULTS)/%.odb flow/common/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/$*.def IMAGE_PNG=$(abspath $@) \
		openroad -no_init -no_splash -exit flow/common/image.tcl > $(LOGS)/$*_image.log 2>&1
