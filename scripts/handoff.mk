ifndef synthesize
include tools/tools.mk
endif

HANDOFF ?= build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_LANE := $(HANDOFF)/dfe_lane
HANDOFF_CLUSTER := $(HANDOFF)/dfe_cluster
HANDOFF_CLUSTER16 := $(HANDOFF)/dfe_cluster16
HANDOFF_THREADS ?= 4
HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
HANDOFF_SRAM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
HANDOFF_TOP_LEFS = $(HANDOFF_SRAM_LEF) $(HANDOFF_LANE)/dfe_lane.lef
HANDOFF_TOP_SS_VIEWS = $(HANDOFF_SRAM_LIB) $(HANDOFF_LANE)/dfe_lane_ss.lib

# the routed levels are read as they stand: no rule here rebuilds them, and a view is made again only
# when its database is newer
handoff_db = build/$(1)/layout/6_final.odb
handoff_spef = build/$(1)/layout/6_final.spef
handoff_gds = $(if $(wildcard signoff/$(1).toml),$(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(1).toml', 'rb'))['files']['gds'])"))
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v .spef _func.sdc _shift.sdc \
	$(foreach corner,ss tt ff,_$(corner).lib _$(corner)_arrival.txt))

# the derivative dfe_cluster16 is the module dfe_cluster at 16 lanes, under that name in its database,
# netlists and constraints; its views carry the cell name dfe_cluster16
handoff_module = $(if $(filter dfe_cluster16,$(1)),dfe_cluster,$(1))

.PHONY: handoff handoff16 handoff-inputs handoff-readback handoff-readback16 handoff-name-bad
# TOP=dfe_cluster16 gives the derivative's views, as handoff16 does
TOP ?= dfe_cluster
handoff: $(HANDOFF_LANE)/MANIFEST $(HANDOFF)/$(TOP)/MANIFEST
handoff16: $(HANDOFF_LANE)/MANIFEST $(HANDOFF_CLUSTER16)/MANIFEST
handoff-inputs: handoff-inputs-dfe_lane handoff-inputs-dfe_cluster

# a layout older than its database would not match the other views
HANDOFF_LEVELS := dfe_lane dfe_cluster dfe_cluster16
.PHONY: $(addprefix handoff-inputs-,$(HANDOFF_LEVELS))
$(addprefix handoff-inputs-,$(HANDOFF_LEVELS)): handoff-inputs-%:
	@test -f signoff/$*.toml || { echo "signoff/$*.toml is missing"; exit 1; }
	@for file in $(call handoff_db,$*) $(call handoff_spef,$*) $(call handoff_gds,$*); do \
		test -s $$file || { echo "$$file is missing: make $(if $(filter dfe_lane,$*),final-lane,final-cluster TOP=$*) builds it"; exit 1; }; \
	done
	@test $(call handoff_gds,$*) -nt $(call handoff_db,$*) \
		|| { echo "$(call handoff_gds,$*) is older than $(call handoff_db,$*)"; exit 1; }

define handoff_written
for file in $(1); do test -s $$file || { echo "$$file was not written"; exit 1; }; done
endef

# layout: the file that the sign-off configuration names, copied only when it differs, or for a
# derivative a copy whose top cell takes the derivative's name, made again when the file is newer;
# the file is never a prerequisite, since the top's own rules would rebuild it
define handoff_layout
mkdir -p $(@D)
cmp -s $(call handoff_gds,$(1)) $@ || cp $(call handoff_gds,$(1)) $@
endef

define handoff_layout_renamed
mkdir -p $(@D) $(HANDOFF_LOGS)
if ! test $@ -nt $(call handoff_gds,$(1)) -a $@ -nt flow/handoff/gds_rename.py; then \
	rm -f $@ $@.new; \
	klayout -zz -r flow/handoff/gds_rename.py -rd source=$(call handoff_gds,$(1)) -rd output=$@.new \
		-rd old_name=$(call handoff_module,$(1)) -rd new_name=$(1) > $(HANDOFF_LOGS)/$(1)_gds_rename.log 2>&1 \
		&& grep -qx PASS $(HANDOFF_LOGS)/$(1)_gds_rename.log && mv $@.new $@ \
		|| { cat $(HANDOFF_LOGS)/$(1)_gds_rename.log; rm -f $@.new; exit 1; }; \
fi
endef

$(HANDOFF_LANE)/dfe_lane.gds: handoff-inputs-dfe_lane
	$(call handoff_layout,dfe_lane)

# the top cell, and for the top each block placed as often as its netlist instances it
define handoff_gds_check
mkdir -p $(@D)
klayout -zz -r flow/handoff/gds_check.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd design=$(1) -rd netlist=$(HANDOFF)/$(1)/$(1).v \
	-rd blocks="$(2)" > $@.new 2>&1 || { cat $@.new; rm -f $@.new; exit 1; }
grep -qx PASS $@.new || { cat $@.new; rm -f $@.new; exit 1; }
mv $@.new $@
endef

$(HANDOFF_LOGS)/dfe_lane_gds_check.log: $(addprefix $(HANDOFF_LANE)/dfe_lane,.gds .v) flow/handoff/gds_check.py
	$(call handoff_gds_check,dfe_lane,)

# abstract and netlists from one session
define handoff_abstract
mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
rm -f $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pg.v)
BLOCK_DB=$(call handoff_db,$(1)) CELL_NAME=$(1) OUTPUT_LEF=$(HANDOFF)/$(1)/$(1).lef \
	OUTPUT_VERILOG=$(HANDOFF)/$(1)/$(1).v OUTPUT_PG_VERILOG=$(HANDOFF)/$(1)/$(1)_pg.v \
	$(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(1)_abstract.log,$(HANDOFF_THREADS))
