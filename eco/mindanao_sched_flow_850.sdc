# Flow constraints of the 850 MHz grade, for the ECO rounds on the routed base
# The flow's own constraints, with the functional mode at 850 MHz
# (MINDANAO_FUNC_SDC, set by eco/eco.mk), read after the tree is built.
set ::clock_tree_built 1
source $::env(MINDANAO_FLOW_SDC)
