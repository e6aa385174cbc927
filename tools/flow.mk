# Layout flow: ORFS's makefile with laypnr as its OpenROAD

LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
FLOW_SCRIPTS ?= $(CURDIR)/flow
FLOW_CONFIG ?= $(FLOW_SCRIPTS)/config.mk
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_THREADS ?= 4
FLOW_NETLIST ?= $(CURDIR)/build/synth/calicut_npd.v
FLOW_SDC ?= $(CURDIR)/constraints/calicut_npd.sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/calicut_npd/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/calicut_npd/$(FLOW_VARIANT)

# The netlist comes from our own synthesis, so ORFS's synthesis outputs are
# plain copies, and -o keeps ORFS from rebuilding them at every call.
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# OpenROAD and the sign-off command cannot read laypnr's databases, so each
# stage also leaves a DEF.
FLOW_DEF = ODB_FILE=$(FLOW_RESULTS)/$(1).odb DEF_FILE=$(FLOW_RESULTS)/$(1).def \
	$(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl

.PHONY: flow-netlist flow-floorplan flow-place flow-sram-trial flow-clean

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp -p $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp -p $< $@

flow-netlist: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

flow-floorplan: flow-netlist
	$(FLOW_ORFS) floorplan
	$(call FLOW_DEF,2_floorplan)

flow-place: flow-floorplan
	$(FLOW_ORFS) place
	$(call FLOW_DEF,3_place)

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
