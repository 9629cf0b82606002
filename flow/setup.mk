SETUP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR ?= $(abspath $(SETUP_MK_DIR)/..)
SETUP_DIR ?= $(PROJECT_DIR)/build/setup

# flavours: the first gives the flops and the clock tree
export ASAP7_USE_VT = LVT SLVT RVT

# cell lists and first layer RC, made from the installed kit when missing or stale
SETUP_GENERATOR := $(SETUP_MK_DIR)/setup/make_setup.tcl
SETUP_CURRENT := $(shell test $(SETUP_DIR)/cells.mk -nt $(SETUP_GENERATOR) \
  && test $(SETUP_DIR)/layer_rc.tcl -nt $(SETUP_GENERATOR) \
  && grep -qx 'SETUP_VT_LIST = $(ASAP7_USE_VT)' $(SETUP_DIR)/cells.mk && echo yes)
ifneq ($(SETUP_CURRENT),yes)
  SETUP_STATUS := $(shell mkdir -p $(SETUP_DIR) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    VT_LIST='$(ASAP7_USE_VT)' SETUP_DIR=$(SETUP_DIR) \
    openroad -no_init -exit $(SETUP_GENERATOR) > $(SETUP_DIR)/make_setup.log 2>&1 && echo done)
  ifneq ($(SETUP_STATUS),done)
    $(error technology set-up failed, see $(SETUP_DIR)/make_setup.log)
  endif
endif
# The flow reads the committed cell lists, which must equal what the generator makes from the
# installed kit.
COMMITTED_CELLS = $(SETUP_MK_DIR)/setup/cells.mk
ifneq ($(shell cmp -s $(COMMITTED_CELLS) $(SETUP_DIR)/cells.mk && echo same),same)
  $(error $(COMMITTED_CELLS) differs from $(SETUP_DIR)/cells.mk, which flow/setup/make_setup.tcl made from the installed kit)
endif
include $(COMMITTED_CELLS)
export NON_SCAN_FLOPS SCAN_FLOPS

# constraints: the flow times func with scan_en free, so that shift paths get hold repair too
export SDC_FILE = $(PROJECT_DIR)/constraints/kittiwake_trq.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)
export SDC_MODE = flow
export POST_CTS_TCL = $(SETUP_MK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# synthesis at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 0
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0

# repair at both corners, SRAM views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's DONT_USE_CELLS is assigned after this file, so this one is an override.
# Synthesis may map to plain flops that have a scan twin, since scan_swap.tcl replaces them after
# the floorplan; from placement on every plain flop is barred. Delay cells are barred here and
# freed only around hold repair (post_cts.tcl). The platform's bar on the smallest drives stays.
PLATFORM_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7*
ifneq ($(filter do-yosys%,$(MAKECMDGOALS)),)
  BARRED_FLOPS = $(filter-out $(MAPPED_FLOPS),$(NON_SCAN_FLOPS))
else
  BARRED_FLOPS = $(NON_SCAN_FLOPS)
endif
override export DONT_USE_CELLS = $(PLATFORM_DONT_USE) $(BARRED_FLOPS) $(LATCHES) $(DELAY_CELLS)
export HOLD_DELAY_CELLS = $(DELAY_CELLS)

# clock tree on mid-drive cells
export CTS_BUF_LIST = $(CLOCK_BUFFERS)
export CLOCK_INVERTERS

# No non-default rule on the root nets: in run r6 global route spent 30 passes on six of them,
# which crossed the neck between the notch and the TLB SRAMs, and then took the rule off itself.
# Sink clusters of at most 20 um across and 16 sinks: sign-off holds clock pins to 60 ps of slew
# at TT, and in run r18 a BUFx8 leaf read about 34 ps at pins within 5 um and 67 to 75 ps at
# pins 40 to 58 um away, so a cluster whose far pin lies within about 20 um of its buffer stays
# near 50 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# No dummy loads: the tree builder takes them from the smallest inverters of the library,
# whatever the buffer list (run r26 hung 348 INVx2, INVx3 and CKINVDC loads of every flavour on
# its leaves), and every clock cell must come from the clock-cell list.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -buf_list "$(CTS_BUF_LIST)"

# layer RC: the fitted table once a routed run has set it, else the first set from the rules
FITTED_LAYER_RC = $(SETUP_MK_DIR)/setup/layer_rc.tcl
override export LAYER_PARASITICS_FILE = $(firstword $(wildcard $(FITTED_LAYER_RC)) $(SETUP_DIR)/layer_rc.tcl)
override export SET_RC_TCL = $(LAYER_PARASITICS_FILE)

# Setup and hold margins of the stage that this make runs. Each covers the slack that the
# stage's 200 worst endpoints lose by sign-off. The first values are the largest such loss in
# a routed bring-up run of this flow, rounded up; the block's own routed runs replace them.
MARGIN_TABLE = $(SETUP_MK_DIR)/setup/margins.tsv
MARGIN_STAGE = $(strip \
  $(if $(filter do-2_1_floorplan,$(MAKECMDGOALS)),floorplan, \
  $(if $(filter do-3_%,$(MAKECMDGOALS)),place, \
  $(if $(filter do-4_1_cts,$(MAKECMDGOALS)),cts, \
  $(if $(filter do-5_1_grt,$(MAKECMDGOALS))$(filter 5_1_grt,$(RUN_LOG_NAME_STEM)),grt)))))
ifneq ($(MARGIN_STAGE),)
  export SETUP_SLACK_MARGIN := $(shell awk -F'\t' '$$1 == "$(MARGIN_STAGE)" { print $$2 }' $(MARGIN_TABLE))
  export HOLD_SLACK_MARGIN := $(shell awk -F'\t' '$$1 == "$(MARGIN_STAGE)" { print $$3 }' $(MARGIN_TABLE))
  ifeq ($(SETUP_SLACK_MARGIN),)
    $(error no $(MARGIN_STAGE) row in $(MARGIN_TABLE))
  endif
endif

# The repair after global route takes on the worst fifth of the endpoints below its margin, as
# the one after the tree does (post_cts.tcl), so that a stage ends in bounded time.
ifeq ($(MARGIN_STAGE),grt)
  export TNS_END_PERCENT = 20
endif
