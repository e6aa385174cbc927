# Synthesis with gatesyn, included by the top Makefile

# Threads are pinned to keep to our share of the machine. The netlist is the
# same at any count.
SYNTH_THREADS := 8

SYNTH_DIR ?= build/synth
SYNTH_DESIGN ?= design.json

# The netlist is built for the 1.06 GHz grade, whose area fits the outline at
# the starting utilization. The layout speeds it up to 714 ps by Vt swaps and
# sizing.
SYNTH_CORE_PERIOD := 943

# sources, defines and SRAM of the product, from its design file
SYNTH_FIELD = $(shell python3 -c 'import json, sys; d = json.load(open("$(SYNTH_DESIGN)")); print($(1))' 2>/dev/null)
SYNTH_RTL := $(call SYNTH_FIELD," ".join(d["files"]))
ifeq ($(strip $(SYNTH_RTL)),)
SYNTH_RTL := rtl/npd_pkg.sv $(filter-out rtl/npd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
SYNTH_DEFINES := $(call SYNTH_FIELD," ".join(d.get("defines") or []))
SYNTH_SRAM := $(or $(call SYNTH_FIELD,d["macros"][0]),fakeram_256x128)

.PHONY: synth
synth: $(SYNTH_DIR)/calicut_npd.v

$(SYNTH_DIR)/calicut_npd.v: $(SYNTH_RTL) $(wildcard $(SYNTH_DESIGN)) constraints/calicut_npd.sdc tools/synth.tcl tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	CORE_PERIOD_VALUE=$(SYNTH_CORE_PERIOD) gatesyn tools/synth.tcl out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	    sram=$(SYNTH_SRAM) $(if $(SYNTH_DEFINES),'defines=$(SYNTH_DEFINES)') $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/calicut_npd.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/calicut_npd.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/calicut_npd.log || true
