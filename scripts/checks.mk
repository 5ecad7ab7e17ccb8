ifndef synthesize
include tools/tools.mk
endif

LEVEL ?= dfe_lane
CHECKS_OUT := build/checks
# the layout stage whose netlist the scan flush reads
CHECKS_STAGE ?= 3_place
CHECKS := $(CHECKS_OUT)/$(LEVEL)
OPENROAD_BATCH := openroad -no_init -no_splash -exit
CHECKS_CELL_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
CHECKS_SRAM_MODEL := tb/models/fakeram7_256x32.sv
CHECKS_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
CHECKS_TILE_LEF ?= build/abstract_lane/dfe_lane.lef
CHECKS_LAYOUT = build/$(LEVEL)/layout
# LEVEL is a build folder: dfe_lane, dfe_cluster, or dfe_cluster16, the top dfe_cluster at 16 lanes
CHECKS_TOPS := dfe_cluster dfe_cluster16
is_top = $(filter $(CHECKS_TOPS),$(1))
LEVEL_MODULE = $(if $(call is_top,$(LEVEL)),dfe_cluster,$(LEVEL))
XCHECK_NETLIST ?= build/$(LEVEL)/synth/$(LEVEL_MODULE).v
CHECKS_MACRO_LEFS = $(if $(call is_top,$(LEVEL)),$(CHECKS_TILE_LEF) $(CHECKS_SRAM_LEF))
# the derivative's settings are the 13-lane top's, with its own file read after them
CHECKS_CONFIG = $(if $(filter dfe_cluster16,$(LEVEL)),flow/dfe_cluster/config.mk) flow/$(LEVEL)/config.mk

.PHONY: fpcheck fpcheck-bad xcheck xcheck-bad scan-sim scan-sim-bad check-models

# a check passes only on exit status 0 and its own closing line
define expect_pass
status=$$?; grep -v '^\[INFO' $(1); \
if [ $$status -ne 0 ] || ! grep -qx '$(2)' $(1); then echo "$@: FAIL (see $(1))"; exit 1; fi
endef

define expect_fail
status=$$?; grep -E '$(2)' $(1) || true; \
if [ $$status -eq 0 ] || ! grep -qE '$(2)' $(1); then echo "$@: the check did not fail as expected (see $(1))"; exit 1; fi; \
echo "$@: failed as expected"
endef

define require_simulator
$(if $(value simulate),,$(error the simulator is not set up: tools/tools.mk defines no simulate))
endef

# the kit's cell models come in one threshold flavour: the others are renamed copies
$(CHECKS_OUT)/cells/cells.f: $(CHECKS_CELL_MODELS)
	@test -n "$(CHECKS_CELL_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	rm -f $(@D)/*.v $@
	for model in $(CHECKS_CELL_MODELS); do \
		stem=$$(basename $$model .v); \
		for flavour in R L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$${stem}_$$flavour.v; \
			echo "-v $(abspath $(@D))/$${stem}_$$flavour.v" >> $@; \
		done; \
	done

check-models: $(CHECKS_OUT)/cells/cells.f

# floorplan and scan structure of the placed design
fpcheck:
	mkdir -p $(CHECKS)
	LEVEL=$(LEVEL) PLACED_DEF=$(CHECKS_LAYOUT)/3_place.def FLOORPLAN_DEF=$(CHECKS_LAYOUT)/2_floorplan.def \
		CONFIG="$(CHECKS_CONFIG)" MACRO_LEFS="$(CHECKS_MACRO_LEFS)" \
		$(OPENROAD_BATCH) scripts/fpcheck.tcl > $(CHECKS)/fpcheck.log 2>&1; \
	$(call expect_pass,$(CHECKS)/fpcheck.log,PASS)

