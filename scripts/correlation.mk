# Correlation of the flow's timing estimates with extraction, on a routed run of the flow.
# Another run: make check-correlation FLOW_WORK=build/runs/r1
# Extracted parasitics of its own, such as sign-off's: CORRELATION_SPEF=path/to/slow.spef

.PHONY: check-correlation
check-correlation:
	$(ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/scripts/correlation.tcl RUN_LOG_NAME_STEM=correlation run
