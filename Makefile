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
# adds SIGNOFF_RECORD=--record, which writes runs/signoff.csv. The own checks run beside the
# sign-off command, each with a log of its own, since they only read the final database.
SIGNOFF_RECORD ?=
OWN_CHECKS := check-scan check-xprop check-cells check-floorplan check-correlation
.PHONY: signoff
signoff: final
	mkdir -p $(SIGNOFF_OUT)/checks
	status=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/kittiwake_trq \
	  > $(SIGNOFF_OUT)/kittiwake_trq.log 2>&1 & \
	signoff_job=$$!; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/checks/$$check.log 2>&1; then \
	    echo "make signoff: $$check passed"; \
	  else \
	    echo "make signoff: $$check FAILED, $(SIGNOFF_OUT)/checks/$$check.log"; status=1; \
	  fi; \
	done; \
	wait $$signoff_job || status=1; \
	cat $(SIGNOFF_OUT)/kittiwake_trq.log; \
	exit $$status
