# Release 4.1 of the wide derivative: the patched copy of the RTL and unit
# testbench, its synthesis, and the metal-only ECO on the routed release 4.0
# wide database, with gatesyn and laypnr through ORFS's run target
#
# The top Makefile included it after tools/flow.mk and tools/synth.mk up to
# commit fd8ef1b (release 5.2), where the release 4.0 wide layout that it
# starts from is `make layout-wide`. From release 6.0 the wide derivative is
# laid out from the RTL and this file is not included.

WIDE41_DIR := build/wide41
WIDE41_SRC := $(WIDE41_DIR)/src
WIDE41_WORK := $(CURDIR)/build/wide/flow
WIDE41_BASE := $(WIDE41_WORK)/results/asap7/calicut_npd/base
WIDE41_RESULTS := $(WIDE41_WORK)/results/asap7/calicut_npd/wide41
WIDE41_LOGS := $(WIDE41_WORK)/logs/asap7/calicut_npd/wide41
WIDE41_FINAL := $(WIDE41_WORK)/results/wide41
WIDE41_NETLIST := $(CURDIR)/$(WIDE41_DIR)/synth/calicut_npd.v
WIDE41_LAYERS := M2-M4
WIDE41_HELD := M1,V4,M5,V5,M6,V6,M7,V7,M8,V8,M9,V9

.PHONY: wide41-src wide41-synth flow-wide41 write-bench-41 wide41-views wide41-views-update \
	wide41-equivalence wide41-masks wide41-own-checks wide41-own-checks-standard wide41-port-paths \
	wide41-port-paths-standard wide41-picture wide41-report wide41-compare wide41-clean

# copy of the sources with eco/wide41.patch applied
wide41-src: $(WIDE41_SRC)/.patched