$(call handoff_written,$(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pg.v))
endef

$(HANDOFF_LANE)/dfe_lane.lef $(HANDOFF_LANE)/dfe_lane.v $(HANDOFF_LANE)/dfe_lane_pg.v &: \
		$(wildcard $(call handoff_db,dfe_lane)) flow/handoff/abstract.tcl | handoff-inputs-dfe_lane
	$(call handoff_abstract,dfe_lane)

# pins on the outline, both supplies, and obstructions from M1 up to the level's top layer: the tile's
# straps end on M5, and the top's mesh on M9
define handoff_lef_check
python3 flow/handoff/lef_check.py $< $(1) $(2) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
mv $@.new $@
endef

$(HANDOFF_LOGS)/dfe_lane_lef_check.log: $(HANDOFF_LANE)/dfe_lane.lef flow/handoff/lef_check.py
	$(call handoff_lef_check,dfe_lane,M5)

# timing models and mean clock arrivals, one session for each corner; the top reads the tile's model of
# the same corner and the memory's typical view at every corner
define handoff_liberty
mkdir -p $(@D) $(HANDOFF_LOGS)
rm -f $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt
CORNER=$$(echo $(2) | tr a-z A-Z) BLOCK_DB=$(call handoff_db,$(1)) BLOCK_SPEF=$(call handoff_spef,$(1)) \
	BLOCK_SDC=constraints/$(call handoff_module,$(1)).sdc CELL_NAME=$(1) MACRO_VIEWS="$(3)" \
	OUTPUT=$(HANDOFF)/$(1)/$(1)_$(2).lib ARRIVALS=$(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt \
	$(call layout,flow/handoff/liberty.tcl,$(HANDOFF_LOGS)/$(1)_liberty_$(2).log,$(HANDOFF_THREADS))
$(call handoff_written,$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt)
endef

$(HANDOFF_LANE)/dfe_lane_%.lib $(HANDOFF_LANE)/dfe_lane_%_arrival.txt &: \
		$(wildcard $(call handoff_db,dfe_lane) $(call handoff_spef,dfe_lane)) constraints/dfe_lane.sdc \
		flow/handoff/liberty.tcl | handoff-inputs-dfe_lane
	$(call handoff_liberty,dfe_lane,$*,)

# constraints of each mode, with every value written out; the project's constraints source a helper
# from outside the repository, which the written file must not need, and it is read back alone at SS
# on the level's own netlist, which the design it names must be
define handoff_sdc
mkdir -p $(@D) $(HANDOFF_LOGS)
rm -f $@ $@.new
TIMING_MODE=$(2) SETUP_SCRIPT=$(3) LANE_VIEWS=$(HANDOFF_LANE) BLOCK_DB=$(call handoff_db,$(1)) \
	BLOCK_SDC=constraints/$(call handoff_module,$(1)).sdc CELL_NAME=$(1) OUTPUT=$@.new \
	$(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1)_sdc_$(2).log,$(HANDOFF_THREADS))
