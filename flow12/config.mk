# Mindanao-SCHED base revision 1.2 on ASAP7: the base's settings, with the
# clock tree of revision 1.2
#
# Everything up to placement is the base's (flow/config.mk): the same RTL,
# synthesis, floorplan and placement. From the tree on, the 1.2 scripts in
# flow12/scripts take the place of the base's pre_cts.tcl, post_cts.tcl and
# scan_restitch.tcl.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

FLOW12_DIR := $(PROJECT_DIR)/flow12

# clock tree
# The tree builder builds only the register tree of each clock port
# (pre_cts.tcl adds -clk_nets), so that the clock gates drive their
# registers as leaf drivers and no subtree or delay buffer is built below
# them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 28 -sink_clustering_max_diameter 35 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40
export PRE_CTS_TCL = $(FLOW12_DIR)/scripts/pre_cts.tcl
export POST_CTS_TCL = $(FLOW12_DIR)/scripts/post_cts.tcl

# A trial may set the tree builder's arguments (B12_CTS_ARGS) and the gate
# settings of pre_cts.tcl (B12_*) from the environment.
ifneq ($(B12_CTS_ARGS),)
export CTS_ARGS = $(B12_CTS_ARGS)
endif
