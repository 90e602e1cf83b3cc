SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rsm.toml

.PHONY: all unit vectors bench early ci signoff check-outline clean

all: place

# unit tests, each directory brings its own run.sh
unit:
	@status=0; for test in tests/unit/*/run.sh; do \
	  echo "== $$test"; bash $$test || status=1; \
	done; exit $$status

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk
include tests/gate/gate.mk

ci:
	bash .ci/run

# Every stage, sign-off and the project checks run here. This takes hours and is not part of CI.
signoff:
	bash scripts/signoff_all.sh

check-outline: final
	env FLOORPLAN_DB=$(FLOW_BUILD)/floorplan.odb PLACED_DB=$(FLOW_BUILD)/final.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

clean:
	rm -rf build/*
