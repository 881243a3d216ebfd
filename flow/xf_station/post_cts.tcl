# SRAM clocks, constraints after the tree and timing repair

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

proc late_clock {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    utl::error FLW 943 "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# An ICGx1 driving the macro's 25 fF clock pin takes 190 ps at SS, so each SRAM gate
# drives a clock buffer placed at the pin. The gate then takes the leaf of the nearest
# register whose clock is not gated, or a net up to three levels above it, whichever
# brings the macro's clock pin nearest to that register's clock at SS. Hold at the SRAM
# inputs (about 50 ps) then needs no more buffers than with the macro on the leaf.
source $::env(FLOW_ROOT)/common/tree_constraints.tcl
source $::env(FLOW_ROOT)/common/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pair $::sram_gate_pins {
  lassign $pair gate_pin macro_pin
  set box [$macro_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$macro_pin getInst]
  set outside [expr {$x - [[$macro getBBox] xMin] < [[$macro getBBox] xMax] - $x ? -$dbu : $dbu}]
  insert_buffer -net [[$macro_pin getNet] getName] -buffer_cell BUFx8_ASAP7_75t_L \
    -location [list [expr {($x + $outside) / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name [$macro getName]_clkbuf -net_name [$macro getName]_clk

  set best ""
  set flop ""
  set distance 0
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set origin [$inst getBBox]
    set d [expr {abs(([$origin xMin] + [$origin xMax]) / 2 - $x) + abs(([$origin yMin] + [$origin yMax]) / 2 - $y)}]
    if {$best ne "" && $d >= $distance} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[from_clock_port $leaf]} {
      set best $leaf
      set flop $inst
      set distance $d
    }
  }

  set macro_clock [get_pins "[$macro getName]/clk"]
  set flop_clock [get_pins "[$flop getName]/CLK"]
  set choice ""
  set net $best
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    $gate_pin connect $net
    estimate_parasitics -placement
    set gap [expr {[late_clock $macro_clock] - [late_clock $flop_clock]}]
    utl::info FLW 944 "[$macro getName]/clk with its gate on [$net getName]: [format %+.1f $gap] ps from [$flop getName]"
    if {$choice eq "" || abs($gap) < abs($choice_gap)} {
      set choice $net
      set choice_gap $gap
    }
    $gate_pin disconnect
    set parent [clock_parent $net]
    set net [expr {$parent eq "" ? "NULL" : [$block findNet $parent]}]
  }
  $gate_pin connect $choice
  utl::info FLW 941 "[[$gate_pin getInst] getName]/CLK on [$choice getName], [format %+.1f $choice_gap] ps from [$flop getName], [expr {$distance / double($dbu)}] um away"
}

estimate_parasitics -placement

# scan_en is constant in both modes, so later repairs pass its buffer tree by, and the
# routed wires left 12 of its loads at 400 ps against the 320 ps limit. The tree is
# repaired here with the case analysis lifted and a margin for the routing.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 30 -cap_margin 20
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
