# ECO 1 (release 1.1): the patched copy of the RTL and testbench, its
# synthesis, the patch logic, and the layout ECO on the routed release 1.0
# database, with gatesyn and laypnr through ORFS's run target
#
# Included from the top Makefile after tools/flow.mk and tools/synth.mk.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_BASE := $(FLOW_WORK)/results/asap7/calicut_npd/base
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/calicut_npd/eco1
ECO1_LOGS := $(FLOW_WORK)/logs/asap7/calicut_npd/eco1
ECO1_FINAL := $(FLOW_WORK)/results/eco1
ECO1_SDC := constraints/calicut_npd.sdc constraints/calicut_npd_eco1.sdc
ECO1_FLOW_SDC := $(CURDIR)/constraints/calicut_npd_eco1_flow.sdc
ECO1_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco1.json"))["files"]))' 2>/dev/null)

.PHONY: eco1-src eco1-synth eco1-patch flow-eco1 eco1-bench eco1-views eco1-views-update eco1-clean

# copy of the sources with eco/eco1.patch applied
eco1-src: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: eco/eco1.patch $(wildcard rtl/*.sv tb/*.sv tb/*.rst)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < eco/eco1.patch
	touch $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
eco1-synth: $(ECO1_DIR)/synth/calicut_npd.v

$(ECO1_DIR)/synth/calicut_npd.v: $(ECO1_SRC)/.patched $(ECO1_SDC) tools/synth.tcl tools/eco.mk
	mkdir -p $(@D)
	gatesyn tools/synth.tcl out=$(@D) threads=$(SYNTH_THREADS) "sdc=$(ECO1_SDC)" $(ECO1_RTL) \
	    > $(@D)/calicut_npd.log 2>&1 || { tail -n 30 $(@D)/calicut_npd.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/calicut_npd.log || true

# the patch logic alone, which the layout ECO places
eco1-patch: $(ECO1_DIR)/patch/calicut_npd_eco1_patch.v

$(ECO1_DIR)/patch/calicut_npd_eco1_patch.v: eco/eco1_patch.sv rtl/npd_sync.sv \
		constraints/calicut_npd_eco1_patch.sdc tools/synth.tcl
	mkdir -p $(@D)
	gatesyn tools/synth.tcl top=calicut_npd_eco1_patch out=$(@D) threads=$(SYNTH_THREADS) \
	    sdc=constraints/calicut_npd_eco1_patch.sdc rtl/npd_sync.sv eco/eco1_patch.sv \
	    > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(@D)/synth.log

# Layout ECO: the patch placed and routed on the final database of release
# 1.0, then the post-route repair of flow/eco.tcl and ORFS's final stage in
# the variant eco1
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco1 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_DIR)/synth/calicut_npd.v SDC_FILE=$(ECO1_FLOW_SDC)

ECO1_DEF = ODB_FILE=$(ECO1_RESULTS)/$(1).odb DEF_FILE=$(ECO1_RESULTS)/$(1).def \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

$(ECO1_RESULTS)/5_3_fillcell.odb: $(ECO1_BASE)/6_final.odb $(ECO1_DIR)/patch/calicut_npd_eco1_patch.v \
		$(ECO1_DIR)/synth/calicut_npd.v eco/eco1_map.tcl $(FLOW_SCRIPTS)/functional_eco.tcl
	mkdir -p $(@D) $(ECO1_LOGS)
	$(ECO1_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/functional_eco.tcl RUN_LOG_NAME_STEM=5_3_eco1 \
	  ECO_NAME=eco1 ECO_START_DB=$(abspath $<) ECO_MAP=$(CURDIR)/eco/eco1_map.tcl \
	  ECO_PATCH=$(CURDIR)/$(ECO1_DIR)/patch/calicut_npd_eco1_patch.v \
	  ECO_NAMES=$(CURDIR)/$(ECO1_DIR)/synth/calicut_npd.v run > /dev/null \
	  || { grep -h -e '^Eco:' -e '^Error' -e 'ERROR' $(ECO1_LOGS)/5_3_eco1.log; exit 1; }
	grep -h '^Eco:' $(ECO1_LOGS)/5_3_eco1.log

$(ECO1_RESULTS)/5_4_eco.odb: $(ECO1_RESULTS)/5_3_fillcell.odb $(FLOW_SCRIPTS)/eco.tcl \
		$(ECO1_FLOW_SDC) $(wildcard constraints/*.sdc)
	$(ECO1_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null \
	  || { grep -h -e '^Eco:' -e '^Error' -e 'ERROR' $(ECO1_LOGS)/5_4_eco.log; exit 1; }
	grep -h '^Eco:' $(ECO1_LOGS)/5_4_eco.log

$(ECO1_FINAL)/final.def: $(ECO1_RESULTS)/5_4_eco.odb
	cp -p $< $(ECO1_RESULTS)/5_route.odb
	cp -p $(ECO1_BASE)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call ECO1_DEF,5_3_fillcell)
	mkdir -p $(@D)
	cp -p $(ECO1_RESULTS)/6_final.gds $(@D)/final.gds
	cp -p $(ECO1_RESULTS)/6_final.def $@

flow-eco1: $(ECO1_FINAL)/final.def

# Hand-off views of release 1.1. The model sessions copy the constraints, so
# they get both files joined into one.
$(ECO1_DIR)/views.sdc: $(ECO1_SDC)
	mkdir -p $(@D)
	cat $(ECO1_SDC) > $@

eco1-views: $(ECO1_FINAL)/final.def $(ECO1_DIR)/views.sdc
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views_eco1 VIEWS_RESULTS=$(ECO1_RESULTS) \
	  VIEWS_SDC=$(ECO1_DIR)/views.sdc

eco1-views-update: eco1-views
	mkdir -p views/eco1
	cp build/views_eco1/calicut_npd_ss.lib build/views_eco1/calicut_npd_ff.lib views/eco1/
	cmp build/views_eco1/calicut_npd.lef views/calicut_npd.lef

# the patched testbench on the patched RTL
eco1-bench: eco1-src
	signoff run signoff/calicut_npd_eco1.toml --only lock,design,bench --out build/signoff/calicut_npd_eco1.bench

eco1-clean:
	rm -rf $(ECO1_DIR) $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_FINAL) \
	  $(FLOW_WORK)/reports/asap7/calicut_npd/eco1 $(FLOW_WORK)/objects/asap7/calicut_npd/eco1
