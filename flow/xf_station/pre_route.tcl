# Hold at the scan ports before detailed routing

# The scan ports' budgets leave a window that the clock derates at the slow and the fast
# corner close, so hold is repaired here even where that costs the scan paths their
# functional setup. Hold counts in both modes, while in functional mode scan_en is low and
# the scan inputs and outputs carry nothing.
source $::env(FLOW_ROOT)/common/tree_constraints.tcl
source $::env(HOLD_REPAIR_TCL)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -allow_setup_violations -hold_margin 3 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
