# Constraints with the built tree, and hold repair without padding
source $::env(FLOW_ROOT)/common/tree_constraints.tcl
source $::env(HOLD_REPAIR_TCL)
