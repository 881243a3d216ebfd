# Flat timing of the core with its eight partitions, one mode and one corner a session

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

# libraries of the corner, then both levels' final netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_STATION_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design xf_core

# The top's file covers the spine's nets, and the partition's own file each copy's nets.
read_spef $::env(FLAT_CORE_SPEF)
set copies [lsort [lmap cell [get_cells * -filter "ref_name == xf_station"] { get_full_name $cell }]]
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_STATION_SPEF)
}

# The budgets count from the mean arrival at the registers, which here are both levels' own.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 > $out/hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out/electrical.txt
report_check_types -min_pulse_width -violators -digits 1 > $out/pulse_width.txt
check_setup -verbose > $out/check_setup.txt

# worst setup and hold of the paths that end in each partition copy and in the spine
set lines {}
foreach side {max min} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set owner [expr {[regexp {^(u_station\d+)/} $pin -> copy] ? $copy : "spine"}]
    set slack [get_property $end slack]
    if {![dict exists $worst $owner] || $slack < [dict get $worst $owner]} { dict set worst $owner $slack }
  }
  set slacks($side) $worst
}
foreach owner [concat $copies spine] {
  set row [format "%-11s" $owner]
  foreach side {max min} {
    if {[dict exists $slacks($side) $owner]} {
      append row [format " %8.1f" [dict get $slacks($side) $owner]]
    } else {
      append row "     none"
    }
  }
  lappend lines $row
}

set electrical 0
set file [open $out/electrical.txt]
foreach line [split [read $file] "\n"] {
  if {[string match "*(VIOLATED)*" $line]} { incr electrical }
}
close $file

set setup [worst_slack -max]
set hold  [worst_slack -min]
set summary [open $out/summary.txt w]
puts $summary "flat timing, $mode mode, $corner corner, [llength $copies] partition copies"
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
puts $summary [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]
puts $summary "slew, capacitance and fanout violations: $electrical"
puts $summary "worst setup and hold slack (ps) of the paths that end in each part:"
foreach line $lines { puts $summary "  $line" }
set verdict [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 ? "PASS" : "FAIL"}]
puts $summary $verdict
close $summary
puts "flat timing $mode $corner: setup [format %.1f $setup] hold [format %.1f $hold] electrical $electrical: $verdict"

if {[info exists ::env(FLAT_BOUNDARY)]} {
  source [file dirname [info script]]/boundary_skew.tcl
}
