# Partitions and channel blockages

source $::env(WORK_HOME)/../outline.tcl
set block [ord::get_db_block]

# Each copy takes its station number from the last number in its instance name.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xf_station"} continue
  if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
    utl::error FLW 930 "[$inst getName] has no station number"
  }
  set site [lindex [dict get $outline stations] $index]
  place_macro -macro_name [$inst getName] -location [list [dict get $site x] [dict get $site y]] \
    -orientation [dict get $site orient] -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} { utl::error FLW 931 "placed $placed partitions, not 8" }

# Rows there are too short for taps, so nothing may be placed in them.
foreach box [dict get $outline keepouts] {
  create_blockage -region $box
}
