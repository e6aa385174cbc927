# Synthesis with gatesyn, included by the top Makefile

# Threads are pinned to keep to our share of the machine. The netlist is the
# same at any count.
SYNTH_THREADS := 8

SYNTH_DIR := build/synth

# The netlist is built for the 1.06 GHz grade, whose area fits the outline at
# the starting utilization. The layout speeds it up to 714 ps by Vt swaps and
# sizing.
SYNTH_CORE_PERIOD := 943
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(SYNTH_RTL)),)
SYNTH_RTL := rtl/npd_pkg.sv $(filter-out rtl/npd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

.PHONY: synth
synth: $(SYNTH_DIR)/calicut_npd.v

$(SYNTH_DIR)/calicut_npd.v: $(SYNTH_RTL) $(wildcard design.json) constraints/calicut_npd.sdc tools/synth.tcl tools/synth.mk
	mkdir -p $(SYNTH_DIR)
	CORE_PERIOD_VALUE=$(SYNTH_CORE_PERIOD) gatesyn tools/synth.tcl out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/calicut_npd.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/calicut_npd.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/calicut_npd.log || true
