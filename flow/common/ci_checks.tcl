# CI checks of the placed database

# Each fault goes to ci_checks.txt as a line of its own, which is PASS where there is none.

source $::env(FLOW_ROOT)/common/open_placed.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# constraints
foreach query $::empty_queries {
  lappend faults "constraint matches nothing: $query"
}
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split [string trim $unconstrained] "\n"] {
  if {[string trim $line] ne ""} { lappend faults "check_setup: [string trim $line]" }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
    }
  }
}
if {$open > 10} { lappend faults "[expr {$open - 10}] more supply pins are open" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

set verdict [open $::env(REPORTS_DIR)/ci_checks.txt w]
foreach fault $faults {
  puts "CI check failed: $fault"
  puts $verdict "FAIL $fault"
}
if {![llength $faults]} { puts $verdict "PASS" }
close $verdict
puts "CI checks: [llength $faults] faults"
