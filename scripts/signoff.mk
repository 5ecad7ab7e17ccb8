ifndef synthesize
include tools/tools.mk
endif

# TOP names the top's build (dfe_cluster, or the derivative dfe_cluster16); the derivative's reports
# stay in its own folder
TOP ?= dfe_cluster
OWN_SIGNOFF := $(if $(filter dfe_cluster,$(TOP)),build/own_signoff,build/$(TOP)/own_signoff)
SIGNOFF_TOP := build/$(TOP)/layout/6_final
SIGNOFF_TILE := build/dfe_lane/layout/6_final
SIGNOFF_SDC := constraints/dfe_cluster.sdc
SIGNOFF_CELL_MODELS := build/checks/cells/cells.f
FLAT_TIMING_THREADS ?= 8
OWN_SIGNOFF_THREADS ?= 4
SKEW_LIMIT ?= 100
SLVT_LIMIT ?= 0.28
IDLE_RATIO_LIMIT ?= 0.15
IDLE_WINDOW ?= 256

.PHONY: flat-timing flat-timing-bad slvt-share slvt-share-bad idle-power idle-power-bad

# a check passes only on exit status 0 and its own closing line
define own_pass
status=$$?; grep -E '^(PASS|FAIL|info) ' $(1); \
if [ $$status -ne 0 ] || ! grep -qx PASS $(1); then echo "$@: FAIL (see $(1))"; exit 1; fi; echo "$@: PASS"
endef

define own_fail
status=$$?; grep -E '$(2)' $(1) || true; \
if [ $$status -eq 0 ] || ! grep -qE '$(2)' $(1); then echo "$@: the check did not fail as expected (see $(1))"; exit 1; fi; \
echo "$@: failed as expected"
endef

# flat timing of the top with every tile copy linked in and annotated
# $(call flat_timing,MODE,CORNER,FOLDER,TILE_NETLIST,SKEW_LIMIT)
flat_timing = mkdir -p $(3); rm -f $(3)/flat_timing.log; \
	( TIMING_MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) SKEW_LIMIT=$(5) TOP_NETLIST=$(SIGNOFF_TOP).v TILE_NETLIST=$(4) \
	TOP_SPEF=$(SIGNOFF_TOP).spef TILE_SPEF=$(SIGNOFF_TILE).spef SDC=$(SIGNOFF_SDC) \
	$(call layout,scripts/flat_timing.tcl,$(3)/flat_timing.log,$(FLAT_TIMING_THREADS)) ) > /dev/null

flat-timing:
	failed=0; for session in func/SS func/FF shift/SS shift/FF; do \
		mode=$${session%/*}; corner=$${session#*/}; folder=$(OWN_SIGNOFF)/flat_timing/$${mode}_$$corner; \
		start=$$(date +%s); \
		$(call flat_timing,$$mode,$$corner,$$folder,$(SIGNOFF_TILE).v,$(SKEW_LIMIT)); status=$$?; \
		echo "$$mode mode at $$corner, $$(( $$(date +%s) - start )) s"; \
		grep -E '^(PASS|FAIL|info) ' $$folder/flat_timing.log; \
		if [ $$status -ne 0 ] || ! grep -qx PASS $$folder/flat_timing.log; then failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$@: FAIL in $$failed of 4 sessions"; exit 1; fi; \
	echo "$@: PASS"

flat-timing-bad:
	$(call flat_timing,func,SS,$(OWN_SIGNOFF)/flat_timing/bad/skew_limit,$(SIGNOFF_TILE).v,10); \
	$(call own_fail,$(OWN_SIGNOFF)/flat_timing/bad/skew_limit/flat_timing.log,^FAIL  skew clk registers .*limit 10 ps)
	mkdir -p $(OWN_SIGNOFF)/flat_timing/bad
	python3 tests/cases/drop_clock_buffer.py $(SIGNOFF_TILE).v $(OWN_SIGNOFF)/flat_timing/bad/dfe_lane_no_buffer.v
	$(call flat_timing,func,SS,$(OWN_SIGNOFF)/flat_timing/bad/no_buffer,$(OWN_SIGNOFF)/flat_timing/bad/dfe_lane_no_buffer.v,$(SKEW_LIMIT)); \
	$(call own_fail,$(OWN_SIGNOFF)/flat_timing/bad/no_buffer/flat_timing.log,^FAIL  clocked sinks .* [1-9][0-9]* without one)

