# Release 2.1: the patched copy of the RTL and testbench, its synthesis, and
# the metal-only ECO on the spare cells of the routed release 2.0 database,
# with gatesyn and laypnr through ORFS's run target
#
# Included from the top Makefile after tools/flow.mk and tools/synth.mk.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_BASE := $(FLOW_WORK)/results/asap7/calicut_npd/base
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/calicut_npd/eco2
ECO2_LOGS := $(FLOW_WORK)/logs/asap7/calicut_npd/eco2
ECO2_FINAL := $(FLOW_WORK)/results/eco2
ECO2_SDC := constraints/calicut_npd.sdc constraints/calicut_npd_eco2.sdc
ECO2_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/eco2.json"))["files"]))' 2>/dev/null)
ECO2_LAYERS := M2-M4

.PHONY: eco2-src eco2-synth flow-eco2 eco2-bench eco2-function eco2-views eco2-views-update \
	eco2-masks eco2-own-checks eco2-picture eco2-report eco2-compare eco2-clean

# copy of the sources with eco/eco2.patch applied
eco2-src: $(ECO2_SRC)/.patched

$(ECO2_SRC)/.patched: eco/eco2.patch $(wildcard rtl/*.sv tb/*.sv tb/*.rst)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < eco/eco2.patch
	touch $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
eco2-synth: $(ECO2_DIR)/synth/calicut_npd.v

$(ECO2_DIR)/synth/calicut_npd.v: $(ECO2_SRC)/.patched constraints/calicut_npd.sdc tools/synth.tcl tools/eco2.mk
	mkdir -p $(@D)
	gatesyn tools/synth.tcl out=$(@D) threads=$(SYNTH_THREADS) sdc=constraints/calicut_npd.sdc $(ECO2_RTL) \
	    > $(@D)/calicut_npd.log 2>&1 || { tail -n 30 $(@D)/calicut_npd.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/calicut_npd.log || true

# Layout ECO: the spares of the map rewired on the final database of release
# 2.0 and the changed nets routed on M2 to M4 (flow/metal_eco.tcl), then
# ORFS's final stage and GDS in the variant eco2
ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco2 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO2_DIR)/synth/calicut_npd.v SDC_FILE=$(FLOW_SDC)

$(ECO2_RESULTS)/5_eco.odb: $(ECO2_BASE)/6_final.odb eco/eco2_map.tcl $(FLOW_SCRIPTS)/metal_eco.tcl
	mkdir -p $(@D) $(ECO2_LOGS)
	$(ECO2_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/metal_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_NAME=eco2 ECO_START_DB=$(abspath $<) ECO_MAP=$(CURDIR)/eco/eco2_map.tcl \
	  ECO_LAYERS=$(ECO2_LAYERS) run > /dev/null \
	  || { grep -h -e '^Eco:' -e '^Error' -e 'ERROR' $(ECO2_LOGS)/5_eco.log; exit 1; }
	grep -h -e '^Eco:' -e 'DRT-9905' $(ECO2_LOGS)/5_eco.log

$(ECO2_FINAL)/final.def: $(ECO2_RESULTS)/5_eco.odb constraints/calicut_npd_eco2.sdc
	cp -p $< $(ECO2_RESULTS)/5_route.odb
	cat $(ECO2_BASE)/5_route.sdc constraints/calicut_npd_eco2.sdc > $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp -p $(ECO2_RESULTS)/6_final.gds $(@D)/final.gds
	cp -p $(ECO2_RESULTS)/6_final.def $@

flow-eco2: $(ECO2_FINAL)/final.def

# Hand-off views of release 2.1; the abstract must stay release 2.0's
$(ECO2_DIR)/views.sdc: $(ECO2_SDC)
	mkdir -p $(@D)
	cat $(ECO2_SDC) > $@

eco2-views: $(ECO2_FINAL)/final.def $(ECO2_DIR)/views.sdc
	$(MAKE) --no-print-directory views VIEWS_DIR=build/views_eco2 VIEWS_RESULTS=$(ECO2_RESULTS) \
	  VIEWS_SDC=$(ECO2_DIR)/views.sdc
	cmp build/views_eco2/calicut_npd.lef views/calicut_npd.lef

eco2-views-update: eco2-views
	mkdir -p views/eco2
	cp build/views_eco2/calicut_npd_ss.lib build/views_eco2/calicut_npd_ff.lib views/eco2/

# the patched testbench on the patched RTL
eco2-bench: eco2-src
	signoff run signoff/calicut_npd_eco2.toml --only design,bench --out build/signoff/calicut_npd_eco2.bench

eco2-function: eco2-src
	signoff run signoff/calicut_npd_eco2.toml --only design,bench,mutants,coverage \
	  --out build/signoff/calicut_npd_eco2.function

# Own checks of the ECO layout, with the parasitics of its own whole sign-off
# run, and the masks that differ from release 2.0's, layer by layer
eco2-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_RESULTS=$(ECO2_RESULTS) OWN_WORK=build/own_eco2 \
	  OWN_SIGNOFF_DIR=build/signoff/calicut_npd_eco2 OWN_SPARE_USED=eco/eco2_map.tcl

# picture of the changed region, from the final DEF
eco2-picture: $(ECO2_FINAL)/final.def
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO2_FINAL)/final.def PICTURE_MAP=eco/eco2_map.tcl \
	  PICTURE_NETS=$(ECO2_RESULTS)/5_eco_nets.txt PICTURE_PNG=runs/eco2_region.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl > $(ECO2_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO2_DIR)/picture.log; exit 1; }
	grep '^Picture:' $(ECO2_DIR)/picture.log

# Tables of the run record: spares used, nets routed, clock arrival at the
# new flops, and release 2.0 against 2.1, from the whole sign-off runs of
# both configurations and the chains of both own checks
eco2-report:
	python3 scripts/eco_report.py --map eco/eco2_map.tcl --def $(ECO2_FINAL)/final.def \
	  --netlist $(ECO2_RESULTS)/6_final.v --nets $(ECO2_RESULTS)/5_eco_nets.txt \
	  --before build/signoff/calicut_npd/timing --after build/signoff/calicut_npd_eco2/timing

eco2-compare:
	python3 scripts/release_compare.py build/signoff/calicut_npd build/signoff/calicut_npd_eco2 \
	  --chains build/own/scan_shift/chains.txt build/own_eco2/scan_shift/chains.txt \
	  --names "Release 2.0" "Release 2.1"

ECO2_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO2_HELD := M1,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9

eco2-masks: $(ECO2_FINAL)/final.def
	mkdir -p $(ECO2_DIR)/masks
	$(ECO2_PYTHON) scripts/mask_diff.py $(FLOW_WORK)/results/final.gds $(ECO2_FINAL)/final.gds \
	  --held $(ECO2_HELD) --csv $(ECO2_DIR)/masks/masks.csv \
	  --defs $(FLOW_WORK)/results/final.def $(ECO2_FINAL)/final.def | tee $(ECO2_DIR)/masks/masks.txt; \
	  exit $${PIPESTATUS[0]}

eco2-clean:
	rm -rf $(ECO2_DIR) $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_FINAL) build/views_eco2 \
	  $(FLOW_WORK)/reports/asap7/calicut_npd/eco2 $(FLOW_WORK)/objects/asap7/calicut_npd/eco2
