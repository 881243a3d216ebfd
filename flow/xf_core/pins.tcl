# Top ports on the west and east ends of the spine

source $::env(FLOW_ROOT)/common/pins.tcl

source $::env(WORK_HOME)/../outline.tcl
lassign [dict get $outline spine] x_low spine_low x_high spine_high
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

set west [pin_sequence {scan_in[*] scan_en rst_n clk lane_frame lane_data[*] scan_out[*]}]
set east [pin_sequence {{cmd_tvalid cmd_tlast cmd_tready} cmd_tdata[*] {res_tready res_tvalid res_tlast} res_tdata[*]}]

# Pins fill the spine's edge but for a micron at each end.
foreach {names x} [list $west [expr {[$die xMin] / double($dbu)}] $east [expr {[$die xMax] / double($dbu)}]] {
  set pitch [expr {($spine_high - $spine_low - 2.0) / ([llength $names] - 1)}]
  place_pin_column $names {M4 M6} [expr {$spine_low + 1.0}] $pitch $x
}
