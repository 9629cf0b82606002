# Correlation of the flow's timing estimates with extraction, on a routed run of the flow.
# Another run: make check-correlation FLOW_WORK=build/runs/r1
# Extracted parasitics of its own, such as sign-off's: CORRELATION_SPEF=path/to/slow.spef

.PHONY: check-correlation check-correlation-bad
check-correlation:
	$(ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation run

# The check on a copy of the final database in which the worst path recorded at global
# route has two delay cells ahead of its endpoint. It must fail and name that endpoint.
# The copy is always extracted again, since a given SPEF lacks the new nets.
CORRELATION_BAD ?= $(FLOW_WORK)/correlation_changed_path
CORRELATION_OPENROAD = CORRELATION_RESULTS=$(CORRELATION_BAD) CORRELATION_SPEF= openroad -no_init -no_splash -threads 3 -exit

check-correlation-bad:
	rm -rf $(CORRELATION_BAD)
	mkdir -p $(CORRELATION_BAD)
	for database in 2_floorplan 3_place 4_cts 5_1_grt; do \
	  ln -s $(FLOW_RESULTS)/$$database.odb $(CORRELATION_BAD)/$$database.odb || exit 1; \
	done
	CORRELATION_STAGE=grt CORRELATION_COUNT=1 CORRELATION_DB=$(FLOW_RESULTS)/5_1_grt.odb \
	CORRELATION_OUT=$(CORRELATION_BAD)/worst_path.tsv \
	  $(CORRELATION_OPENROAD) $(PROJECT_ROOT)/scripts/correlation.tcl > $(CORRELATION_BAD)/worst_path.log 2>&1
	CHANGE_PATHS=$(CORRELATION_BAD)/worst_path.tsv CHANGE_DB=$(FLOW_RESULTS)/6_final.odb \
	CHANGE_OUT=$(CORRELATION_BAD)/6_final.odb \
	  openroad -no_init -no_splash -threads 1 -exit $(PROJECT_ROOT)/tests/cases/correlation_changed_path.tcl
	endpoint=$$(cut -f1 $(CORRELATION_BAD)/worst_path.tsv); \
	if $(CORRELATION_OPENROAD) $(PROJECT_ROOT)/scripts/correlation.tcl; then \
	  echo "check-correlation-bad: the check passed with a changed path at $$endpoint"; exit 1; \
	fi; \
	if ! grep -qx "correlation: FAIL" $(CORRELATION_BAD)/correlation.txt; then \
	  echo "check-correlation-bad: no report of a failed check in $(CORRELATION_BAD)"; exit 1; \
	fi; \
	if awk -v endpoint="$$endpoint" '/^beyond 5%/ { table = 1; next } /^$$/ { table = 0 } \
	    table && $$1 == endpoint { found = 1 } END { exit !found }' $(CORRELATION_BAD)/correlation.txt; then \
	  echo "check-correlation-bad: pass, the check fails and names $$endpoint beyond 5%"; \
	else \
	  echo "check-correlation-bad: the check did not name $$endpoint beyond 5%"; exit 1; \
	fi
