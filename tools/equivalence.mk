# Equivalence of the placed netlist with the RTL (make equivalence), by eqcheck

EQ_DIR ?= build/equivalence
EQ_DESIGN ?= design.json
EQ_SRAM ?= fakeram_256x128
EQ_THREADS := 4
EQ_TOP := calicut_npd

# Any later layout database can stand in, such as EQ_DB=$(FLOW_RESULTS)/5_route.odb.
EQ_DB ?= $(FLOW_RESULTS)/3_place.odb
EQ_FLOW_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
LAYPNR ?= laypnr

EQ_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQ_DESIGN)"))["files"]))' 2>/dev/null)
EQ_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQ_DESIGN)")).get("defines") or []))' 2>/dev/null)
ifeq ($(strip $(EQ_RTL)),)
EQ_RTL := rtl/npd_pkg.sv $(filter-out rtl/npd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# eqcheck refuses paths through symbolic links, so the libraries and the job
# folder are taken by their real paths.
EQ_LIB_DIR = $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)
EQ_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(EQ_LIB_DIR)/asap7sc7p5t_,\
	    SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	    SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	    OA_$(vt)_SS_nldm_211120.lib.gz)) \
	  $(EQ_LIB_DIR)/$(EQ_SRAM).lib

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
EQ_LIBERTY = $(subst $(eq_space),$(eq_comma)$(eq_space),$(foreach lib,$(EQ_LIBS),'$(lib)'))

.PHONY: equivalence equivalence-clean

# reference, without scan_out as the netlist copy is
$(EQ_DIR)/in/ref.v: $(EQ_RTL) $(EQ_DESIGN) tools/equivalence.mk
	mkdir -p $(@D)
	gatesyn ref --top $(EQ_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/ref_findings.txt -o $@ $(addprefix +define+,$(EQ_DEFINES)) $(EQ_RTL) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }

# Hints come from a second synthesis run with its stages kept. They guide
# the search only, so a run that differs from the placed netlist costs time,
# not soundness.
$(EQ_DIR)/in/hints/hints.lec: $(EQ_RTL) $(EQ_DESIGN) constraints/calicut_npd.sdc \
		tools/synth.tcl tools/eqcheck_stages.tcl
	rm -rf $(EQ_DIR)/in/hints $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/in/hints $(EQ_DIR)/synth
	gatesyn tools/eqcheck_stages.tcl $(abspath $(EQ_DIR)/in/hints) out=$(abspath $(EQ_DIR)/synth) \
	    threads=$(EQ_THREADS) sram=$(EQ_SRAM) $(if $(EQ_DEFINES),'defines=$(EQ_DEFINES)') $(EQ_RTL) \
	    > $(EQ_DIR)/synth/stages.log 2>&1 || { tail -n 20 $(EQ_DIR)/synth/stages.log; exit 1; }
	cmp -s $(EQ_DIR)/synth/$(EQ_TOP).v $(EQ_FLOW_NETLIST) || \
	    echo "eqcheck: the hints come from a netlist other than $(EQ_FLOW_NETLIST), so the proof may be slow"

# netlist of the layout, without scan_out, taps and fillers
$(EQ_DIR)/in/placed.v: $(EQ_DB) tools/eqcheck_netlist.tcl
	mkdir -p $(@D)
	EQ_DB=$(abspath $(EQ_DB)) EQ_NETLIST=$(abspath $@) \
	    $(LAYPNR) -threads $(EQ_THREADS) -exit tools/eqcheck_netlist.tcl \
	    > $(EQ_DIR)/netlist.log 2>&1 || { tail -n 20 $(EQ_DIR)/netlist.log; exit 1; }

$(EQ_DIR)/job.yaml: tools/eqcheck.yaml tools/equivalence.mk
	mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(EQ_THREADS)|" $< > $@

# Only exit 0 is a proof. Exit 2 means no answer, which a real difference
# can also end in.
equivalence: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/hints/hints.lec $(EQ_DIR)/in/placed.v $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" || exit 1; \
	rm -f report.json eqcheck.log; \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] Verdict/Verdict/'; \
	if [ $$status -ne 0 ]; then \
	    grep -v 'search is at work' eqcheck.out | tail -n 12; \
	    echo "eqcheck: exit $$status, see $(EQ_DIR)/eqcheck.out and report.json"; \
	    exit 1; \
	fi

equivalence-clean:
	rm -rf $(EQ_DIR)
