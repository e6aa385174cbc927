# Hand-off views of the routed macro: laypnr sessions through ORFS's run
# target, read back in OpenROAD and OpenSTA
#
# Run alone as 'make -f tools/views.mk views', or include from the top
# Makefile.

LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_THREADS ?= 4

VIEWS_DIR ?= build/views
VIEWS_RESULTS ?= build/flow/results/asap7/calicut_npd/base
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC ?= constraints/calicut_npd.sdc
VIEWS_CONFIG ?= $(CURDIR)/flow/config.mk
VIEWS_COMMITTED ?= views
VIEWS_LOGS = $(VIEWS_DIR)/logs

VIEWS_LAYOUT = $(addprefix $(VIEWS_DIR)/calicut_npd,.v .spef .lef .sdc)
VIEWS_MODELS = $(VIEWS_DIR)/calicut_npd_ss.lib $(VIEWS_DIR)/calicut_npd_ff.lib
VIEWS_SCAN = $(VIEWS_DIR)/calicut_npd_scan.def
VIEWS_MANIFEST = $(VIEWS_DIR)/calicut_npd.sha256
VIEWS = $(VIEWS_LAYOUT) $(VIEWS_MODELS) $(VIEWS_DIR)/calicut_npd.gds $(VIEWS_SCAN)
VIEWS_PYTHON ?= python3
VIEWS_PRODUCT ?= base

# One laypnr session. ORFS's run target hands the script the platform's
# variables and reads the libraries of CORNERS. Its empty folders go to
# work/orfs and its log to logs/.
VIEWS_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VIEWS_CONFIG) WORK_HOME=$(abspath $(VIEWS_DIR)/work/orfs) \
	LOG_DIR=$(abspath $(VIEWS_LOGS)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(VIEWS_THREADS) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SDC=$(abspath $(VIEWS_SDC))

VIEWS_CORNER_ss = slow
VIEWS_CORNER_ff = fast

# The abstract and the models are committed in views/, with this line in
# place of laypnr's own first line. views-update copies them there from a
# finished run.
VIEWS_HEADER = Generated from the routed layout by make views (tools/views.mk), copied by make views-update. Do not edit.
VIEWS_RELEASED = calicut_npd.lef calicut_npd_ss.lib calicut_npd_ff.lib calicut_npd_scan.def calicut_npd.sha256

.PHONY: views views-check views-update views-clean

views: $(VIEWS) $(VIEWS_MANIFEST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check

# netlist, parasitics, abstract and constraints, with the SS libraries loaded
$(VIEWS_LAYOUT) $(VIEWS_DIR)/work/pins.txt &: $(VIEWS_DB) $(VIEWS_SDC) flow/views.tcl
	mkdir -p $(VIEWS_DIR)/work $(VIEWS_LOGS)
	$(VIEWS_SESSION) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views \
	  run > /dev/null || { tail -n 20 $(VIEWS_LOGS)/views.log; exit 1; }
	sed -i -e '1i # $(VIEWS_HEADER)' -e '1{/generated-by/d}' $(VIEWS_DIR)/calicut_npd.lef

# timing models, one corner a session
$(VIEWS_DIR)/calicut_npd_%.lib $(VIEWS_DIR)/work/arcs_%.txt: $(VIEWS_DIR)/calicut_npd.spef \
		$(VIEWS_DB) $(VIEWS_SDC) flow/timing_model.tcl
	$(VIEWS_SESSION) CORNERS=$(VIEWS_CORNER_$*) RUN_SCRIPT=$(CURDIR)/flow/timing_model.tcl \
	  RUN_LOG_NAME_STEM=timing_model_$* run > /dev/null \
	  || { tail -n 20 $(VIEWS_LOGS)/timing_model_$*.log; exit 1; }
	sed -i -e '1i /* $(VIEWS_HEADER) */' -e '1{/generated-by/d}' $(VIEWS_DIR)/calicut_npd_$*.lib
	grep -h '^Views:' $(VIEWS_LOGS)/timing_model_$*.log

# The hand-off GDS is the merged stream written again without dates, so
# that it has the same bytes on every run; the comparison shows that nothing
# else changed.
$(VIEWS_DIR)/calicut_npd.gds: $(VIEWS_GDS) scripts/gds_undated.py
	mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/gds_undated.py $< $@
	$(VIEWS_PYTHON) scripts/gds_compare.py $< $@

# scan chains of the hand-off netlist, with the layout's component names;
# VIEWS_SCAN_USED names the spare cells that an ECO used
$(VIEWS_SCAN): $(VIEWS_DIR)/calicut_npd.v $(VIEWS_RESULTS)/6_final.def scripts/scan_chains.py scripts/scan_shift.py
	$(VIEWS_PYTHON) scripts/scan_chains.py write $< --layout $(VIEWS_RESULTS)/6_final.def \
	  --product $(VIEWS_PRODUCT) $(if $(VIEWS_SCAN_USED),--used $(VIEWS_SCAN_USED)) --out $@

# SHA-256 of every hand-off file, in the form that sha256sum -c reads
VIEWS_HANDOFF = calicut_npd.gds calicut_npd.lef calicut_npd_ss.lib calicut_npd_ff.lib \
	calicut_npd.v calicut_npd.spef calicut_npd.sdc calicut_npd_scan.def

$(VIEWS_MANIFEST): $(addprefix $(VIEWS_DIR)/,$(VIEWS_HANDOFF))
	{ echo '# Hand-off files of calicut_npd ($(VIEWS_PRODUCT)) in $(VIEWS_DIR), written by make views (tools/views.mk). Check with sha256sum -c in that folder.'; \
	  cd $(VIEWS_DIR) && sha256sum $(VIEWS_HANDOFF); } > $@.tmp
	mv $@.tmp $@

# abstract against the layout's pins, models against the netlist's ports and
# the routed design's own figures
views-check: $(VIEWS) $(VIEWS_DIR)/work/pins.txt $(VIEWS_DIR)/work/arcs_ss.txt $(VIEWS_DIR)/work/arcs_ff.txt
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) \
	  $(VIEWS_OPENROAD) -no_splash -threads $(VIEWS_THREADS) -exit scripts/check_abstract.tcl \
	  > $(VIEWS_LOGS)/check_abstract.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/check_abstract.log; exit 1; }
	grep -h '^Abstract' $(VIEWS_LOGS)/check_abstract.log
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	  $(VIEWS_STA) -no_splash -exit scripts/check_timing_model.tcl \
	  > $(VIEWS_LOGS)/check_timing_model.log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOGS)/check_timing_model.log; exit 1; }
	grep -h '^Model' $(VIEWS_LOGS)/check_timing_model.log

views-update: views
	mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_RELEASED)) $(VIEWS_COMMITTED)/

views-clean:
	rm -rf $(VIEWS_DIR)
