# Abstract and timing views of the routed partition, for the top's floorplan and timing

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The clock port's driving cell would go into every arc of the view, so it is left out here.
set views [file normalize $::env(WORK_HOME)/../views]
file mkdir $views
set source [open $::env(SDC_FILE)]
set constraints [open $views/$::env(DESIGN_NAME).views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $constraints $line }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $views/$::env(DESIGN_NAME).views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# One corner a session, since a view written with several loaded takes the slow clock-to-output.
set corner [dict get {WC slow TC typical BC fast} $::env(CORNER)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  file copy -force $::env(RESULTS_DIR)/6_final.v $views/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/$::env(DESIGN_NAME).spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/$::env(DESIGN_NAME).gds
  write_sdc $views/$::env(DESIGN_NAME).sdc
}
