# calicut_npd: build, test and layout targets

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad

# Products: the base, with four 256x128 SRAMs, the wide derivative, with
# two 256x256 (PRODUCT=wide), and the compact derivative, the base's netlist
# in a narrower outline (PRODUCT=compact). Each has its design file, flow
# settings, sign-off configurations, committed views and build folder, and
# each is laid out from the RTL by the same flow.
PRODUCT ?= base
ifeq ($(PRODUCT),base)
PRODUCT_NAME := calicut_npd
PRODUCT_BUILD := build
PRODUCT_VIEWS := views
SYNTH_DESIGN := design.json
PRODUCT_CONFIG := flow/config.mk
FLOW_SRAM := fakeram_256x128
else ifeq ($(PRODUCT),wide)
PRODUCT_NAME := calicut_npd_wide
PRODUCT_BUILD := build/wide
PRODUCT_VIEWS := views/wide
SYNTH_DESIGN := design_wide.json
PRODUCT_CONFIG := flow/config_wide.mk
FLOW_SRAM := fakeram7_256x256
else ifeq ($(PRODUCT),compact)
PRODUCT_NAME := calicut_npd_compact
PRODUCT_BUILD := build/compact
PRODUCT_VIEWS := views/compact
SYNTH_DESIGN := design_compact.json
PRODUCT_CONFIG := flow/config_compact.mk
FLOW_SRAM := fakeram_256x128
OWN_HOLD_MAX := 1024
CHECK_TARGETS := CHECK_PRODUCT=compact
PRODUCT_STEPS := compact-netlist floorplan-check
else
$(error PRODUCT is base, wide or compact, not $(PRODUCT))
endif

FLOW_CONFIG := $(CURDIR)/$(PRODUCT_CONFIG)
SIGNOFF_CONFIG := signoff/$(PRODUCT_NAME).toml
SIGNOFF_STANDARD := signoff/$(PRODUCT_NAME)_standard.toml
SIGNOFF_SS := signoff/$(PRODUCT_NAME)_ss.toml
CORNERS_DIR := build/corners
SYNTH_DIR := $(PRODUCT_BUILD)/synth
FLOW_WORK := $(CURDIR)/$(PRODUCT_BUILD)/flow
FLOW_NETLIST := $(CURDIR)/$(SYNTH_DIR)/calicut_npd.v
EQ_DIR := $(PRODUCT_BUILD)/equivalence
EQ_DESIGN := $(SYNTH_DESIGN)
EQ_SRAM := $(FLOW_SRAM)
VIEWS_DIR := $(PRODUCT_BUILD)/views
VIEWS_RESULTS := $(PRODUCT_BUILD)/flow/results/asap7/calicut_npd/base
VIEWS_CONFIG := $(FLOW_CONFIG)
VIEWS_COMMITTED := $(PRODUCT_VIEWS)
VIEWS_PRODUCT := $(PRODUCT)
OWN_SCAN_DEF := $(VIEWS_DIR)/calicut_npd_scan.def
OWN_WORK := $(PRODUCT_BUILD)/own
OWN_STANDARD_WORK := $(PRODUCT_BUILD)/own_standard
OWN_RESULTS := $(VIEWS_RESULTS)
OWN_SIGNOFF_DIR := build/signoff/$(PRODUCT_NAME)
OWN_SIGNOFF_STANDARD_DIR := build/signoff/$(PRODUCT_NAME)_standard
OWN_SRAM := $(FLOW_SRAM)

.PHONY: all model-test cases bench bench-standard function floorplan-check placed-check early ci \
	signoff layout-base layout-wide layout-compact checks wide-limits abstract-pins compact-netlist function-wide congestion picture reset-paths \
	release11 release21 release30 release40 release40-compare clean \
	corner-configs power-corners

all: bench

include tools/synth.mk
include tools/flow.mk
-include tools/equivalence.mk
-include tools/own.mk
-include tools/views.mk
-include tools/bench.mk

# reference model and its cases
model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/npd_channel.py --cases tests/cases

# testbench on the RTL, at 714 ps and at 943 ps
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

bench-standard:
	signoff run $(SIGNOFF_STANDARD) --only lock,design,bench

# The derivative's limits are the locked limits without the base's SRAM
# power (scripts/wide_limits.py).
wide-limits:
	$(PYTHON) scripts/wide_limits.py check

