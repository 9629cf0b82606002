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

# landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
