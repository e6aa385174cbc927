# calicut_npd: build, test and layout targets

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_CONFIG := signoff/calicut_npd.toml

.PHONY: all model-test cases bench function floorplan-check placed-check early ci signoff picture eco1-picture clean

all: bench

include tools/synth.mk
include tools/flow.mk
-include tools/equivalence.mk
-include tools/own.mk
-include tools/views.mk
-include tools/eco.mk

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
CI_STEPS := model-test function eco1-bench synth flow-place floorplan-check placed-check equivalence early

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
# own checks, for release 1.0 and then for ECO 1 (release 1.1) on its
# layout. Sign-off compares the committed views with the ones built here.
ECO1_OWN = OWN_WORK=build/own_eco1 OWN_RESULTS=$(ECO1_RESULTS) \
	OWN_SIGNOFF_DIR=build/signoff/calicut_npd_eco1

signoff:
	$(MAKE) synth
	$(MAKE) flow-final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) own-checks
	$(MAKE) port-paths
	$(MAKE) eco1-src eco1-synth
	$(MAKE) flow-eco1
	$(MAKE) eco1-views
	signoff run signoff/calicut_npd_eco1.toml
	$(MAKE) own-checks $(ECO1_OWN)
	$(MAKE) port-paths $(ECO1_OWN)

# layout picture of the README, from the final DEF
picture:
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > build/picture.log 2>&1 \
	  || { tail -n 20 build/picture.log; exit 1; }

# picture of the region that ECO 1 changed, new cells highlighted
eco1-picture:
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(ECO1_FINAL)/final.def PICTURE_BASE_DEF=$(FLOW_WORK)/results/final.def \
	  PICTURE_PNG=runs/eco1_region.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/eco_picture.tcl \
	  > build/eco1/picture.log 2>&1 || { tail -n 20 build/eco1/picture.log; exit 1; }
	grep '^Picture:' build/eco1/picture.log

clean:
	rm -rf build/synth build/flow build/signoff build/equivalence build/own build/views \
	  build/eco1 build/own_eco1 build/views_eco1
