# stages of the ORFS flow, results under build/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Route and repair results depend on the thread count, so the runs of record use this one
# (runs/r14 on). CI passes its own for the flow through placement.
NUM_CORES = 12
FLOW_VARIANT ?= base
FLOW_WORK ?= $(PROJECT_ROOT)/build/flow

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/kittiwake_trq/$(FLOW_VARIANT)

.PHONY: synth floorplan place cts route final place-ci flow-times flow-clean

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# global route by the project's own step (flow/global_route.tcl), then the flow's later stages
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(PROJECT_ROOT)/flow/global_route.tcl \
  $(PROJECT_ROOT)/flow/sram_clock.tcl $(PROJECT_ROOT)/flow/outline.tcl $(PROJECT_ROOT)/flow/notch_tracks.tcl \
  $(PROJECT_ROOT)/flow/port_budgets.tcl
	$(ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt run
	test -s $@ && test -s $(FLOW_RESULTS)/5_1_grt.sdc

route: cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) route

# Timing ECO on the routed block (flow/eco.tcl), which routes the block again from its guides.
# Its result replaces 5_route.odb, so that the flow's finish takes it.
$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(PROJECT_ROOT)/flow/eco.tcl \
  $(PROJECT_ROOT)/flow/vt_swap.tcl $(PROJECT_ROOT)/flow/eco_fixes.tcl $(PROJECT_ROOT)/flow/extract.tcl \
  $(PROJECT_ROOT)/flow/outline.tcl $(PROJECT_ROOT)/flow/port_budgets.tcl
	$(ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	test -s $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

.PHONY: eco
eco: route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/5_4_eco.odb

final: eco
	$(ORFS) finish

# through global placement, then the checks that CI holds it to; chains are required
# once the stitch script exists. Timing-driven placement is left out here: its repair
# passes run on one thread and took over 15 minutes at 53,000 cells.
place-ci:
	$(ORFS) SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/place_ci.tcl run
	CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	REQUIRE_SCAN_CHAINS=$(if $(wildcard $(PROJECT_ROOT)/flow/scan_stitch.tcl),1,0) \
	  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	$(ORFS) elapsed

flow-times:
	$(ORFS) elapsed

flow-clean:
	rm -rf $(FLOW_WORK)/logs/asap7/kittiwake_trq/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/objects/asap7/kittiwake_trq/$(FLOW_VARIANT) \
	  $(FLOW_WORK)/reports/asap7/kittiwake_trq/$(FLOW_VARIANT) \
	  $(FLOW_RESULTS)

# any other ORFS target, such as flow-gui_floorplan or flow-elapsed
flow-%:
	$(ORFS) $*

# hand-off views of the routed block: GDS, abstract LEF, netlist, SPEF, an SDC a mode and a
# timing model a corner, each from a session of its own. views-only takes an existing database.
VIEWS_DIR ?= $(PROJECT_ROOT)/build/views
VIEWS_WORK ?= $(PROJECT_ROOT)/build/views_work
VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_SESSION = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  openroad -no_init -no_splash -exit $(PROJECT_ROOT)/flow/views.tcl

.PHONY: views views-only
views: final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-only

views-only:
	test -s $(VIEWS_DB) && test -s $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	rm -f $(VIEWS_DIR)/*.sdc
	VIEWS_CORNER=slow VIEWS_MODE=func $(VIEWS_SESSION) > $(VIEWS_WORK)/slow_func.log 2>&1
	VIEWS_CORNER=fast VIEWS_MODE=func $(VIEWS_SESSION) > $(VIEWS_WORK)/fast_func.log 2>&1
	VIEWS_CORNER=slow VIEWS_MODE=shift $(VIEWS_SESSION) > $(VIEWS_WORK)/slow_shift.log 2>&1
	VIEWS_CORNER=fast VIEWS_MODE=shift $(VIEWS_SESSION) > $(VIEWS_WORK)/fast_shift.log 2>&1
	cp $(VIEWS_GDS) $(VIEWS_DIR)/kittiwake_trq.gds
	cp $(dir $(VIEWS_DB))scan_chains.tsv $(VIEWS_DIR)/scan_chains.tsv
	cd $(dir $(VIEWS_DB)) && sha256sum $(notdir $(VIEWS_DB)) > $(VIEWS_DIR)/database.sha256

# readback of the views, timed against the sign-off report of the same database
VIEWS_REFERENCE ?= $(PROJECT_ROOT)/build/signoff/kittiwake_trq/report.json
VIEWS_CHECK_WORK ?= $(PROJECT_ROOT)/build/views_check

# The SPEF is the same extraction as sign-off's, the netlist comes from the same database and
# each corner has its own SDC with that corner's reference register for the port budgets, so the
# figures differ only by the written SDC's rounding (0.0001 ps). When the fast corner read the
# slow corner's SDC, the difference was 0.26 ps on run r13 and 2.1 ps on run r21.
VIEWS_TOLERANCE_PS ?= 1.0
VIEWS_CHECK_JOBS ?= 1
VIEWS_CHECK = $(PROJECT_ROOT)/scripts/views_check.py --reference $(VIEWS_REFERENCE) \
  --tolerance $(VIEWS_TOLERANCE_PS) --jobs $(VIEWS_CHECK_JOBS)
VIEWS_CASE = $(VIEWS_CHECK_WORK)/late_request

.PHONY: views-check views-check-case
views-check:
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --work $(VIEWS_CHECK_WORK)/views

# the check must fail on a copy of the views whose func SDCs take req_valid 60 ps late
VIEWS_CASE_SDC = kittiwake_trq_func_slow.sdc kittiwake_trq_func_fast.sdc
views-check-case:
	rm -rf $(VIEWS_CASE) && mkdir -p $(VIEWS_CASE)/views
	ln -s $(VIEWS_DIR)/* $(VIEWS_CASE)/views/
	for sdc in $(VIEWS_CASE_SDC); do \
	  rm $(VIEWS_CASE)/views/$$sdc && \
	  sed -f $(PROJECT_ROOT)/tests/cases/views_late_request.sed $(VIEWS_DIR)/$$sdc > $(VIEWS_CASE)/views/$$sdc && \
	  ! cmp -s $(VIEWS_DIR)/$$sdc $(VIEWS_CASE)/views/$$sdc || exit 1; \
	done
	$(VIEWS_CHECK) --views $(VIEWS_CASE)/views --work $(VIEWS_CASE)/work > $(VIEWS_CASE)/check.out 2>&1; \
	  status=$$?; cat $(VIEWS_CASE)/check.out; test $$status -eq 1
	grep -Eq '^views-check: func +slow +setup( +[-+][0-9.]+){3} +FAIL$$' $(VIEWS_CASE)/check.out
	grep -Eq '^views-check: func +fast +setup( +[-+][0-9.]+){3} +FAIL$$' $(VIEWS_CASE)/check.out
