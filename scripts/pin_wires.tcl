# The partition's own wire between each pin and the cell behind it, one corner a session

# In flat timing a partition pin's times are those of the cell behind it, so this wire
# would count on the top's side of the hop. The budget table moves it to the partition's.
set out $::env(WIRES_OUT)
foreach lib $::env(WIRES_LIBS) { read_liberty $lib }
read_verilog $::env(WIRES_NETLIST)
link_design xf_station
read_spef $::env(WIRES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WIRES_SDC)
set_propagated_clock [all_clocks]

set file [open $out w]
puts $file [join {pin direction wire_max wire_min} "\t"]
set written 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} continue
  if {$direction eq "input"} {
    set cells [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set cells [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  set largest ""
  set smallest ""
  foreach pin $cells {
    foreach edge {rise fall} {
      set port_max [get_property $port arrival_max_$edge]
      set port_min [get_property $port arrival_min_$edge]
      set pin_max [get_property $pin arrival_max_$edge]
      set pin_min [get_property $pin arrival_min_$edge]
      set times [list $port_max $port_min $pin_max $pin_min]
      if {[lsearch -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} continue
      if {[tcl::mathfunc::max {*}[lmap time $times { expr {abs($time)} }]] > 1e6} continue
      if {$direction eq "input"} {
        set wire_max [expr {$pin_max - $port_max}]
        set wire_min [expr {$pin_min - $port_min}]
      } else {
        set wire_max [expr {$port_max - $pin_max}]
        set wire_min [expr {$port_min - $pin_min}]
      }
      if {$largest eq "" || $wire_max > $largest} { set largest $wire_max }
      if {$smallest eq "" || $wire_min < $smallest} { set smallest $wire_min }
    }
  }
  if {$largest eq ""} continue
  puts $file [join [list $name $direction [format %.3f $largest] [format %.3f $smallest]] "\t"]
  incr written
}
close $file
puts "pin wires: $written pins written to $out"
