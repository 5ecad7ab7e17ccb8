ifndef synthesize
include tools/tools.mk
endif

HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_LANE := $(HANDOFF)/dfe_lane
HANDOFF_CLUSTER := $(HANDOFF)/dfe_cluster
HANDOFF_THREADS ?= 4
HANDOFF_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# the routed levels are read as they stand: no rule here rebuilds them, and a view is made again only
# when its database is newer
handoff_db = build/$(1)/layout/6_final.odb
handoff_spef = build/$(1)/layout/6_final.spef
handoff_gds = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(1).toml', 'rb'))['files']['gds'])")
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v .spef _func.sdc _shift.sdc \
	$(foreach corner,ss tt ff,_$(corner).lib _$(corner)_arrival.txt))

.PHONY: handoff handoff-inputs handoff-readback
handoff: $(HANDOFF_LANE)/MANIFEST $(HANDOFF_CLUSTER)/MANIFEST

# a layout older than its database would not match the other views
handoff-inputs:
	@for level in dfe_lane dfe_cluster; do \
		for file in build/$$level/layout/6_final.odb build/$$level/layout/6_final.spef; do \
			test -s $$file || { echo "$$file is missing: make final-lane and final-cluster build the routed levels"; exit 1; }; \
		done; \
	done
	@for gds in $(call handoff_gds,dfe_lane) $(call handoff_gds,dfe_cluster); do \
		test -s $$gds || { echo "$$gds, which the sign-off configuration names, is missing"; exit 1; }; \
	done
	@test $(call handoff_gds,dfe_lane) -nt $(call handoff_db,dfe_lane) \
		|| { echo "$(call handoff_gds,dfe_lane) is older than $(call handoff_db,dfe_lane)"; exit 1; }
	@test $(call handoff_gds,dfe_cluster) -nt $(call handoff_db,dfe_cluster) \
		|| { echo "$(call handoff_gds,dfe_cluster) is older than $(call handoff_db,dfe_cluster)"; exit 1; }

define handoff_written
for file in $(1); do test -s $$file || { echo "$$file was not written"; exit 1; }; done
endef

# layout: the file that the sign-off configuration names, copied only when it differs
define handoff_layout
mkdir -p $(@D)
cmp -s $(call handoff_gds,$(1)) $@ || cp $(call handoff_gds,$(1)) $@
endef

$(HANDOFF_LANE)/dfe_lane.gds: handoff-inputs
	$(call handoff_layout,dfe_lane)

$(HANDOFF_CLUSTER)/dfe_cluster.gds: handoff-inputs
	$(call handoff_layout,dfe_cluster)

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

$(HANDOFF_LOGS)/dfe_cluster_gds_check.log: $(addprefix $(HANDOFF_CLUSTER)/dfe_cluster,.gds .v) flow/handoff/gds_check.py
	$(call handoff_gds_check,dfe_cluster,dfe_lane fakeram7_256x32)

# abstract and netlists from one session
define handoff_abstract
mkdir -p $(HANDOFF)/$(1) $(HANDOFF_LOGS)
rm -f $(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pg.v)
BLOCK_DB=$(call handoff_db,$(1)) OUTPUT_LEF=$(HANDOFF)/$(1)/$(1).lef OUTPUT_VERILOG=$(HANDOFF)/$(1)/$(1).v \
	OUTPUT_PG_VERILOG=$(HANDOFF)/$(1)/$(1)_pg.v \
	$(call layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(1)_abstract.log,$(HANDOFF_THREADS))
$(call handoff_written,$(addprefix $(HANDOFF)/$(1)/$(1),.lef .v _pg.v))
endef

$(HANDOFF_LANE)/dfe_lane.lef $(HANDOFF_LANE)/dfe_lane.v $(HANDOFF_LANE)/dfe_lane_pg.v &: \
		$(wildcard $(call handoff_db,dfe_lane)) flow/handoff/abstract.tcl | handoff-inputs
	$(call handoff_abstract,dfe_lane)

$(HANDOFF_CLUSTER)/dfe_cluster.lef $(HANDOFF_CLUSTER)/dfe_cluster.v $(HANDOFF_CLUSTER)/dfe_cluster_pg.v &: \
		$(wildcard $(call handoff_db,dfe_cluster)) flow/handoff/abstract.tcl | handoff-inputs
	$(call handoff_abstract,dfe_cluster)

# pins on the outline, both supplies, and obstructions from M1 up to the level's top layer: the tile's
# straps end on M5, and the top's mesh on M9
define handoff_lef_check
python3 flow/handoff/lef_check.py $< $(1) $(2) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
mv $@.new $@
endef

$(HANDOFF_LOGS)/dfe_lane_lef_check.log: $(HANDOFF_LANE)/dfe_lane.lef flow/handoff/lef_check.py
	$(call handoff_lef_check,dfe_lane,M5)

$(HANDOFF_LOGS)/dfe_cluster_lef_check.log: $(HANDOFF_CLUSTER)/dfe_cluster.lef flow/handoff/lef_check.py
	$(call handoff_lef_check,dfe_cluster,M9)

