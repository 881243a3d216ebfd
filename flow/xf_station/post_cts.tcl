# SRAM clocks, constraints after the tree and timing repair

# Each SRAM takes the leaf of the nearest register whose clock is not gated, so it sees
# the clock at the registers' own latency.
proc from_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pin $::sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set origin [$inst getBBox]
    set d [expr {abs(([$origin xMin] + [$origin xMax]) / 2 - $x) + abs(([$origin yMin] + [$origin yMax]) / 2 - $y)}]
    if {$best ne "" && $d >= $distance} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[from_clock_port $leaf]} {
      set best $leaf
      set distance $d
    }
  }
  $pin connect $best
  utl::info FLW 941 "[[$pin getInst] getName]/clk on [$best getName], [expr {$distance / double($dbu)}] um from its register"
}

source $::env(FLOW_ROOT)/common/tree_constraints.tcl
estimate_parasitics -placement

# scan_en is constant in both modes, so later repairs pass its buffer tree by, and the
# routed wires left 12 of its loads at 400 ps against the 320 ps limit. The tree is
# repaired here with the case analysis lifted and a margin for the routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
source $::env(FLOW_ROOT)/common/scan.tcl
scan_enable_floor
set_case_analysis 0 [get_ports scan_en]

# chains in the order of the clock leaves, before hold repair
scan_reorder $::env(REPORTS_DIR)/scan_chains.txt $::env(REPORTS_DIR)/scan_chains_cts.txt
estimate_parasitics -placement
source $::env(HOLD_REPAIR_TCL)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