# threshold flavours over the placed cells of both levels
slvt-share:
	mkdir -p $(OWN_SIGNOFF)/slvt_share
	python3 scripts/slvt_share.py --tile-def $(SIGNOFF_TILE).def --top-def $(SIGNOFF_TOP).def --limit $(SLVT_LIMIT) \
		> $(OWN_SIGNOFF)/slvt_share/slvt_share.log 2>&1; \
	$(call own_pass,$(OWN_SIGNOFF)/slvt_share/slvt_share.log)

slvt-share-bad:
	mkdir -p $(OWN_SIGNOFF)/slvt_share/bad
	python3 tests/cases/swap_to_slvt.py $(SIGNOFF_TILE).def $(OWN_SIGNOFF)/slvt_share/bad/dfe_lane_slvt.def
	python3 scripts/slvt_share.py --tile-def $(OWN_SIGNOFF)/slvt_share/bad/dfe_lane_slvt.def --top-def $(SIGNOFF_TOP).def \
		--limit $(SLVT_LIMIT) > $(OWN_SIGNOFF)/slvt_share/bad/slvt_share.log 2>&1; \
	$(call own_fail,$(OWN_SIGNOFF)/slvt_share/bad/slvt_share.log,^FAIL  slvt tile )

# activity of the routed netlists in simulation, one dump for each state
IDLE_POWER := $(OWN_SIGNOFF)/idle_power
IDLE_SOURCES := tb/models/fakeram7_256x32.sv $(SIGNOFF_TILE).v $(SIGNOFF_TOP).v tb/idle_power_tb.sv
IDLE_LANES = $$(( $$(sed -n 's/^ *input \[\([0-9]*\):0\] ffe_valid;/\1/p' $(SIGNOFF_TOP).v | head -1) + 1 ))

# $(call idle_dump,STATE,VCD,LOG,PLUSARGS)
idle_dump = $(if $(value simulate),,$(error the simulator is not set up: tools/tools.mk defines no simulate)) \
	mkdir -p $(dir $(2)); rm -f $(2); \
	$(call simulate,idle_power_tb,-GLANES=$(IDLE_LANES) -f $(SIGNOFF_CELL_MODELS) $(IDLE_SOURCES) \
		+state=$(1) +window=$(IDLE_WINDOW) +vcd=$(2) $(4)) > $(3) 2>&1; \
	status=$$?; grep -E '^(window|harness)' $(3); \
	if [ $$status -ne 0 ] || ! grep -qx 'harness PASS' $(3) || [ ! -s $(2) ]; then \
		rm -f $(2); echo "$@: the simulation failed (see $(3))"; exit 1; fi

$(IDLE_POWER)/idle.vcd $(IDLE_POWER)/load.vcd: $(IDLE_POWER)/%.vcd: $(SIGNOFF_CELL_MODELS) $(IDLE_SOURCES)
	$(call idle_dump,$*,$@,$(IDLE_POWER)/$*_sim.log)

# one lane left enabled in idle: its clock runs while the others are stopped
$(IDLE_POWER)/bad/idle_awake.vcd: $(SIGNOFF_CELL_MODELS) $(IDLE_SOURCES)
	$(call idle_dump,idle,$@,$(IDLE_POWER)/bad/idle_awake_sim.log,+awake_lane=0)

