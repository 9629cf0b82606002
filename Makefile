SHELL := /bin/bash
.DEFAULT_GOAL := ci

CONFIG := signoff/kittiwake_trq.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include model/model.mk
include scripts/correlation.mk
include scripts/checks.mk

# function checks on the rtl
.PHONY: bench mutants coverage
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/coverage

# the bench at the largest group count allowed
.PHONY: bench-groups
bench-groups:
	scripts/bench_groups.sh 48

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# the whole block from a clean checkout: flow to GDS, sign-off, own checks; a run of record
# adds SIGNOFF_RECORD=--record, which writes runs/signoff.csv
SIGNOFF_RECORD ?=
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/kittiwake_trq || status=1; \
	for check in check-scan check-xprop check-cells check-floorplan check-correlation; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status
