# Own checks of the routed layout, beside the sign-off command
#
# Run alone as 'make -f tools/own.mk own-checks', or include from the top
# Makefile.

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
OWN_OPENROAD ?= openroad
OWN_PYTHON ?= python3
OWN_THREADS ?= 4

OWN_WORK ?= build/own
OWN_RESULTS ?= build/flow/results/asap7/calicut_npd/base
OWN_NETLIST ?= $(OWN_RESULTS)/6_final.v
OWN_DEF ?= $(OWN_RESULTS)/6_final.def
OWN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SRAM ?= fakeram_256x128
OWN_SRAM_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/$(OWN_SRAM).v
OWN_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
OWN_HOLD_MAX ?= 1165
OWN_SCAN_DEF ?= build/views/calicut_npd_scan.def

# Parasitics: those of the last whole sign-off run where they are newer than
# the layout, else the flow's. Another run's folder may hold another layout,
# so only the default folder is searched.
OWN_SIGNOFF_DIR ?= build/signoff/calicut_npd
OWN_STANDARD_WORK ?= build/own_standard
OWN_SIGNOFF_STANDARD_DIR ?= build/signoff/calicut_npd_standard
ifndef OWN_SPEF
OWN_SIGNOFF_SPEF := $(shell find $(OWN_SIGNOFF_DIR)/parasitics -name SS.spef -newer $(OWN_DEF) 2>/dev/null)
OWN_SPEF := $(or $(OWN_SIGNOFF_SPEF),$(OWN_RESULTS)/6_final.spef)
endif
ifndef OWN_FF_SPEF
OWN_SIGNOFF_FF_SPEF := $(shell find $(OWN_SIGNOFF_DIR)/parasitics -name FF.spef -newer $(OWN_DEF) 2>/dev/null)
OWN_FF_SPEF := $(or $(OWN_SIGNOFF_FF_SPEF),$(OWN_RESULTS)/6_final.spef)
endif

# Workload activity of the final netlist, from the last whole sign-off run
OWN_ACTIVITY ?= $(OWN_SIGNOFF_DIR)/activity/activity.tcl

# Four-state simulation of the netlist, zero delay. Poppy warns once for each
# scan_en buffer, whose output net has the buffer's name; the warnings are
# left out of what is shown.
OWN_SIM = $(POPPY) sim -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
	-f $(OWN_WORK)/cells/cells.f $(OWN_SRAM_MODEL) $(OWN_NETLIST)
OWN_SIM_NOISE = names an instance and a net|more like \[row 1297\]

# GRADE_SDC, when set, is read ahead of the constraints by the timing checks:
# constraints/standard.sdc for the 1.06 GHz grade.
export GRADE_SDC

OWN_CHECKS := scan-sim reset-sim slvt-share acs-path input-hold hold-cells spare-cells sram-clock \
	clock-arrival

.PHONY: own-checks own-checks-standard $(OWN_CHECKS) port-paths port-paths-standard

own-checks:
	@passed=0; failures=; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failures="$$failures $$check"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed checks:$$failures"; \
	echo "$$passed of $(words $(OWN_CHECKS)) own checks passed"; \
	[ -z "$$failures" ]

# the same checks at the 1.06 GHz grade, with that grade's sign-off run
own-checks-standard:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks \
	  OWN_WORK=$(OWN_STANDARD_WORK) OWN_SIGNOFF_DIR=$(OWN_SIGNOFF_STANDARD_DIR) \
	  GRADE_SDC=$(CURDIR)/constraints/standard.sdc

port-paths-standard:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-paths \
	  OWN_WORK=$(OWN_STANDARD_WORK) OWN_SIGNOFF_DIR=$(OWN_SIGNOFF_STANDARD_DIR) \
	  GRADE_SDC=$(CURDIR)/constraints/standard.sdc

$(OWN_WORK)/cells/cells.f: scripts/scan_shift.py
	$(OWN_PYTHON) scripts/scan_shift.py models --kit $(OWN_CELL_MODELS) --out $(@D)