# $(call idle_power,IDLE_VCD,FOLDER,RATIO_LIMIT)
idle_power = mkdir -p $(2); rm -f $(2)/idle_power.log; \
	( TOP_NETLIST=$(SIGNOFF_TOP).v TILE_NETLIST=$(SIGNOFF_TILE).v TOP_SPEF=$(SIGNOFF_TOP).spef \
	TILE_SPEF=$(SIGNOFF_TILE).spef SDC=$(SIGNOFF_SDC) VCD_SCOPE=idle_power_tb/dut IDLE_VCD=$(1) \
	LOAD_VCD=$(IDLE_POWER)/load.vcd REPORT_DIR=$(2) RATIO_LIMIT=$(3) \
	$(call layout,scripts/idle_power.tcl,$(2)/idle_power.log,$(OWN_SIGNOFF_THREADS)) ) > /dev/null

idle-power: $(IDLE_POWER)/idle.vcd $(IDLE_POWER)/load.vcd
	$(call idle_power,$(IDLE_POWER)/idle.vcd,$(IDLE_POWER)/result,$(IDLE_RATIO_LIMIT)); \
	$(call own_pass,$(IDLE_POWER)/result/idle_power.log)

$(IDLE_POWER)/result/ratio.txt: $(IDLE_POWER)/idle.vcd $(IDLE_POWER)/load.vcd scripts/idle_power.tcl $(SIGNOFF_SDC) \
		$(SIGNOFF_TOP).spef $(SIGNOFF_TILE).spef
	$(call idle_power,$(IDLE_POWER)/idle.vcd,$(@D),$(IDLE_RATIO_LIMIT)); \
	test -s $@ || { tail -20 $(@D)/idle_power.log; exit 1; }

# the limit is lowered to the good dump's own ratio, which that dump just meets
idle-power-bad: $(IDLE_POWER)/result/ratio.txt $(IDLE_POWER)/bad/idle_awake.vcd
	limit=$$(cut -d' ' -f1 $(IDLE_POWER)/result/ratio.txt); \
	$(call idle_power,$(IDLE_POWER)/bad/idle_awake.vcd,$(IDLE_POWER)/bad,$$limit); \
	$(call own_fail,$(IDLE_POWER)/bad/idle_power.log,^FAIL  idle ratio )
	good=$$(cut -d' ' -f1 $(IDLE_POWER)/result/ratio.txt); bad=$$(cut -d' ' -f1 $(IDLE_POWER)/bad/ratio.txt); \
	echo "ratio with every lane stopped $$good, with lane 0 awake $$bad"; \
	awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad > good) }' || { echo "$@: the awake lane did not raise the ratio"; exit 1; }

# delay cells and buffers between the sample ports and each tile's sample pins, by lane; a report
# for the clock distribution's records, with no limit
.PHONY: sample-cells
sample-cells:
	mkdir -p $(OWN_SIGNOFF)/sample_cells
	MACRO_LEFS="build/abstract_lane/dfe_lane.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
		TOP_DEF=$(SIGNOFF_TOP).def openroad -no_init -no_splash -exit scripts/sample_cells.tcl \
		> $(OWN_SIGNOFF)/sample_cells/sample_cells.log 2>&1; \
	status=$$?; grep -v '^\[' $(OWN_SIGNOFF)/sample_cells/sample_cells.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'sample-cells PASS' $(OWN_SIGNOFF)/sample_cells/sample_cells.log; then \
		echo "$@: FAIL (see $(OWN_SIGNOFF)/sample_cells/sample_cells.log)"; exit 1; fi

# the tile's own layout holds no tile, so no sample pin can be traced
.PHONY: sample-cells-bad
sample-cells-bad:
	mkdir -p $(OWN_SIGNOFF)/sample_cells/bad
	MACRO_LEFS="build/abstract_lane/dfe_lane.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef" \
		TOP_DEF=$(SIGNOFF_TILE).def openroad -no_init -no_splash -exit scripts/sample_cells.tcl \
		> $(OWN_SIGNOFF)/sample_cells/bad/sample_cells.log 2>&1; \
	$(call own_fail,$(OWN_SIGNOFF)/sample_cells/bad/sample_cells.log,^sample-cells FAIL)