$(call handoff_written,$@.new)
grep -q '^create_clock' $@.new || { echo "$@ has no clock"; exit 1; }
grep -qx 'current_design $(1)' $@.new || { echo "$@ does not name the design $(1)"; exit 1; }
if grep -n '/opt' $@.new || grep -v '^#' $@.new | grep -n -w source; then \
	echo "$@ still names a path or sources a file"; exit 1; fi
WRITTEN_SDC=$@.new NETLIST=$(HANDOFF)/$(1)/$(1).v CELL_NAME=$(1) MACRO_LEFS="$(4)" MACRO_VIEWS="$(5)" \
	$(call layout,flow/handoff/sdc_check.tcl,$(HANDOFF_LOGS)/$(1)_sdc_$(2)_check.log,$(HANDOFF_THREADS))
mv $@.new $@
endef

$(HANDOFF_LANE)/dfe_lane_%.sdc: $(wildcard $(call handoff_db,dfe_lane)) constraints/dfe_lane.sdc flow/handoff/sdc.tcl \
		flow/handoff/sdc_check.tcl $(HANDOFF_LANE)/dfe_lane.v | handoff-inputs-dfe_lane
	$(call handoff_sdc,dfe_lane,$*,flow/common/corners.tcl,,)

# the extraction's one file: the kit's rules hold a single process corner, which serves SS, TT and FF;
# a derivative's copy names its own design
handoff_spef_names = test "$$(LC_ALL=C sed -n '/^\*DESIGN /{p;q}' $(1))" = '*DESIGN "$(2)"'

define handoff_extraction
mkdir -p $(@D)
rm -f $@.new
LC_ALL=C sed '1,/^\*DESIGN /s/^\*DESIGN "$(call handoff_module,$(1))"$$/*DESIGN "$(1)"/' $(call handoff_spef,$(1)) > $@.new
$(call handoff_spef_names,$@.new,$(1)) || { echo "$@ does not name the design $(1)"; exit 1; }
mv $@.new $@
endef

$(HANDOFF_LANE)/dfe_lane.spef: $(wildcard $(call handoff_spef,dfe_lane)) | handoff-inputs-dfe_lane
	$(call handoff_extraction,dfe_lane)

$(HANDOFF_LANE)/MANIFEST: $(call handoff_views,dfe_lane) $(HANDOFF_LOGS)/dfe_lane_gds_check.log \
		$(HANDOFF_LOGS)/dfe_lane_lef_check.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $@ $(call handoff_views,dfe_lane)

# the top's abstract and models around a wrapper that instances it once, one session for each corner;
# the 13-lane top keeps its reports in the folder itself
handoff_readback_dir = $(HANDOFF)/readback$(if $(filter dfe_cluster,$(1)),,/$(1))
handoff-readback: $(foreach corner,ss ff,$(call handoff_readback_dir,$(TOP))/readback_$(corner).rpt)
handoff-readback16: $(foreach corner,ss ff,$(call handoff_readback_dir,dfe_cluster16)/readback_$(corner).rpt)

define handoff_readback
mkdir -p $(@D)
rm -f $@
CORNER=$(2) DESIGN=$(1) VIEWS=$(HANDOFF)/$(1) REPORT_DIR=$(@D) \
	$(call layout,flow/handoff/readback.tcl,$(@D)/readback_$(2).log,$(HANDOFF_THREADS))
$(call handoff_written,$@)
grep -E '^$(2) (edge|arrival):' $(@D)/readback_$(2).log
endef