# Each product's configurations at SS and FF are its TT ones with only the
# power corner added (scripts/corner_configs.py).
corner-configs:
	$(PYTHON) scripts/corner_configs.py check

# Power and drop of the 943 ps grade at SS, and leakage at FF, as partial
# runs with their own output folders, then the leakage of the TT, SS and FF
# runs by part (scripts/leakage_split.py). The whole runs of the first two
# come before this step in `checks`.
power-corners: corner-configs
	signoff run signoff/$(PRODUCT_NAME)_standard_ss.toml $(SIGNOFF_JOBS) --only power,ir \
	  --out $(CORNERS_DIR)/$(PRODUCT_NAME)_standard_ss
	signoff run signoff/$(PRODUCT_NAME)_ff.toml $(SIGNOFF_JOBS) --only power \
	  --out $(CORNERS_DIR)/$(PRODUCT_NAME)_ff
	$(PYTHON) scripts/leakage_split.py TT=build/signoff/$(PRODUCT_NAME) SS=build/signoff/$(PRODUCT_NAME)_ss \
	  FF=$(CORNERS_DIR)/$(PRODUCT_NAME)_ff | tee $(CORNERS_DIR)/$(PRODUCT_NAME)_leakage.txt; \
	  exit $${PIPESTATUS[0]}

# The compact derivative is the base's netlist, byte for byte.
compact-netlist:
	cmp build/compact/synth/calicut_npd.v build/synth/calicut_npd.v
	@echo "compact netlist: equal to the base's"

# The compact derivative keeps the base's west and east pin rows and the
# places of its north and south pins (scripts/abstract_pins.py).
abstract-pins:
	$(PYTHON) scripts/abstract_pins.py views/calicut_npd.lef views/compact/calicut_npd.lef --north-south same

# the locked testbench, coverage and mutants on the derivative's RTL
function-wide:
	$(MAKE) --no-print-directory function PRODUCT=wide

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# placed design against the floorplan and scan targets
floorplan-check:
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
	  FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def SRAM_MASTER=$(FLOW_SRAM) FLOW_CONFIG=$(PRODUCT_CONFIG) $(CHECK_TARGETS) \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# placed design: constraints matched, endpoints constrained, macros legal, supplies joined
placed-check:
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOW_RESULTS)/3_place.def SRAM_MASTER=$(FLOW_SRAM) \
	  $(OPENROAD) -exit scripts/check_placed.tcl

# constraints and taps of the placed design
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

# every CI step runs, and the summary line counts them
CI_STEPS := model-test wide-limits corner-configs abstract-pins function bench-standard function-wide write-bench synth flow-place floorplan-check placed-check equivalence early

ci:
	@passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The three products from the RTL to GDS with their hand-off views, then
# sign-off and the own checks at both grades on each layout, sign-off of the
# 714 ps grade again with power, leakage and drop at SS, and the partial
# power runs of make power-corners. Two layouts run
# side by side and the third follows; then each product's checks run beside
# the others', SIGNOFF_CORES cores a sign-off, with each product's output
# kept together and in build/checks_PRODUCT.log. Sign-off compares the
# committed views with the ones built here. SIGNOFF_FLAGS=--release applies
# the release bars. A failed step fails the target at the end.
PRODUCTS := base wide compact
SIGNOFF_CORES ?= 5

signoff:
	@start=$$(date +%s); failures=; \
	$(MAKE) --no-print-directory -k -j2 $(addprefix layout-,$(PRODUCTS)) || failures="layouts"; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target $(addprefix checks-,$(PRODUCTS)) \
	  || failures="$$failures checks"; \
	for product in $(PRODUCTS); do \
	  grep -h '^SIGNOFF \|^failed steps of\|own checks passed$$' build/checks_$$product.log 2>/dev/null \
	    | sed "s/^/$$product: /"; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	[ -z "$$failures" ] || { echo "make signoff failed in:$$failures"; exit 1; }

# ORFS's makefile is not safe to run in parallel, so each layout runs its
# steps one at a time.
layout-base layout-wide layout-compact: layout-%:
	$(MAKE) --no-print-directory -j1 PRODUCT=$* synth
	$(MAKE) --no-print-directory -j1 PRODUCT=$* flow-final
	$(MAKE) --no-print-directory -j1 PRODUCT=$* views

