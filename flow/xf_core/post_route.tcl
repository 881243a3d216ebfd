# Routed top on extracted wires: partition clock pins balanced again, then the last hold misses

set ::clock_tree_built 1
source $::env(CORE_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

source $::env(FLOW_ROOT)/xf_core/station_clocks.tcl
balance_after_routing

# The tree's estimates ran slow by a different amount in each region, so hold repaired on
# them can end a few ps short on the extracted wires. Those ends are repaired here, with
# a small margin, and nothing that meets it is padded.
source $::env(HOLD_REPAIR_TCL)
repair_timing -hold -hold_margin 4 -verbose

# Cells that are new, resized or moved by legalisation have every net routed again.
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route {*}$::all_args
}
utl::info FLW 953 "routed top on extracted wires: [dict size $touched] nets routed again"
