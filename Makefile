SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/rsm.toml

.PHONY: all unit vectors bench early ci signoff clean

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

ci:
	bash .ci/run

clean:
	rm -rf build/*