# timing models and mean clock arrivals, one session for each corner; the top reads the tile's model of
# the same corner and the memory's typical view at every corner
define handoff_liberty
mkdir -p $(@D) $(HANDOFF_LOGS)
rm -f $(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt
CORNER=$$(echo $(2) | tr a-z A-Z) BLOCK_DB=$(call handoff_db,$(1)) BLOCK_SPEF=$(call handoff_spef,$(1)) \
	BLOCK_SDC=constraints/$(1).sdc MACRO_VIEWS="$(3)" OUTPUT=$(HANDOFF)/$(1)/$(1)_$(2).lib \
	ARRIVALS=$(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt \
	$(call layout,flow/handoff/liberty.tcl,$(HANDOFF_LOGS)/$(1)_liberty_$(2).log,$(HANDOFF_THREADS))
$(call handoff_written,$(HANDOFF)/$(1)/$(1)_$(2).lib $(HANDOFF)/$(1)/$(1)_$(2)_arrival.txt)
endef

$(HANDOFF_LANE)/dfe_lane_%.lib $(HANDOFF_LANE)/dfe_lane_%_arrival.txt &: \
		$(wildcard $(call handoff_db,dfe_lane) $(call handoff_spef,dfe_lane)) constraints/dfe_lane.sdc \
		flow/handoff/liberty.tcl | handoff-inputs
	$(call handoff_liberty,dfe_lane,$*,)

$(HANDOFF_CLUSTER)/dfe_cluster_%.lib $(HANDOFF_CLUSTER)/dfe_cluster_%_arrival.txt &: \
		$(wildcard $(call handoff_db,dfe_cluster) $(call handoff_spef,dfe_cluster)) constraints/dfe_cluster.sdc \
		flow/handoff/liberty.tcl $(HANDOFF_LANE)/dfe_lane_%.lib | handoff-inputs
	$(call handoff_liberty,dfe_cluster,$*,$(HANDOFF_SRAM_LIB) $(HANDOFF_LANE)/dfe_lane_$*.lib)

# constraints of each mode, with every value written out; the project's constraints source a helper
# from outside the repository, which the written file must not need, and it is read back alone at SS
define handoff_sdc
mkdir -p $(@D) $(HANDOFF_LOGS)
rm -f $@ $@.new
TIMING_MODE=$(2) SETUP_SCRIPT=$(3) LANE_VIEWS=$(HANDOFF_LANE) BLOCK_DB=$(call handoff_db,$(1)) \
	BLOCK_SDC=constraints/$(1).sdc OUTPUT=$@.new \
	$(call layout,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1)_sdc_$(2).log,$(HANDOFF_THREADS))
$(call handoff_written,$@.new)
grep -q '^create_clock' $@.new || { echo "$@ has no clock"; exit 1; }
if grep -n '/opt' $@.new || grep -v '^#' $@.new | grep -n -w source; then \
	echo "$@ still names a path or sources a file"; exit 1; fi
WRITTEN_SDC=$@.new BLOCK_DB=$(call handoff_db,$(1)) MACRO_VIEWS="$(4)" \
	$(call layout,flow/handoff/sdc_check.tcl,$(HANDOFF_LOGS)/$(1)_sdc_$(2)_check.log,$(HANDOFF_THREADS))
mv $@.new $@
endef

$(HANDOFF_LANE)/dfe_lane_%.sdc: $(wildcard $(call handoff_db,dfe_lane)) constraints/dfe_lane.sdc flow/handoff/sdc.tcl \
		flow/handoff/sdc_check.tcl | handoff-inputs
	$(call handoff_sdc,dfe_lane,$*,flow/common/corners.tcl,)

$(HANDOFF_CLUSTER)/dfe_cluster_%.sdc: $(wildcard $(call handoff_db,dfe_cluster)) constraints/dfe_cluster.sdc \
		flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl $(addprefix $(HANDOFF_LANE)/dfe_lane,.lef _ss.lib _ff.lib) \
		| handoff-inputs
	$(call handoff_sdc,dfe_cluster,$*,flow/dfe_cluster/views.tcl,$(HANDOFF_SRAM_LIB) $(HANDOFF_LANE)/dfe_lane_ss.lib)

# the extraction's one file: the kit's rules hold a single process corner, which serves SS, TT and FF
$(HANDOFF_LANE)/dfe_lane.spef: $(wildcard $(call handoff_spef,dfe_lane)) | handoff-inputs
	mkdir -p $(@D)
	cp $(call handoff_spef,dfe_lane) $@

$(HANDOFF_CLUSTER)/dfe_cluster.spef: $(wildcard $(call handoff_spef,dfe_cluster)) | handoff-inputs
	mkdir -p $(@D)
	cp $(call handoff_spef,dfe_cluster) $@

$(HANDOFF_LANE)/MANIFEST: $(call handoff_views,dfe_lane) $(HANDOFF_LOGS)/dfe_lane_gds_check.log \
		$(HANDOFF_LOGS)/dfe_lane_lef_check.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $@ $(call handoff_views,dfe_lane)

$(HANDOFF_CLUSTER)/MANIFEST: $(call handoff_views,dfe_cluster) $(HANDOFF_LOGS)/dfe_cluster_gds_check.log \
		$(HANDOFF_LOGS)/dfe_cluster_lef_check.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $@ $(call handoff_views,dfe_cluster)

# the top's abstract and models around a wrapper that instances it once, one session for each corner
handoff-readback: $(HANDOFF)/readback/readback_ss.rpt $(HANDOFF)/readback/readback_ff.rpt

$(HANDOFF)/readback/readback_%.rpt: $(HANDOFF_CLUSTER)/MANIFEST flow/handoff/readback.tcl
	mkdir -p $(@D)
	rm -f $@
	CORNER=$* VIEWS=$(HANDOFF_CLUSTER) REPORT_DIR=$(@D) \
		$(call layout,flow/handoff/readback.tcl,$(@D)/readback_$*.log,$(HANDOFF_THREADS))
	$(call handoff_written,$@)
	grep -E '^$* (edge|arrival):' $(@D)/readback_$*.log
