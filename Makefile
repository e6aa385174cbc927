# calicut_npd: build, test and layout targets

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_CONFIG := signoff/calicut_npd.toml

.PHONY: all model-test cases bench function floorplan-check placed-check early ci signoff picture \
	release11 clean

all: bench

include tools/synth.mk
include tools/flow.mk
-include tools/equivalence.mk
-include tools/own.mk
-include tools/views.mk
-include tools/eco2.mk

# reference model and its cases
model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/npd_channel.py --cases tests/cases

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# placed design against the floorplan and scan targets
floorplan-check:
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
	  FLOORPLAN_DEF=$(FLOW_RESULTS)/2_floorplan.def \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl

# placed design: constraints matched, endpoints constrained, macros legal, supplies joined
placed-check:
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOW_RESULTS)/3_place.def \
	  $(OPENROAD) -exit scripts/check_placed.tcl

# constraints and taps of the placed design
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def

# every CI step runs, and the summary line counts them
CI_STEPS := model-test function eco2-bench synth flow-place floorplan-check placed-check equivalence early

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

# The whole block from the RTL to GDS, the hand-off views, sign-off and the
# own checks, first for release 2.0 and then for release 2.1, the metal-only
# ECO on the routed 2.0 database. Sign-off compares the committed views with
# the ones built here.
signoff:
	$(MAKE) synth
	$(MAKE) flow-final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) own-checks
	$(MAKE) port-paths
	$(MAKE) eco2-synth
	$(MAKE) flow-eco2
	$(MAKE) eco2-views
	$(MAKE) eco2-masks
	signoff run signoff/calicut_npd_eco2.toml
	$(MAKE) eco2-own-checks

# Release 1.1 (and release 1.0 on the way), rebuilt and signed off from the
# files of its release commit: `make signoff` of that commit in a copy under
# build/release11/calicut-npd, with its own build folder there. The copy's
# sign-off needs a lock beside it, so build/release11/shared/lock gets the
# testbench and limits that the release commit itself holds. Its lock item
# therefore compares that commit with itself and cannot fail: it shows that
# the copy is whole, not that it matches any lock held elsewhere. Needs the
# git history of the release commit.
RELEASE11_COMMIT := dad10b9
RELEASE11_DIR := build/release11
RELEASE11_LOCKED := tb/calicut_npd_tb.sv tb/npd_reference.sv tb/npd_stimulus.sv \
	signoff/calicut_npd.limits.toml

release11:
	rm -rf $(RELEASE11_DIR)
	mkdir -p $(RELEASE11_DIR)/calicut-npd
	git archive $(RELEASE11_COMMIT) | tar -x -C $(RELEASE11_DIR)/calicut-npd
	for file in $(RELEASE11_LOCKED); do \
	  mkdir -p $(RELEASE11_DIR)/shared/lock/$$(dirname $$file); \
	  git show $(RELEASE11_COMMIT):$$file > $(RELEASE11_DIR)/shared/lock/$$file; \
	done
	$(MAKE) -C $(RELEASE11_DIR)/calicut-npd signoff 2>&1 | tee $(RELEASE11_DIR)/signoff.log; \
	  exit $${PIPESTATUS[0]}
	grep -c '^SIGNOFF PASS' $(RELEASE11_DIR)/signoff.log | grep -qx 2

# layout picture of the README, from the final DEF
picture:
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > build/picture.log 2>&1 \
	  || { tail -n 20 build/picture.log; exit 1; }

clean:
	rm -rf build/synth build/flow build/signoff build/equivalence build/own build/views \
	  build/release11 build/eco2 build/views_eco2 build/own_eco2
