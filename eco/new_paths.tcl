# Setup and hold of every path that the ECO made: into the new and changed registers'
# data and scan pins, and out of the new registers, at one mode and corner

set mode   $::env(FLAT_MODE)
set out    $::env(FLAT_OUT)
file mkdir $out
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_STATION_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design xf_core
read_spef $::env(FLAT_CORE_SPEF)
foreach copy [lmap cell [get_cells * -filter "ref_name == xf_station"] { get_full_name $cell }] {
  read_spef -path $copy $::env(FLAT_STATION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the ECO's registers by name, and the registers whose scan input it moved
set pattern {^u_(control\.[a-z]+_band|packetizer\.[a-z]+_band_q|packetizer\.header_q\[1[6-9]\]|packetizer\.buffer\[0\]\[1[6-9]\]|packetizer\.buffer\[16\]\[5[6-9]\])}
set registers {}
foreach cell [get_cells {u_control.* u_packetizer.*}] {
  if {[regexp $pattern [string map {\\ ""} [get_full_name $cell]]]} { lappend registers $cell }
}
set new [get_cells -quiet eco_cell_*]
set ends [get_pins -of_objects $registers -filter "direction == input"]
foreach cell $registers {
  foreach net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] {
    lappend ends {*}[get_pins -of_objects $net -filter "direction == input && name == SI"]
  }
}
set file [open $out/new_paths.txt w]
puts $file "paths of the ECO, $mode mode, [llength $registers] registers, [llength $new] other new cells"
foreach side {max min} {
  set worst ""
  foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  foreach path [find_timing_paths -from $registers -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts $file [format "%s worst slack %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
  report_checks -to $ends -path_delay $side -group_path_count 5 -digits 1 >> $out/new_paths_$side.txt
}
close $file
