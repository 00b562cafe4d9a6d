# Mindanao-SCHED on ASAP7, OpenROAD-flow-scripts settings

# design
PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PLATFORM = asap7
export DESIGN_NAME = mindanao_sched
export DESIGN_NICKNAME = mindanao_sched
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/flow/mindanao_sched_flow.sdc
export MINDANAO_FUNC_SDC = $(PROJECT_DIR)/constraints/mindanao_sched_func.sdc
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base

# libraries
# RVT stays loaded because the port drivers of the constraints are RVT buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
# ABC aims at the core period less the setup margin below.
export ABC_CLOCK_PERIOD_IN_PS = 1174

# timing repair, every stage
export SETUP_SLACK_MARGIN = 45
# Sign-off's extraction read scan-input hold 9 ps (99th percentile) to 18 ps
# (worst) below the flow's estimate at the fast corner on the first full
# pass. The chains are re-stitched by clock arrival after the tree
# (post_cts.tcl), so that shift paths no longer cross branches of the tree.
export HOLD_SLACK_MARGIN = 10
# The test_mode net reached 374 ps at sign-off against Liberty's 320 ps,
# on estimates that the flow had repaired to within the limit.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# floorplan, written by flow/floorplan.py from the synthesized area
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/post_floorplan.tcl

# placement
# A site of padding on each side of every cell, in global placement and in
# every legalization after it. On the rebuild of the base, detailed routing
# stalled at about 700 violations (shorts and end-of-line rules on M2) in a
# 10 x 15 um patch of the context state where abutting OA33 gates, scan flops
# and the buffers of its broadcast nets left too few M2 access points, while
# global routing saw no overflow there.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_place.tcl

# clock tree
# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL after
# the SDC is read again. SDC_FILE is unset by then, hence a name of our own.
# Leaf clusters of 20 sinks over 40 um left seven clock pins above the 60 ps
# slew bar at the typical corner, so the leaves are kept smaller.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/wire_rc.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 25
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MINDANAO_FLOW_SDC = $(PROJECT_DIR)/flow/mindanao_sched_flow.sdc

# routing
# Global routing is let through with overflow, so that detailed routing can
# show where it stays.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_global_route.tcl
# Detailed routing stops after 24 rounds; route_clean.tcl reroutes the nets
# of any marker left. On base_pad (twelve threads) one marker remained from
# round 22 to round 52 with no round moving it, and rounds 43 and 46 alone
# took 21 and 18 minutes; rounds 0 to 23 took 82 minutes.
export DETAILED_ROUTE_END_ITERATION = 24

# final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/pre_final_report.tcl
