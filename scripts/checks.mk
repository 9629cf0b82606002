# own checks on the final run; FLOW_RESULTS comes from flow/flow.mk
CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_RESULTS ?= $(abspath $(CHECKS_DIR)/../build/flow/results/asap7/kittiwake_trq/base)

CHECK_DB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_CHAINS ?= $(FLOW_RESULTS)/scan_chains.tsv
SLVT_LIMIT ?= 35

.PHONY: check-scan check-xprop check-cells check-floorplan

check-scan:
	$(CHECKS_DIR)/scan_shift_sim.py $(CHECK_NETLIST) $(CHECK_CHAINS)

check-xprop:
	$(CHECKS_DIR)/xprop_sim.sh

check-cells:
	CHECK_DB=$(CHECK_DB) SLVT_LIMIT=$(SLVT_LIMIT) openroad -no_init -no_splash -exit $(CHECKS_DIR)/check_cells.tcl

check-floorplan:
	CHECK_DB=$(CHECK_DB) REQUIRE_SCAN_CHAINS=1 openroad -no_init -no_splash -exit $(CHECKS_DIR)/check_floorplan.tcl

# delay cells of hold repair by path class, on any database after the tree
.PHONY: hold-classes
hold-classes:
	CHECK_DB=$(CHECK_DB) openroad -no_init -no_splash -exit $(CHECKS_DIR)/hold_classes.tcl
