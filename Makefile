# calicut_npd: build, test and layout targets

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/calicut_npd.toml

.PHONY: all model-test cases bench function ci clean

all: bench

include tools/synth.mk
include tools/flow.mk

# reference model
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/npd_channel.py --cases tests/cases

# testbench on the RTL, with mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

clean:
	rm -rf build/synth build/flow build/signoff
