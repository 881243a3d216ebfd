# Hub registers at the spine's centre, chains 32 to 35 of the top's own flops by location

source $::env(FLOW_ROOT)/common/scan.tcl

# The hub's registers each drive a port of all eight partitions, and the central inputs'
# budget allows 225 um of spine wire to the farthest copy. Timing-driven placement drew
# the reset register 50 um east towards the packetizer, and some broadcast registers
# towards their source, so these registers are put at the centre of the spine: the
# broadcast registers of station s at (s mod 4 - 1.5) x 10 um from it, which keeps each
# within the broadcast outputs' 150 um of its source. They stay fixed through the
# incremental placement below and are legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lower_top {}
set upper_bottom {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "xf_station"} continue
  set box [$inst getBBox]
  if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
    lappend lower_top [$box yMax]
  } else {
    lappend upper_bottom [$box yMin]
  }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([tcl::mathfunc::max {*}$lower_top] + [tcl::mathfunc::min {*}$upper_bottom]) / 2}]
set hub_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_hub\.bc_in\\?\[(\d+)\\?\]} $name -> bit]} {
    set offset [expr {(($bit / 4) % 4 - 1.5) * 10.0}]
  } elseif {[regexp {^u_hub\.(frm_strobe|frm_swap|rst_station_n)} $name]} {
    set offset 0.0
  } else {
    continue
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$centre_x + round($offset * $dbu) - $width / 2}] $centre_y
  $inst setPlacementStatus FIRM
  lappend hub_registers $inst
}
utl::info FLW 960 "[llength $hub_registers] hub registers at the spine's centre ([expr {$centre_x / double($dbu)}], [expr {$centre_y / double($dbu)}])"

scan_stitch {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}} \
  $::env(REPORTS_DIR)/scan_chains.txt
global_connect

global_placement -incremental -timing_driven -routability_driven -density [place_density_with_lb_addon]
foreach inst $hub_registers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# scan_en buffer tree
source $::env(SCAN_ENABLE_TCL)
