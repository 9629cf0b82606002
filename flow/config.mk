# design
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = kittiwake_trq
export PLATFORM = asap7

# rtl, package first; sram models in rtl/macros are for simulation only
export VERILOG_FILES ?= $(wildcard $(PROJECT_DIR)/rtl/*_pkg.sv) \
  $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

# the modules import their package in the header, which only slang reads
export SYNTH_HDL_FRONTEND = slang

# technology set-up, sdc file name
-include $(FLOW_DIR)/setup.mk

# sram views
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS += $(MACRO_VIEWS)/lef/fakeram_256x128.lef \
                          $(MACRO_VIEWS)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(MACRO_VIEWS)/lib/NLDM/fakeram_256x128.lib \
                          $(MACRO_VIEWS)/lib/NLDM/fakeregfile_128x64.lib

# the kit ships no layout for either sram
export GDS_ALLOW_EMPTY = fake.*

# outline: bounding box of the L
# The notch's edges are on a 5.13 um grid (flow/outline.tcl), at 102.6 and 112.86 um, so
# that its inner corner stands 28.6 um above the TLB SRAMs (23 um in run r7, 16.4 um in
# run r6, where global route overflowed in that strip). The box makes the notch 40.5% of
# the width and 35.5% of the height, and 14,020 um2 of cells, taps and macros (run r7's
# scan floorplan) fill 54.4% of its L (scripts/size_outline.py).
export BOX_WIDTH ?= 172.368
export BOX_HEIGHT ?= 174.960
export NOTCH_WIDTH_FRACTION = 0.40
export NOTCH_HEIGHT_FRACTION = 0.35
export TARGET_UTILIZATION = 54
export DIE_AREA = 0 0 $(BOX_WIDTH) $(BOX_HEIGHT)

# core one row in from the south and north die edges, where the edge rails' via stacks
# would stand half outside the die
CORE_TOP := $(shell awk 'BEGIN { printf "%.3f", $(BOX_HEIGHT) - 0.27 }')
export CORE_AREA = 0 0.27 $(BOX_WIDTH) $(CORE_TOP)

# notch, pins and scan swap after the floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/post_floorplan.tcl

# no rows, so no cell, at the notch's inner corner (flow/floorplan.tcl)
export NOTCH_CORNER_KEEPOUT_UM = 3

# macros by query
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# rows beside a macro end 2 um from it, so channels are at least 18 um for 14 um rows
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid, kept out of the notch by its routing obstructions
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# scan chains stitched by placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/post_global_place.tcl

# Design repair after placement, after the tree and after global route splits nets longer
# than this, as well as nets over the flow SDC's fanout limit of 16. On run r23 the routed
# driver-to-sink resistance over the estimate's rose from 0.94 on nets of up to 4 loads to
# 1.12 at 17 to 64 and 1.25 above 64, while by span it stayed within 0.96 to 1.08, so the
# fanout limit does the work and this length is only a cap (124 nets of r23 beyond it).
export FLOW_MAX_WIRE_UM = 100
export PRE_RESIZE_TCL = $(FLOW_DIR)/hooks/pre_resize.tcl

# placement effort; place-ci leaves timing-driven placement out (see flow.mk)
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1

# Global route may end with overflow, and runs as the project's own step (flow/global_route.tcl,
# called from flow.mk). A few walker and fill pins sit exactly on a gcell edge at the notch,
# and the router counts them in the notch's gcells, which have no capacity (about 10 units).

# The project's step repairs design, setup and hold on global-route parasitics and routes
# the changed nets incrementally, with congestion allowed in each route.

# Detailed route stops after pass 19, the twentieth, or earlier once no violation is left. In
# run r8, with the walker and fill pins bunched at the notch's inner corner, the passes after
# the fourth took 6 to 7 minutes each there and removed about 5% of what was left (957, 835,
# 794 after the sixth to eighth); that run stopped after the eighth.
export DETAILED_ROUTE_END_ITERATION = 19

# Timing ECO on the routed block (flow/eco.tcl), on extracted parasitics: slew and capacitance,
# setup to a 45 ps margin in at most 300 passes without new buffers, then hold; then the nets
# of new, resized and moved cells are routed again. The margins date from the ECO that routed
# the whole block again, which moved the slack of single endpoints by up to 42 ps: at 10 ps
# (run r9) that routed block read -32.0 ps on 137 endpoints; at 45 ps (trial-eco45, on r9's
# routed database) -19.0 ps on 4.
export ECO_SETUP_MARGIN = 45
# Hold is repaired to 12 ps before the route (10 ps reached 36 endpoints of r10's routed block,
# 15 ps 282); at 5 ps the route left -6.0 ps (trial-ecofix).
export ECO_HOLD_MARGIN = 12
# Hold buffers keep 20 ps of setup slack on their paths, in the ECO's view: sign-off read
# 11.5 ps less than the ECO's own extraction on r13's worst path.
export ECO_HOLD_SETUP_GUARD = 20
export ECO_MAX_PASSES = 300
# Rounds of edits and routes: after each route the block is extracted again, and a round
# follows while a slew, capacitance or port-skew edit is still wanted (flow/eco.tcl).
export ECO_ROUTE_ROUNDS = 3
# The ECO's routes see the notch's grown obstructions (flow/notch_tracks.tcl) carried 0.1 um
# round its inner corner: a neighbour layer's via enclosure (18 nm) and the spacing to the
# notch (72 nm on M4) (flow/eco.tcl, eco_corner_keepouts)
export ECO_CORNER_KEEPOUT_UM = 0.1

# Before the ECO's route, on each path within 15 ps of failing the cell with the largest delay
# takes its SLVT twin, which has the same layout (flow/vt_swap.tcl), where its output keeps 15 ps
# of hold slack; one cell a path in each of at most ten rounds. On trial-eco45's routed database one round of 39 swaps took setup from -19.0 ps on 4
# endpoints to +16.0 ps, hold unchanged.
export VT_SWAP_ROUNDS = 10
export VT_SWAP_SETUP_MARGIN = 15
# After the ECO's last route nothing moves the slack again, and sign-off's extraction read
# what the ECO's own read (run r33: +17.78 and +17.8 ps), so the last swaps work to 5 ps: each
# one moves a path away from its global-route estimate.
export VT_SWAP_FINAL_SETUP_MARGIN = 5
export VT_SWAP_HOLD_GUARD = 15
# Hold the other way: on paths within 5 ps of a hold miss, one cell a path takes its slower twin
# where its setup slack is at least 30 ps.
export VT_SWAP_HOLD_MARGIN = 5
export VT_SWAP_SETUP_GUARD = 30

# New cells in the ECO, before its route (flow/eco_fixes.tcl), all measured on the extracted
# block. Port skew: a leaf buffer whose port registers come more than 45 ps before the mean at
# the slow corner (sign-off's limit 58.8 ps, 5% of the period) gets the smallest buffer of the
# clock-cell list ahead of it, up to three; on r10's routed block (r10pre) two leaves of the
# pending buffer's write clock went from -71.9 ps to -37.5 ps with two BUFx2 each. Clock-pin slew: sign-off's limit is 60 ps at TT, which read
# 0.91 of the slow corner's slew on r10pre's worst pin (68.2 against 75.2 ps), so a leaf with a
# pin over 60 ps at the slow corner gets a twin of its buffer for the group of its sinks farther
# from it (two groups by place), and again while the far group left to it lies more than
# 20 um from it on average (in run r18 pins 40 to 58 um from a BUFx8 leaf read 67 to 75 ps at
# TT, and pins within 5 um read 34 ps). Data slew: nets with a pin over 288 ps (the 0.32 ns limit less
# 10%) at either corner are cut into groups of 25 um, each but the driver's own behind a BUFx6f;
# a port's own buffer over 288 ps takes a BUFx6f.
export ECO_PORT_SKEW_CLOCK = clk_core
export ECO_PORT_SKEW_PS = 45
export ECO_PORT_SKEW_CELL = $(firstword $(CLOCK_BUFFERS))
# A port register more than 55 ps after the mean at the slow corner (3.8 ps inside the limit;
# the ECO's route in run r33 moved the latest by 1.3 ps) loses the nearest single-load buffer
# above it in the tree, where its registers keep 10 ps of setup slack beyond that buffer's delay.
export ECO_PORT_SKEW_LATE_PS = 55
export ECO_PORT_SKEW_SETUP_PS = 10
export ECO_CLOCK_SLEW_PS = 60
export ECO_CLOCK_TWIN_REACH_UM = 20
export ECO_SLEW_LIMIT_PS = 288
export ECO_SLEW_SPAN_UM = 25
export ECO_SLEW_CELL = BUFx6f_ASAP7_75t_L

# After the tree, leaf clock buffers that stand more than 10 um from the centroid of their sinks
# move there (flow/clock_relocate.tcl, from flow/post_cts.tcl); their drivers stay. On run r9's
# tree, with placement parasitics, that took the clock pins over 60 ps of slew at the slow
# corner from 202 to 10; moving every level as well gave 9, but spread the arrivals from
# 114 to 208 ps and left hold at -61.5 ps before repair (-7.4 ps with the leaves alone).
export CLOCK_RELOCATE_MIN_UM = 10
# Before that, a leaf whose sinks lie more than 20 um from their centroid is split by place
# (flow/clock_relocate.tcl). Sign-off holds clock pins to 60 ps at TT; in run r18 pins within
# 5 um of a BUFx8 leaf read 34 ps there and pins 40 to 58 um away 67 to 75 ps. On run r24's
# tree with placement parasitics, 76 twins took the worst clock pin from 90.5 to 61.6 ps at
# SS and the pins over 55 ps from 17 to 1.
export CLOCK_SPLIT_REACH_UM = 20
export CLOCK_RELOCATE_LEAVES_ONLY = 1

# Design repair works to 15% under the slew limit (0.32 ns): sign-off of run r9 read 0.33 to
# 0.36 ns on 8 pins at SS where the flow's final report read 3 over.
export SLEW_MARGIN = 15

# signals on M2-M7, supplies on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# M8 and M9 have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/pre_final_report.tcl