# both tops by the same rules: the 13-lane top of the release and the derivative at 16 lanes
define handoff_top
$(HANDOFF)/$(1)/$(1).gds: handoff-inputs-$(1)
	$(if $(filter $(1),$(call handoff_module,$(1))),$$(call handoff_layout,$(1)),$$(call handoff_layout_renamed,$(1)))

$(HANDOFF_LOGS)/$(1)_gds_check.log: $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v) flow/handoff/gds_check.py
	$$(call handoff_gds_check,$(1),dfe_lane fakeram7_256x32)

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: \
		$(wildcard $(call handoff_db,$(1))) flow/handoff/abstract.tcl | handoff-inputs-$(1)
	$$(call handoff_abstract,$(1))

$(HANDOFF_LOGS)/$(1)_lef_check.log: $(HANDOFF)/$(1)/$(1).lef flow/handoff/lef_check.py
	$$(call handoff_lef_check,$(1),M9)

$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1)_%_arrival.txt &: \
		$(wildcard $(call handoff_db,$(1)) $(call handoff_spef,$(1))) constraints/$(call handoff_module,$(1)).sdc \
		flow/handoff/liberty.tcl $(HANDOFF_LANE)/dfe_lane_%.lib | handoff-inputs-$(1)
	$$(call handoff_liberty,$(1),$$*,$(HANDOFF_SRAM_LIB) $(HANDOFF_LANE)/dfe_lane_$$*.lib)

$(HANDOFF)/$(1)/$(1)_%.sdc: $(wildcard $(call handoff_db,$(1))) constraints/$(call handoff_module,$(1)).sdc \
		flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl $(HANDOFF)/$(1)/$(1).v \
		$(addprefix $(HANDOFF_LANE)/dfe_lane,.lef _ss.lib _ff.lib) | handoff-inputs-$(1)
	$$(call handoff_sdc,$(1),$$*,flow/dfe_cluster/views.tcl,$(HANDOFF_TOP_LEFS),$(HANDOFF_TOP_SS_VIEWS))

$(HANDOFF)/$(1)/$(1).spef: $(wildcard $(call handoff_spef,$(1))) | handoff-inputs-$(1)
	$$(call handoff_extraction,$(1))

$(HANDOFF)/$(1)/MANIFEST: $(call handoff_views,$(1)) $(HANDOFF_LOGS)/$(1)_gds_check.log \
		$(HANDOFF_LOGS)/$(1)_lef_check.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $$@ $(call handoff_views,$(1))

$(call handoff_readback_dir,$(1))/readback_%.rpt: $(HANDOFF)/$(1)/MANIFEST flow/handoff/readback.tcl
	$$(call handoff_readback,$(1),$$*)
endef

$(foreach top,dfe_cluster dfe_cluster16,$(eval $(call handoff_top,$(top))))

# the checks on the derivative's names, each given a view as it would be without the rename, where
# each must fail, and fail on the name
HANDOFF_BAD := $(HANDOFF)/name_bad

define handoff_failed_on
grep -qF "$(2)" $(1) || { cat $(1); echo "$(1): failed, but not on the name"; exit 1; }
echo "fails as it must: $$(grep -m1 -F "$(2)" $(1))"
endef

