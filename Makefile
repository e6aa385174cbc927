# calicut_npd: build, test and layout targets

SHELL := /bin/bash
PYTHON ?= python3
OPENROAD ?= openroad
SIGNOFF_CONFIG := signoff/calicut_npd.toml
SIGNOFF_STANDARD := signoff/calicut_npd_standard.toml

.PHONY: all model-test cases bench bench-standard function floorplan-check placed-check early ci \
	signoff picture release11 release21 release30 clean

all: bench

include tools/synth.mk
include tools/flow.mk
-include tools/equivalence.mk
-include tools/own.mk
-include tools/views.mk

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
CI_STEPS := model-test function bench-standard synth flow-place floorplan-check placed-check equivalence early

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

# The whole block from the RTL to GDS, the hand-off views, and sign-off and
# the own checks at both grades on the one layout. Sign-off compares the
# committed views with the ones built here.
signoff:
	$(MAKE) synth
	$(MAKE) flow-final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) own-checks
	$(MAKE) port-paths
	signoff run $(SIGNOFF_STANDARD)
	$(MAKE) own-checks-standard
	$(MAKE) port-paths-standard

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

# layout picture of the README, from the final DEF
picture:
	FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > build/picture.log 2>&1 \
	  || { tail -n 20 build/picture.log; exit 1; }

clean:
	rm -rf build/synth build/flow build/signoff build/equivalence build/own build/own_standard \
	  build/views build/release11 build/release21 build/release30
