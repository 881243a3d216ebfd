# Clock insertion of the partition at its port registers, one corner a session

foreach lib $::env(INSERTION_LIBS) { read_liberty $lib }
read_verilog $::env(STATION_NETLIST)
link_design xf_station
read_spef $::env(STATION_SPEF)
source $::env(CORE_TIMER_TCL)

create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]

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

set arrivals {}
foreach flop [dict keys $flops] {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $flop] }
  if {[regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} { lappend arrivals $late }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set file [open $::env(INSERTION_OUT) w]
puts $file [format %.1f $mean]
close $file
puts [format "port registers: %d flops, mean clock insertion %.1f ps" [llength $arrivals] $mean]
