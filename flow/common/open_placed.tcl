# Placed database with the project's constraints read afresh

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Every query of the constraints that matches nothing is counted, for the CI checks.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::counted_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::counted_QUERY {*}$args]
    if {[llength $args] && "-of_objects" ni $args && ![string match -* [lindex $args end]]} {
      foreach pattern [lindex $args end] {
        if {![llength [::counted_QUERY -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::empty_queries "QUERY $pattern"
        }
      }
    } elseif {![llength $found]} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::counted_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
