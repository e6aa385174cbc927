# Layout flow: ORFS's makefile with laypnr as its OpenROAD

LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
FLOW_SCRIPTS ?= $(CURDIR)/flow
FLOW_CONFIG ?= $(FLOW_SCRIPTS)/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 6
FLOW_AREA_PER_PERIOD ?= 20
FLOW_NETLIST ?= $(CURDIR)/build/synth/calicut_npd.v
FLOW_SDC ?= $(CURDIR)/constraints/calicut_npd.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/calicut_npd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/calicut_npd/$(FLOW_VARIANT)

# laypnr's tree builder takes the skew bound and the sink slew as options of
# its own, and CTS_ARGS replaces every stock option, so the tree settings of
# the config are named here again. The inner make expands them.
FLOW_CTS_ARGS = -buf_list {$$(CTS_BUF_LIST)} -sink_clustering_size $$(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $$(CTS_CLUSTER_DIAMETER) \
	-distance_between_buffers $$(CTS_BUF_DISTANCE) \
	-max_skew $$(CLOCK_SKEW_LIMIT) -max_sink_slew $$(CLOCK_SINK_SLEW)

# The netlist comes from our own synthesis, so ORFS's synthesis outputs are
# plain copies, and -o keeps ORFS from rebuilding them at every call.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) PNR_AREA_PER_PERIOD=$(FLOW_AREA_PER_PERIOD) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) 'CTS_ARGS=$(FLOW_CTS_ARGS)' \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# OpenROAD and the sign-off command cannot read laypnr's databases, so each
# stage also leaves a DEF.
FLOW_DEF = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: flow-netlist flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final \
	flow-sram-trial flow-clean

# ORFS takes -o's files as old, so it would keep a 1_synth.odb read from the
# previous netlist: a new copy removes it.
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp -p $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc

flow-netlist: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

flow-floorplan: flow-netlist
	$(FLOW_ORFS) floorplan
	$(call FLOW_DEF,2_floorplan)

flow-place: flow-floorplan
	$(FLOW_ORFS) place
	$(call FLOW_DEF,3_place)

flow-cts: flow-place
	$(FLOW_ORFS) cts
	$(call FLOW_DEF,4_cts)

flow-grt: flow-cts
	$(FLOW_ORFS) grt
	$(call FLOW_DEF,5_1_grt)

flow-route: flow-grt
	$(FLOW_ORFS) route
	$(call FLOW_DEF,5_route)

# Post-route ECO, a laypnr session of ORFS's run target. The file rule runs in
# a make of its own once ORFS's route has settled 5_3_fillcell.odb, and keys
# on it, the script and the constraints, so that a finished tree does not
# repair its own output again. The result replaces 5_route.odb, which the
# final stage reads.
FLOW_ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_SCRIPTS)/eco.tcl \
	$(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)

flow-eco: flow-route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_4_eco.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_ECO_INPUTS)
	$(FLOW_ORFS) RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run > /dev/null \
	  || { grep -h -e '^Eco:' -e '^Error' -e 'ERROR' $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep -h '^Eco:' $(FLOW_LOGS)/5_4_eco.log
	$(call FLOW_DEF,5_4_eco)
	cp -p $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	cp -p $(FLOW_RESULTS)/5_4_eco.def $(FLOW_RESULTS)/5_route.def

# Sign-off reads the layout from results/final.def and final.gds.
flow-final: flow-eco
	$(FLOW_ORFS) finish
	cp -p $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/results/final.def
	cp -p $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/results/final.gds

# floorplan trial: the placed design routed, with markers counted at the
# SRAM pins
flow-sram-trial: flow-place
	mkdir -p $(FLOW_RESULTS)/sram_trial $(FLOW_LOGS)
	cd $(FLOW_RESULTS)/sram_trial && FLOW_RESULTS=$(FLOW_RESULTS) \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_SCRIPTS)/sram_trial.tcl \
	  > $(FLOW_LOGS)/sram_trial.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/sram_trial.log; exit 1; }
	grep '^Trial:' $(FLOW_LOGS)/sram_trial.log

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) \
	  $(FLOW_WORK)/reports/asap7/calicut_npd/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/calicut_npd/$(FLOW_VARIANT)