fpcheck-bad:
	mkdir -p $(CHECKS_OUT)/dfe_lane/bad
	for fault in pin clock_gate; do \
		FAULT=$$fault PLACED_DEF=build/dfe_lane/layout/3_place.def BAD_DEF=$(CHECKS_OUT)/dfe_lane/bad/$$fault.def \
			$(OPENROAD_BATCH) tests/cases/fpcheck_bad.tcl > $(CHECKS_OUT)/dfe_lane/bad/$$fault.log 2>&1 \
			|| { tail -5 $(CHECKS_OUT)/dfe_lane/bad/$$fault.log; exit 1; }; \
		grep '^fault:' $(CHECKS_OUT)/dfe_lane/bad/$$fault.log; \
	done
	LEVEL=dfe_lane PLACED_DEF=$(CHECKS_OUT)/dfe_lane/bad/pin.def FLOORPLAN_DEF=build/dfe_lane/layout/2_floorplan.def \
		CONFIG=flow/dfe_lane/config.mk $(OPENROAD_BATCH) scripts/fpcheck.tcl > $(CHECKS_OUT)/dfe_lane/bad/fpcheck_pin.log 2>&1; \
	$(call expect_fail,$(CHECKS_OUT)/dfe_lane/bad/fpcheck_pin.log,^FAIL  pins ffe_data .*ffe_data\[100\] on the north edge)
	LEVEL=dfe_lane PLACED_DEF=$(CHECKS_OUT)/dfe_lane/bad/clock_gate.def FLOORPLAN_DEF=build/dfe_lane/layout/2_floorplan.def \
		CONFIG=flow/dfe_lane/config.mk $(OPENROAD_BATCH) scripts/fpcheck.tcl > $(CHECKS_OUT)/dfe_lane/bad/fpcheck_clock_gate.log 2>&1; \
	$(call expect_fail,$(CHECKS_OUT)/dfe_lane/bad/fpcheck_clock_gate.log,^FAIL  clock gate test enables .*SE from fault_tie)

# four-state reset of the synthesized netlist
XCHECK_SOURCES = $(if $(call is_top,$(LEVEL)),$(CHECKS_SRAM_MODEL) build/dfe_lane/synth/dfe_lane.v) $(XCHECK_NETLIST)
CHECKS_LANES_OF = $$(sed -n 's/^ *input \[\([0-9]*\):0\] ffe_valid;/\1/p' $(1) | head -1)

xcheck: $(CHECKS_OUT)/cells/cells.f
	$(require_simulator)
	@for file in $(XCHECK_SOURCES); do test -f $$file || { echo "xcheck: FAIL, no $$file"; exit 1; }; done
	mkdir -p $(CHECKS)
	$(if $(call is_top,$(LEVEL)), \
		$(call simulate,xcheck_cluster,-GLANES=$$(( $(call CHECKS_LANES_OF,$(XCHECK_NETLIST)) + 1 )) -f $< $(XCHECK_SOURCES) tb/xcheck_cluster.sv), \
		$(call simulate,xcheck_lane,-f $< $(XCHECK_SOURCES) tb/xcheck_lane.sv)) \
		> $(CHECKS)/xcheck.log 2>&1; \
	$(call expect_pass,$(CHECKS)/xcheck.log,xcheck PASS)

xcheck-bad: $(CHECKS_OUT)/cells/cells.f
	$(require_simulator)
	mkdir -p $(CHECKS_OUT)/dfe_lane/bad
	python3 tests/cases/cut_valid_reset.py build/dfe_lane/synth/dfe_lane.v $(CHECKS_OUT)/dfe_lane/bad/reset_cut.v
	$(call simulate,xcheck_lane,-f $< $(CHECKS_OUT)/dfe_lane/bad/reset_cut.v tb/xcheck_lane.sv) \
		> $(CHECKS_OUT)/dfe_lane/bad/xcheck.log 2>&1; \
	$(call expect_fail,$(CHECKS_OUT)/dfe_lane/bad/xcheck.log,^X on fec_valid)

# shift through every chain of the stitched netlist, written from the placed design
$(CHECKS_OUT)/%/scan/chains.f $(CHECKS_OUT)/%/scan/netlist.v: build/%/layout/$(CHECKS_STAGE).def scripts/scan_export.tcl scripts/scan_trace.tcl
	mkdir -p $(@D)
	PLACED_DEF=$< CHAINS_FILE=$(@D)/chains.f NETLIST_OUT=$(@D)/netlist.v \
		MACRO_LEFS="$(if $(call is_top,$*),$(CHECKS_TILE_LEF) $(CHECKS_SRAM_LEF))" \
		TILE_CHAINS=$(if $(call is_top,$*),$(CHECKS_OUT)/dfe_lane/scan/chains.f) \
		$(OPENROAD_BATCH) scripts/scan_export.tcl > $(@D)/export.log 2>&1 || { tail -5 $(@D)/export.log; exit 1; }
	grep '^scan:' $(@D)/export.log