handoff-name-bad: $(HANDOFF_CLUSTER16)/MANIFEST
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views

	if klayout -zz -r flow/handoff/gds_rename.py -rd source=$(HANDOFF_CLUSTER16)/dfe_cluster16.gds \
		-rd output=$(HANDOFF_BAD)/renamed.gds -rd old_name=dfe_cluster -rd new_name=dfe_cluster16 \
		> $(HANDOFF_BAD)/gds_rename.log 2>&1; then cat $(HANDOFF_BAD)/gds_rename.log; echo "passed on a bad input"; exit 1; fi
	$(call handoff_failed_on,$(HANDOFF_BAD)/gds_rename.log,top cells ['dfe_cluster16'])

	if klayout -zz -r flow/handoff/gds_check.py -rd gds=$(call handoff_gds,dfe_cluster16) -rd design=dfe_cluster16 \
		-rd netlist=$(HANDOFF_CLUSTER16)/dfe_cluster16.v -rd blocks="dfe_lane fakeram7_256x32" \
		> $(HANDOFF_BAD)/gds_check.log 2>&1; then cat $(HANDOFF_BAD)/gds_check.log; echo "passed on a bad input"; exit 1; fi
	$(call handoff_failed_on,$(HANDOFF_BAD)/gds_check.log,top cells ['dfe_cluster'])

	test -s $(call handoff_spef,dfe_cluster16)
	if $(call handoff_spef_names,$(call handoff_spef,dfe_cluster16),dfe_cluster16); then \
		echo "$(call handoff_spef,dfe_cluster16) passed as naming dfe_cluster16"; exit 1; fi
	echo "fails as it must: $(call handoff_spef,dfe_cluster16) does not name dfe_cluster16"

	sed 's/^\(MACRO\|END\|  FOREIGN\) dfe_cluster16\b/\1 dfe_cluster/' $(HANDOFF_CLUSTER16)/dfe_cluster16.lef \
		> $(HANDOFF_BAD)/views/dfe_cluster16.lef
	if python3 flow/handoff/lef_check.py $(HANDOFF_BAD)/views/dfe_cluster16.lef dfe_cluster16 M9 \
		> $(HANDOFF_BAD)/lef_check.log 2>&1; then cat $(HANDOFF_BAD)/lef_check.log; echo "passed on a bad input"; exit 1; fi
	$(call handoff_failed_on,$(HANDOFF_BAD)/lef_check.log,has no macro dfe_cluster16)

	sed 's/^current_design dfe_cluster16$$/current_design dfe_cluster/' $(HANDOFF_CLUSTER16)/dfe_cluster16_func.sdc \
		> $(HANDOFF_BAD)/views/dfe_cluster16_func.sdc
	if ( WRITTEN_SDC=$(HANDOFF_BAD)/views/dfe_cluster16_func.sdc NETLIST=$(HANDOFF_CLUSTER16)/dfe_cluster16.v \
		CELL_NAME=dfe_cluster16 MACRO_LEFS="$(HANDOFF_TOP_LEFS)" MACRO_VIEWS="$(HANDOFF_TOP_SS_VIEWS)" \
		$(call layout,flow/handoff/sdc_check.tcl,$(HANDOFF_BAD)/sdc_check_run.log,$(HANDOFF_THREADS)) ) \
		> $(HANDOFF_BAD)/sdc_check.log 2>&1; then cat $(HANDOFF_BAD)/sdc_check.log; echo "passed on a bad input"; exit 1; fi
	$(call handoff_failed_on,$(HANDOFF_BAD)/sdc_check.log,dfe_cluster16_func.sdc does not read clean)

	for file in dfe_cluster16.v dfe_cluster16.lef dfe_cluster16_ss_arrival.txt; do \
		ln -sf $(abspath $(HANDOFF_CLUSTER16))/$$file $(HANDOFF_BAD)/views/$$file; done
	sed -e 's/^library (dfe_cluster16_ss)/library (dfe_cluster_ss)/' -e 's/^  cell ("dfe_cluster16")/  cell ("dfe_cluster")/' \
		$(HANDOFF_CLUSTER16)/dfe_cluster16_ss.lib > $(HANDOFF_BAD)/views/dfe_cluster16_ss.lib
	if ( CORNER=ss DESIGN=dfe_cluster16 VIEWS=$(HANDOFF_BAD)/views REPORT_DIR=$(HANDOFF_BAD) \
		$(call layout,flow/handoff/readback.tcl,$(HANDOFF_BAD)/readback_run.log,$(HANDOFF_THREADS)) ) \
		> $(HANDOFF_BAD)/readback.log 2>&1; then cat $(HANDOFF_BAD)/readback.log; echo "passed on a bad input"; exit 1; fi
	$(call handoff_failed_on,$(HANDOFF_BAD)/readback.log,has no cell dfe_cluster16 in a library dfe_cluster16_ss)