scan-sim: $(OWN_WORK)/cells/cells.f
	mkdir -p $(OWN_WORK)/scan_shift
	$(OWN_PYTHON) scripts/scan_shift.py trace $(OWN_NETLIST) --out $(OWN_WORK)/scan_shift \
	  $(if $(OWN_SPARE_USED),--used $(OWN_SPARE_USED))
	$(OWN_SIM) --top scan_shift +incdir+$(OWN_WORK)/scan_shift scripts/scan_shift.sv \
	  +chains=$(OWN_WORK)/scan_shift/chains.txt > $(OWN_WORK)/scan_shift/sim.log 2>&1 \
	  || { grep -Ev '$(OWN_SIM_NOISE)' $(OWN_WORK)/scan_shift/sim.log | tail -n 30; exit 1; }
	$(OWN_PYTHON) scripts/scan_shift.py check $(OWN_WORK)/scan_shift/sim.log \
	  --chains $(OWN_WORK)/scan_shift/chains.txt --srams $(OWN_WORK)/scan_shift/srams.txt
	$(OWN_PYTHON) scripts/scan_chains.py compare $(OWN_SCAN_DEF) --chains $(OWN_WORK)/scan_shift/chains.txt

reset-sim: $(OWN_WORK)/cells/cells.f
	mkdir -p $(OWN_WORK)/reset_x
	$(OWN_PYTHON) scripts/scan_shift.py srams $(OWN_NETLIST) --out $(OWN_WORK)/reset_x
	@status=0; \
	$(OWN_SIM) --top reset_x +incdir+$(OWN_WORK)/reset_x scripts/reset_x.sv \
	  > $(OWN_WORK)/reset_x/sim.log 2>&1 || status=$$?; \
	grep -Ev '$(OWN_SIM_NOISE)' $(OWN_WORK)/reset_x/sim.log | grep -o 'Reset: .*' \
	  || grep -Ev '$(OWN_SIM_NOISE)' $(OWN_WORK)/reset_x/sim.log | tail -n 30; \
	[ $$status -eq 0 ] && grep -q '^Reset: pass' $(OWN_WORK)/reset_x/sim.log

slvt-share:
	$(OWN_PYTHON) scripts/slvt_share.py $(OWN_NETLIST) --sram $(OWN_SRAM) --limit 25 --by-unit

acs-path:
	mkdir -p $(OWN_WORK)/acs_path
	@echo "layout $(OWN_DEF), parasitics $(OWN_SPEF)"
	@FLOW_HOME=$(FLOW_HOME) ACS_DEF=$(OWN_DEF) ACS_SPEF=$(OWN_SPEF) SRAM_MASTER=$(OWN_SRAM) PROJECT_DIR=$(CURDIR) \
	  $(OWN_OPENROAD) -no_splash -threads $(OWN_THREADS) -exit scripts/acs_path.tcl \
	  > $(OWN_WORK)/acs_path/acs_path.log 2>&1 \
	  || { tail -n 30 $(OWN_WORK)/acs_path/acs_path.log; exit 1; }
	@awk '/^Startpoint/ { shown = 1 } shown || /^ACS loop/' $(OWN_WORK)/acs_path/acs_path.log

# hold at every data input with no driver, one corner a session
OWN_INPUT_HOLD = FLOW_HOME=$(FLOW_HOME) HOLD_DEF=$(OWN_DEF) HOLD_WORK=$(OWN_WORK)/input_hold \
	SRAM_MASTER=$(OWN_SRAM) PROJECT_DIR=$(CURDIR) \
	$(OWN_OPENROAD) -no_splash -threads $(OWN_THREADS) -exit scripts/input_hold.tcl

input-hold:
	mkdir -p $(OWN_WORK)/input_hold
	@echo "layout $(OWN_DEF), parasitics $(OWN_SPEF) and $(OWN_FF_SPEF)"
	@status=0; \
	for corner in SS FF; do \
	  spef=$$([ $$corner = SS ] && echo $(OWN_SPEF) || echo $(OWN_FF_SPEF)); \
	  HOLD_CORNER=$$corner HOLD_SPEF=$$spef $(OWN_INPUT_HOLD) > $(OWN_WORK)/input_hold/$$corner.log 2>&1 \
	    || status=1; \
	  grep '^Input hold:' $(OWN_WORK)/input_hold/$$corner.log \
	    || tail -n 20 $(OWN_WORK)/input_hold/$$corner.log; \
	done; \
	exit $$status

