# Port budgets against the built tree, then repair at both corners

set ::clock_tree_built 1
source $::env(CORE_SDC)
estimate_parasitics -placement

# scan_en is constant in both modes, so later repairs pass its buffer tree by, and routed
# wires left 40 of its loads 4% over their slew limit. The tree is repaired here with the
# case analysis lifted and a margin for the routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
source $::env(FLOW_ROOT)/common/scan.tcl
scan_enable_floor
set_case_analysis 0 [get_ports scan_en]

source $::env(FLOW_ROOT)/xf_core/station_clocks.tcl
balance_after_tree

# chains in the order of the clock leaves, before hold repair
scan_reorder $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_cts.txt
estimate_parasitics -placement
source $::env(HOLD_REPAIR_TCL)

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
