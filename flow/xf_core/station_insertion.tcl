# Clock insertion of the partition at its port registers, one corner a session

foreach lib $::env(INSERTION_LIBS) { read_liberty $lib }
read_verilog $::env(STATION_NETLIST)
link_design xf_station
read_spef $::env(STATION_SPEF)
source $::env(CORE_TIMER_TCL)

# The insertion grows with the edge that the top delivers at the clock pin (30 to 55 ps at
# SS, from the sizes that the balancing picks), and flat timing derates it like any late
# clock path. It is written for a range of edges, under the late derate of the level's
# constraints; with an ideal edge and no derate it came out 23 ps short at SS, and the top
# balanced every copy that much late.
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# the flops behind every port but the clock, scan and identity
set flops {}
foreach port [get_ports *] {
  if {[regexp {^(clk|scan_\w+(\[\d+\])?|station_id\[\d+\])$} [get_full_name $port]]} continue
  if {[get_property $port direction] eq "input"} {
    set ends [all_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [all_fanin -to $port -flat -startpoints_only]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] && [string match "SDFH*" [get_property $cell ref_name]]} {
      dict set flops [get_full_name $cell]/CLK 1
    }
  }
}

set file [open $::env(INSERTION_OUT) w]
foreach slew {10 20 30 40 50 60 70 80} {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach flop [dict keys $flops] {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $flop] }
    if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { lappend arrivals $late }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts -nonewline $file [format "%d %.1f " $slew $mean]
  puts [format "port registers: %d flops, mean clock insertion %.1f ps at a %d ps edge" [llength $arrivals] $mean $slew]
}
close $file