checks-base checks-wide checks-compact: checks-%:
	@set -o pipefail; $(MAKE) --no-print-directory checks PRODUCT=$* SIGNOFF_JOBS=-j$(SIGNOFF_CORES) \
	  2>&1 | tee build/checks_$*.log

# Every step runs, and a failed one fails the target at the end.
checks: wide-limits abstract-pins
	@failures=; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failures="$$failures sign-off"; \
	$(MAKE) --no-print-directory own-checks || failures="$$failures own-checks"; \
	$(MAKE) --no-print-directory port-paths || failures="$$failures port-paths"; \
	signoff run $(SIGNOFF_STANDARD) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failures="$$failures sign-off-standard"; \
	$(MAKE) --no-print-directory own-checks-standard || failures="$$failures own-checks-standard"; \
	$(MAKE) --no-print-directory port-paths-standard || failures="$$failures port-paths-standard"; \
	signoff run $(SIGNOFF_SS) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failures="$$failures sign-off-ss"; \
	$(MAKE) --no-print-directory power-corners || failures="$$failures power-corners"; \
	for step in $(PRODUCT_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failures="$$failures $$step"; \
	done; \
	[ -z "$$failures" ] || { echo "failed steps of $(PRODUCT):$$failures"; exit 1; }

# Earlier releases, rebuilt and signed off from the files of their release
# commit: `make signoff` of that commit in a copy under build/NAME/calicut-npd,
# with its own build folder there. The copy's sign-off needs a lock beside
# it, so build/NAME/shared/lock gets the testbench and limits that the release
# commit itself holds. Its lock item therefore compares that commit with
# itself and cannot fail: it shows that the copy is whole, not that it
# matches any lock held elsewhere. Needs the git history of the release
# commit. release11 builds releases 1.0 and 1.1, release21 releases 2.0 and
# 2.1, release30 the one layout of release 3.0 at its two grades, and each
# must end with two SIGNOFF PASS lines.
RELEASE_LOCKED := tb/calicut_npd_tb.sv tb/npd_reference.sv tb/npd_stimulus.sv \
	signoff/calicut_npd.limits.toml

define release_build
rm -rf build/$(1)
mkdir -p build/$(1)/calicut-npd
git archive $(2) | tar -x -C build/$(1)/calicut-npd
for file in $(RELEASE_LOCKED); do \
  mkdir -p build/$(1)/shared/lock/$$(dirname $$file); \
  git show $(2):$$file > build/$(1)/shared/lock/$$file; \
done
$(MAKE) -C build/$(1)/calicut-npd signoff 2>&1 | tee build/$(1)/signoff.log; \
  exit $${PIPESTATUS[0]}
grep -c '^SIGNOFF PASS' build/$(1)/signoff.log | grep -qx 2
endef

release11:
	$(call release_build,release11,dad10b9)

release21:
	$(call release_build,release21,f5ce740)

release30:
	$(call release_build,release30,55d61f9)

# Release 4.0, whose four configurations sign off the base and the wide
# derivative. Its lock copy also takes the wide derivative's limits, locked
# since, from dd9d603 itself, so that its lock item again compares that
# commit with itself. That commit's make signoff ends with exit 1, because
# the wide derivative's input hold with no driver misses at each grade, as
# release 4.0 lists open. This target passes when all four sign-offs say
# SIGNOFF PASS and that check is the only step that failed.
RELEASE40_LOG := build/release40/signoff.log

release40:
	rm -rf build/release40
	mkdir -p build/release40/calicut-npd
	git archive dd9d603 | tar -x -C build/release40/calicut-npd
	for file in $(RELEASE_LOCKED) signoff/calicut_npd_wide.limits.toml; do \
	  mkdir -p build/release40/shared/lock/$$(dirname $$file); \
	  git show dd9d603:$$file > build/release40/shared/lock/$$file; \
	done
	@start=$$(date +%s); status=0; \
	$(MAKE) -C build/release40/calicut-npd signoff 2>&1 | tee $(RELEASE40_LOG); status=$${PIPESTATUS[0]}; \
	echo "release40: make signoff of dd9d603 took $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; \
	passes=$$(grep -c '^SIGNOFF PASS' $(RELEASE40_LOG)); \
	steps=$$(grep '^failed steps of' $(RELEASE40_LOG) | sort -u | tr '\n' ';'); \
	checks=$$(grep '^failed checks:' $(RELEASE40_LOG) | sort | uniq -c | tr -s ' ' | tr '\n' ';'); \
	echo "release40: $$passes SIGNOFF PASS lines, failed steps '$$steps', failed own checks '$$checks'"; \
	[ $$passes -eq 4 ] || exit 1; \
	[ $$status -eq 0 ] || { [ "$$steps" = 'failed steps of wide: own-checks own-checks-standard;' ] \
	  && [ "$$checks" = ' 2 failed checks: input-hold;' ]; }

# The base and the wide derivative of a checkout's build against release
# 4.0's, as `make release40` builds them (or `make layout-base layout-wide` in
# another copy of dd9d603, named by RELEASE40_BUILD). It holds for commits up
# to fd8ef1b (release 5.2); later ones lay both out from other RTL. The synthesized
# netlists, the final DEFs and the views byte for byte, and the GDS record by
# record but for its dates (scripts/gds_compare.py). Fails on the first
# difference or missing file.
RELEASE40_BUILD ?= build/release40/calicut-npd/build
RELEASE40_SAME := synth/calicut_npd.v flow/results/asap7/calicut_npd/base/6_final.def \
	$(addprefix views/calicut_npd,.v .spef .lef _ss.lib _ff.lib)
RELEASE40_SAME += $(addprefix wide/,$(RELEASE40_SAME))

release40-compare:
	@for file in $(RELEASE40_SAME); do \
	  cmp $(RELEASE40_BUILD)/$$file build/$$file || exit 1; \
	done
	@echo "release40-compare: $(words $(RELEASE40_SAME)) files equal byte for byte"
	$(PYTHON) scripts/gds_compare.py $(RELEASE40_BUILD)/views/calicut_npd.gds build/views/calicut_npd.gds
	$(PYTHON) scripts/gds_compare.py $(RELEASE40_BUILD)/wide/views/calicut_npd.gds build/wide/views/calicut_npd.gds

# Report, not a check: core_rst_n into each SRAM chip enable and each SRAM
# clock gate's enable, hold with no driver and setup, at SS and FF, with the
# parasitics that the own checks take
RESET_PATHS = FLOW_HOME=$(FLOW_HOME) HOLD_DEF=$(OWN_DEF) HOLD_WORK=$(OWN_WORK)/reset_paths \
	SRAM_MASTER=$(OWN_SRAM) PROJECT_DIR=$(CURDIR) $(OPENROAD) -no_splash -exit scripts/reset_paths.tcl

reset-paths:
	mkdir -p $(OWN_WORK)/reset_paths
	@echo "layout $(OWN_DEF), parasitics $(OWN_SPEF) and $(OWN_FF_SPEF)"
	@for corner in SS FF; do \
	  spef=$$([ $$corner = SS ] && echo $(OWN_SPEF) || echo $(OWN_FF_SPEF)); \
	  HOLD_CORNER=$$corner HOLD_SPEF=$$spef $(RESET_PATHS) > $(OWN_WORK)/reset_paths/$$corner.log 2>&1 \
	    || { tail -n 20 $(OWN_WORK)/reset_paths/$$corner.log; exit 1; }; \
	  grep '^Reset paths:' $(OWN_WORK)/reset_paths/$$corner.log; \
	done

# layout picture of the README, from the final DEF
# demand map at global routing, from the router's guides
CONGESTION_PNG_base := runs/congestion.png
CONGESTION_PNG_wide := runs/congestion_wide.png
CONGESTION_PNG_compact := runs/congestion_compact.png

congestion:
	$(PYTHON) scripts/congestion_map.py $(FLOW_RESULTS)/route.guide --png $(CONGESTION_PNG_$(PRODUCT))

PICTURE_PNG_base := runs/layout.png
PICTURE_PNG_wide := runs/layout_wide.png
PICTURE_PNG_compact := runs/layout_compact.png

picture:
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(PICTURE_PNG_$(PRODUCT)) \
	  SRAM_MASTER=$(FLOW_SRAM) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl \
	  > $(PRODUCT_BUILD)/picture.log 2>&1 || { tail -n 20 $(PRODUCT_BUILD)/picture.log; exit 1; }

clean:
	rm -rf build/synth build/flow build/signoff build/equivalence build/own build/own_standard \
	  build/views build/release11 build/release21 build/release30 build/release40 build/wide \
	  build/compact build/wide41 build/corners build/checks_*.log
