# Hold paths at the fast corner through the hold buffers of both levels, for scripts/hold_buffers.py

set out $::env(HOLD_OUT)
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_verilog $::env(FLAT_STATION_NETLIST)
read_verilog $::env(FLAT_CORE_NETLIST)
link_design xf_core
read_spef $::env(FLAT_CORE_SPEF)
foreach copy [lsort [lmap cell [get_cells * -filter "ref_name == xf_station"] { get_full_name $cell }]] {
  read_spef -path $copy $::env(FLAT_STATION_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# one endpoint a line; each report is kept whole for the summary
set endpoints [open $::env(HOLD_ENDPOINTS)]
set pins [split [string trim [read $endpoints]] "\n"]
close $endpoints
file delete $out
foreach pin $pins {
  set pin [string trim $pin]
  if {$pin eq ""} { continue }
  set report [open $out a]
  puts $report "ENDPOINT $pin"
  close $report
  report_checks -path_delay min -to [get_pins $pin] -format full_clock_expanded -digits 2 >> $out
}