# the top's chains pass the tiles, whose own chain is traced first
$(foreach top,$(CHECKS_TOPS),$(CHECKS_OUT)/$(top)/scan/chains.f): $(CHECKS_OUT)/dfe_lane/scan/chains.f

SCAN_SOURCES = $(if $(call is_top,$(LEVEL)),+define+CLUSTER $(CHECKS_SRAM_MODEL) $(CHECKS_OUT)/dfe_lane/scan/netlist.v)

scan-sim: $(CHECKS_OUT)/cells/cells.f $(CHECKS)/scan/chains.f $(CHECKS)/scan/netlist.v
	$(require_simulator)
	$(call simulate,scan_shift,-GCHAINS=$$(grep -c chain_length $(CHECKS)/scan/chains.f) -f $< \
		$(SCAN_SOURCES) $(CHECKS)/scan/netlist.v tb/scan_shift.sv -f $(CHECKS)/scan/chains.f) \
		> $(CHECKS)/scan_sim.log 2>&1; \
	$(call expect_pass,$(CHECKS)/scan_sim.log,scan-sim PASS)

scan-sim-bad: $(CHECKS_OUT)/cells/cells.f $(CHECKS_OUT)/dfe_lane/scan/chains.f $(CHECKS_OUT)/dfe_lane/scan/netlist.v
	$(require_simulator)
	mkdir -p $(CHECKS_OUT)/dfe_lane/bad
	PLACED_DEF=build/dfe_lane/layout/3_place.def NETLIST_OUT=$(CHECKS_OUT)/dfe_lane/bad/broken_link.v \
		$(OPENROAD_BATCH) tests/cases/break_scan_link.tcl > $(CHECKS_OUT)/dfe_lane/bad/break.log 2>&1 \
		|| { tail -5 $(CHECKS_OUT)/dfe_lane/bad/break.log; exit 1; }
	grep '^fault:' $(CHECKS_OUT)/dfe_lane/bad/break.log
	$(call simulate,scan_shift,-GCHAINS=1 -f $< $(CHECKS_OUT)/dfe_lane/bad/broken_link.v tb/scan_shift.sv \
		-f $(CHECKS_OUT)/dfe_lane/scan/chains.f) > $(CHECKS_OUT)/dfe_lane/bad/scan_sim.log 2>&1; \
	$(call expect_fail,$(CHECKS_OUT)/dfe_lane/bad/scan_sim.log,^chain 0: scan_out|scan-sim FAIL)

# equivalence proofs of the mutant survivors that no run can catch; each proof stands beside a
# control, a nearby change that the proof must reject
.PHONY: mutant-proofs
mutant-proofs:
	mkdir -p $(CHECKS_OUT)/proofs
	python3 tests/proofs/mutant_proofs.py $(CHECKS_OUT)/proofs > $(CHECKS_OUT)/proofs/proofs.log 2>&1; \
	$(call expect_pass,$(CHECKS_OUT)/proofs/proofs.log,PASS)

# the lane's event counter alone, run past 2^26 events with a reference count, which the tile's
# testbench cannot reach in its time; the bad input holds bit 26 of the count at 0 in the sum
.PHONY: counter-test counter-test-bad
counter-test:
	$(require_simulator)
	mkdir -p $(CHECKS_OUT)/counter
	$(call simulate,event_counter_tb,rtl/lane/lane_event_counter.sv tb/event_counter_tb.sv) \
		> $(CHECKS_OUT)/counter/counter.log 2>&1; \
	$(call expect_pass,$(CHECKS_OUT)/counter/counter.log,event-counter PASS)

counter-test-bad:
	$(require_simulator)
	mkdir -p $(CHECKS_OUT)/counter/bad
	python3 tests/cases/mask_count_bit.py rtl/lane/lane_event_counter.sv $(CHECKS_OUT)/counter/bad/counter.sv
	$(call simulate,event_counter_tb,$(CHECKS_OUT)/counter/bad/counter.sv tb/event_counter_tb.sv) \
		> $(CHECKS_OUT)/counter/bad/counter.log 2>&1; \
	$(call expect_fail,$(CHECKS_OUT)/counter/bad/counter.log,^event-counter FAIL)
