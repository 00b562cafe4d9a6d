# Mindanao-SCHED base revision 1.2: scripts and settings of the repair and
# Vt-swap stages (included by base12.mk; both stages' stamps read this file)

B12_ECO_SCRIPT ?= flow12/scripts/eco.tcl
B12_SWAP_SCRIPT ?= flow12/scripts/vt_swap.tcl
# Hold is repaired to 8 ps in the repairing session, whose three corners
# share one reference register and read port paths up to 2.6 ps from
# sign-off's (run record stage_view_base12), so that sign-off reads the
# job's +5 ps at FF.
B12_STAGE_ENV = FLOW12_REPAIR_SDC=$(CURDIR)/flow/mindanao_sched_flow.sdc ECO_HOLD_MARGIN=8 \
  ECO900_LIBS_SS="$(strip $(call eco900_libs,SS))" ECO900_LIBS_TT="$(strip $(call eco900_libs,TT))" \
  ECO900_LIBS_FF="$(strip $(call eco900_libs,FF))"
