# Arrival and required times at every partition pin in flat timing, one mode and corner a session

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
file mkdir $out

# libraries of the corner, then both levels' final netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_STATION_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design xf_core

read_spef $::env(FLAT_CORE_SPEF)
set copies [lsort [lmap cell [get_cells * -filter "ref_name == xf_station"] { get_full_name $cell }]]
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_STATION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set file [open $out/shares.tsv w]
puts $file "# mode $mode"
puts $file "# corner $corner"
puts $file "# period [get_property [get_clocks clk] period]"
foreach name {FLAT_STATION_NETLIST FLAT_STATION_SPEF FLAT_CORE_NETLIST FLAT_CORE_SPEF FLAT_SDC} {
  puts $file "# file $::env($name)"
}
puts $file [join {copy pin direction constant clock_early clock_late mean_early mean_late
  arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
  required_max_rise required_max_fall required_min_rise required_min_fall} "\t"]

foreach copy $copies {
  # The budgets count from the mean clock arrival at the copy's flops, early and late.
  set count 0
  set early 0.0
  set late 0.0
  foreach cell [get_cells $copy/* -filter "is_sequential"] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clock [get_pins [get_full_name $cell]/CLK]
    set early [expr {$early + [get_property $clock arrival_min_rise]}]
    set late [expr {$late + [get_property $clock arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "no flops with a clock in $copy" }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]
  set pin_clock [get_pins $copy/clk]
  set pin_early [get_property $pin_clock arrival_min_rise]
  set pin_late [get_property $pin_clock arrival_max_rise]

  foreach pin [get_pins $copy/*] {
    # A pin is constant where a leaf pin of its net is: ties in the top and the scan enable
    # under case analysis. The simulator value is only kept for leaf pins.
    set constant -
    foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $leaf is_hierarchical]} continue
      set value [sta::pin_sim_logic_value $leaf]
      if {$value in {0 1}} { set constant $value }
    }
    set row [list $copy [string range [get_full_name $pin] [string length $copy/] end] \
      [get_property $pin direction] $constant $pin_early $pin_late $early $late]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      required_max_rise required_max_fall required_min_rise required_min_fall} {
      lappend row [get_property $pin $property]
    }
    puts $file [join $row "\t"]
  }
  puts [format "%s: clock pin %.1f to %.1f ps, mean of %d flops %.1f to %.1f ps" \
    $copy $pin_early $pin_late $count $early $late]
}
close $file
puts "port shares $mode $corner: [llength $copies] copies written to $out/shares.tsv"
