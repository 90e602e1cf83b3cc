SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rsm.toml

.PHONY: all unit vectors bench early ci signoff check-outline clean

all: place

# unit tests, each directory brings its own run.sh; they run side by side and their logs
# are printed in order afterwards
UNIT_JOBS ?= 4
unit:
	@mkdir -p build/unit && rm -f build/unit/*.status
	@printf '%s\n' tests/unit/*/run.sh | xargs -P $(UNIT_JOBS) -I{} bash -c \
	  'name=$$(basename $$(dirname {})); bash {} > build/unit/$$name.log 2>&1; echo $$? > build/unit/$$name.status'
	@status=0; for test in tests/unit/*/run.sh; do \
	  name=$$(basename $$(dirname $$test)); echo "== $$test"; cat build/unit/$$name.log; \
	  [ "$$(cat build/unit/$$name.status 2>/dev/null)" = 0 ] || { echo "-- $$test FAILED"; status=1; }; \
	done; exit $$status

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

include flow/flow.mk
include flow/views.mk
include eco/eco2.mk
include eco/ant.mk
include eco/eco3.mk
include eco/reports.mk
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
