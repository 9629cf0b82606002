# own checks on the final run; FLOW_RESULTS comes from flow/flow.mk
CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_RESULTS ?= $(abspath $(CHECKS_DIR)/../build/flow/results/asap7/kittiwake_trq/base)

CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
SLVT_LIMIT ?= 35
include $(CHECKS_DIR)/../flow/setup/cells.mk
CLOCK_CELLS := $(CLOCK_BUFFERS) $(CLOCK_INVERTERS)

.PHONY: check-scan check-xprop check-cells check-floorplan

check-scan:
	$(CHECKS_DIR)/scan_shift_sim.py $(CHECK_NETLIST) $(CHECK_CHAINS)

check-xprop:
	$(CHECKS_DIR)/xprop_sim.sh

check-cells:
	CHECK_DB=$(CHECK_DB) SLVT_LIMIT=$(SLVT_LIMIT) CLOCK_CELLS="$(CLOCK_CELLS)" \
	  openroad -no_init -no_splash -exit $(CHECKS_DIR)/check_cells.tcl

# The check on a copy of the database with a BUFx2, which the clock-cell list leaves out,
# ahead of one clock pin. It must fail and name that buffer.
CELLS_BAD ?= $(abspath $(CHECKS_DIR)/../build/check-cells-bad)
.PHONY: check-cells-bad
check-cells-bad:
	rm -rf $(CELLS_BAD)
	mkdir -p $(CELLS_BAD)
	CHANGE_DB=$(CHECK_DB) CHANGE_OUT=$(CELLS_BAD)/clock_cell.odb \
	  openroad -no_init -no_splash -exit $(CHECKS_DIR)/../tests/cases/clock_cell_off_list.tcl
	if CHECK_DB=$(CELLS_BAD)/clock_cell.odb SLVT_LIMIT=$(SLVT_LIMIT) CLOCK_CELLS="$(CLOCK_CELLS)" \
	    openroad -no_init -no_splash -exit $(CHECKS_DIR)/check_cells.tcl > $(CELLS_BAD)/check_cells.log 2>&1; then \
	  echo "check-cells-bad: the check passed with a BUFx2 in the clock tree"; exit 1; \
	fi
	grep "FAIL check_cells: clock_cell_off_list .* BUFx2_ASAP7_75t_L, not on the clock-cell list" $(CELLS_BAD)/check_cells.log
	@echo "check-cells-bad: pass, the check fails and names the BUFx2"

check-floorplan:
	CHECK_DB=$(CHECK_DB) REQUIRE_SCAN_CHAINS=1 openroad -no_init -no_splash -exit $(CHECKS_DIR)/check_floorplan.tcl

# delay cells of hold repair by path class, on any database after the tree
.PHONY: hold-classes
hold-classes:
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit $(CHECKS_DIR)/hold_classes.tcl