hold-cells:
	mkdir -p $(OWN_WORK)/hold_cells
	$(OWN_PYTHON) scripts/hold_cells.py $(OWN_NETLIST) --sram $(OWN_SRAM) --max $(OWN_HOLD_MAX) \
	  --report $(OWN_WORK)/hold_cells/hold_cells.tsv

# OWN_SPARE_USED names a file that lists the spares an ECO has used
spare-cells:
	$(OWN_PYTHON) scripts/spare_cells.py $(OWN_DEF) $(OWN_NETLIST) --lef-dir $(OWN_LEF_DIR) \
	  $(if $(OWN_SPARE_USED),--used $(OWN_SPARE_USED))

# An activity file older than the layout may belong to another netlist.
sram-clock:
	@echo "activity $(OWN_ACTIVITY)"
	@[ ! -e $(OWN_ACTIVITY) ] || [ $(OWN_ACTIVITY) -nt $(OWN_DEF) ] \
	  || echo "note: the activity is older than $(OWN_DEF)"
	$(OWN_PYTHON) scripts/sram_clock.py $(OWN_ACTIVITY) --netlist $(OWN_NETLIST) --sram $(OWN_SRAM)

# clock arrivals at the SRAM clock pins and the port registers, one corner a
# session
OWN_CLOCK_ARRIVAL = FLOW_HOME=$(FLOW_HOME) CLOCK_DEF=$(OWN_DEF) CLOCK_WORK=$(OWN_WORK)/clock_arrival \
	SRAM_MASTER=$(OWN_SRAM) PROJECT_DIR=$(CURDIR) \
	$(OWN_OPENROAD) -no_splash -threads $(OWN_THREADS) -exit scripts/clock_arrival.tcl

clock-arrival:
	mkdir -p $(OWN_WORK)/clock_arrival
	@echo "layout $(OWN_DEF), parasitics $(OWN_SPEF) and $(OWN_FF_SPEF)"
	@status=0; \
	for corner in SS FF; do \
	  spef=$$([ $$corner = SS ] && echo $(OWN_SPEF) || echo $(OWN_FF_SPEF)); \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef $(OWN_CLOCK_ARRIVAL) > $(OWN_WORK)/clock_arrival/$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(SS|FF) (sram|core_clk|apb_clk)|^Clock arrival:' $(OWN_WORK)/clock_arrival/$$corner.log \
	    || tail -n 20 $(OWN_WORK)/clock_arrival/$$corner.log; \
	done; \
	exit $$status

# Report, not a check: worst port paths of eq_*, hz_* and ldpc_*. The FF run
# goes first, because the SS run reads its hold figures from the FF log.
OWN_PORT_PATHS = FLOW_HOME=$(FLOW_HOME) PORT_DEF=$(OWN_DEF) SRAM_MASTER=$(OWN_SRAM) PROJECT_DIR=$(CURDIR) \
	$(OWN_OPENROAD) -no_splash -threads $(OWN_THREADS) -exit scripts/port_paths.tcl

port-paths:
	mkdir -p $(OWN_WORK)/port_paths
	@echo "layout $(OWN_DEF), parasitics $(OWN_SPEF) and $(OWN_FF_SPEF)"
	@PORT_CORNER=FF PORT_SPEF=$(OWN_FF_SPEF) $(OWN_PORT_PATHS) > $(OWN_WORK)/port_paths/FF.log 2>&1 \
	  || { tail -n 30 $(OWN_WORK)/port_paths/FF.log; exit 1; }
	@PORT_CORNER=SS PORT_SPEF=$(OWN_SPEF) PORT_HOLD_LOG=$(OWN_WORK)/port_paths/FF.log \
	  $(OWN_PORT_PATHS) > $(OWN_WORK)/port_paths/SS.log 2>&1 \
	  || { tail -n 30 $(OWN_WORK)/port_paths/SS.log; exit 1; }
	@grep '^Port paths:' $(OWN_WORK)/port_paths/SS.log
