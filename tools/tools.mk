FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8

export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl

# $(call synthesize,TOP,OUT_DIR,SDC,SOURCES)
synthesize = MODE=func THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# $(call layout,SCRIPT,LOG,THREADS)
layout = MODE=func laypnr -exit -no_splash -threads $(3) -log $(2) $(1) > /dev/null \
	|| { tail -20 $(2); exit 1; }

# $(call simulate,TOP,FILES): four-state simulation at zero delay
SIM_THREADS ?= 4
simulate = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top $(1) $(2)