$(WIDE41_SRC)/.patched: eco/wide41.patch $(wildcard rtl/*.sv tests/wide/*.sv)
	rm -rf $(WIDE41_SRC)
	mkdir -p $(WIDE41_SRC)
	cp -r rtl tests $(WIDE41_SRC)/
	patch -d $(WIDE41_SRC) -p1 --no-backup-if-mismatch --quiet < eco/wide41.patch
	touch $@

# synthesis of the patched RTL, the reference of the ECO's equivalence
wide41-synth: wide41-src
	$(MAKE) --no-print-directory synth PRODUCT=wide SYNTH_DESIGN=eco/wide41.json SYNTH_DIR=$(WIDE41_DIR)/synth

# Layout ECO: the pins of the map rewired on the final release 4.0 wide
# database and the changed nets routed on M2 to M4 (flow/metal_eco.tcl), then
# ORFS's final stage and GDS in the variant wide41
WIDE41_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config_wide.mk WORK_HOME=$(WIDE41_WORK) FLOW_VARIANT=wide41 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(WIDE41_NETLIST) SDC_FILE=$(FLOW_SDC)

$(WIDE41_RESULTS)/5_eco.odb: $(WIDE41_BASE)/6_final.odb eco/wide41_map.tcl flow/metal_eco.tcl
	mkdir -p $(@D) $(WIDE41_LOGS)
	$(WIDE41_ORFS) RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_NAME=wide41 ECO_START_DB=$< ECO_MAP=$(CURDIR)/eco/wide41_map.tcl \
	  ECO_LAYERS=$(WIDE41_LAYERS) run > /dev/null \
	  || { grep -h -e '^Eco:' -e '^Error' -e 'ERROR' $(WIDE41_LOGS)/5_eco.log; exit 1; }
	grep -h -e '^Eco:' -e 'DRT-9905' -e 'DRT-9862' $(WIDE41_LOGS)/5_eco.log

$(WIDE41_FINAL)/final.def: $(WIDE41_RESULTS)/5_eco.odb
	cp -p $< $(WIDE41_RESULTS)/5_route.odb
	cp -p $(WIDE41_BASE)/5_route.sdc $(WIDE41_RESULTS)/5_route.sdc
	$(WIDE41_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(@D)
	cp -p $(WIDE41_RESULTS)/6_final.gds $(@D)/final.gds
	cp -p $(WIDE41_RESULTS)/6_final.def $@

flow-wide41: $(WIDE41_FINAL)/final.def

# the patched unit testbench on the patched RTL: the runs of write-bench and
# the core resets by command state
WIDE41_BENCH_RUNS := $(WRITE_BENCH_RUNS) \
	states_714:kit:test=reset_states,core_period_ps=714 \
	states_943:kit:test=reset_states,core_period_ps=943 \
	states_714_overwrite:overwrite:test=reset_states,core_period_ps=714,sram_write=overwrite

write-bench-41: wide41-src
	$(MAKE) --no-print-directory write-bench BENCH_DIR=$(WIDE41_DIR)/write_bench \
	  BENCH_RTL=$(WIDE41_SRC)/rtl BENCH_TB=$(WIDE41_SRC)/tests/wide/npd_coef_wide_tb.sv \
	  'WRITE_BENCH_RUNS=$(WIDE41_BENCH_RUNS)'

# Hand-off views of release 4.1; the abstract must stay the base's
wide41-views: $(WIDE41_FINAL)/final.def
	$(MAKE) --no-print-directory views PRODUCT=wide VIEWS_DIR=$(WIDE41_DIR)/views \
	  VIEWS_RESULTS=$(WIDE41_RESULTS) VIEWS_PRODUCT=wide41 VIEWS_SCAN_USED=eco/wide41_map.tcl
	cmp $(WIDE41_DIR)/views/calicut_npd.lef views/calicut_npd.lef

wide41-views-update: wide41-views
	mkdir -p views/wide41
	cp $(addprefix $(WIDE41_DIR)/views/,calicut_npd_ss.lib calicut_npd_ff.lib calicut_npd_scan.def \
	  calicut_npd.sha256) views/wide41/

# the routed netlist of release 4.1, spares included, against the patched RTL
wide41-equivalence: wide41-synth $(WIDE41_FINAL)/final.def
	$(MAKE) --no-print-directory equivalence PRODUCT=wide EQ_DIR=$(WIDE41_DIR)/equivalence \
	  EQ_DESIGN=eco/wide41.json EQ_DB=$(WIDE41_RESULTS)/6_final.odb EQ_FLOW_NETLIST=$(WIDE41_NETLIST)

# masks that differ from release 4.0's, layer by layer, with the power grid
# and the cells of both DEFs
WIDE41_PYTHON ?= $(or $(PYTHON_EXE),python3)

wide41-masks: $(WIDE41_FINAL)/final.def
	mkdir -p $(WIDE41_DIR)/masks
	$(WIDE41_PYTHON) scripts/mask_diff.py $(WIDE41_WORK)/results/final.gds $(WIDE41_FINAL)/final.gds \
	  --held $(WIDE41_HELD) --csv $(WIDE41_DIR)/masks/masks.csv \
	  --defs $(WIDE41_WORK)/results/final.def $(WIDE41_FINAL)/final.def | tee $(WIDE41_DIR)/masks/masks.txt; \
	  exit $${PIPESTATUS[0]}

# Own checks of the ECO layout at both grades, with the parasitics of its own
# whole sign-off runs
WIDE41_OWN = PRODUCT=wide OWN_RESULTS=$(WIDE41_RESULTS) OWN_WORK=$(WIDE41_DIR)/own \
	OWN_STANDARD_WORK=$(WIDE41_DIR)/own_standard OWN_SIGNOFF_DIR=build/signoff/calicut_npd_wide41 \
	OWN_SIGNOFF_STANDARD_DIR=build/signoff/calicut_npd_wide41_standard OWN_SPARE_USED=eco/wide41_map.tcl \
	  OWN_SCAN_DEF=$(WIDE41_DIR)/views/calicut_npd_scan.def

wide41-own-checks wide41-own-checks-standard wide41-port-paths wide41-port-paths-standard: wide41-%:
	$(MAKE) --no-print-directory $* $(WIDE41_OWN)

# picture of the changed region, from the final DEF
wide41-picture: $(WIDE41_FINAL)/final.def
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(WIDE41_FINAL)/final.def PICTURE_MAP=eco/wide41_map.tcl \
	  PICTURE_NETS=$(WIDE41_RESULTS)/5_eco_nets.txt PICTURE_PNG=runs/wide41_region.png \
	  SRAM_MASTER=fakeram7_256x256 QT_QPA_PLATFORM=offscreen openroad -exit scripts/eco_picture.tcl \
	  > $(WIDE41_DIR)/picture.log 2>&1 || { tail -n 20 $(WIDE41_DIR)/picture.log; exit 1; }
	grep '^Picture:' $(WIDE41_DIR)/picture.log

# Tables of the run record: spares used, nets routed, and release 4.0
# against 4.1 from the whole sign-off runs of both and the chains of both
# own checks
wide41-report:
	python3 scripts/eco_report.py --map eco/wide41_map.tcl --def $(WIDE41_FINAL)/final.def \
	  --netlist $(WIDE41_RESULTS)/6_final.v --nets $(WIDE41_RESULTS)/5_eco_nets.txt \
	  --before build/signoff/calicut_npd_wide/timing --after build/signoff/calicut_npd_wide41/timing

wide41-compare:
	python3 scripts/release_compare.py build/signoff/calicut_npd_wide build/signoff/calicut_npd_wide41 \
	  --chains build/wide/own/scan_shift/chains.txt $(WIDE41_DIR)/own/scan_shift/chains.txt \
	  --names "Release 4.0" "Release 4.1"

wide41-clean:
	rm -rf $(WIDE41_DIR) $(WIDE41_RESULTS) $(WIDE41_LOGS) $(WIDE41_FINAL) \
	  $(WIDE41_WORK)/reports/asap7/calicut_npd/wide41 $(WIDE41_WORK)/objects/asap7/calicut_npd/wide41
