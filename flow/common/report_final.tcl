# Routed timing of a level at both corners, from its own extraction

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# scan ports apart, so that the core's own paths show too
group_path -name scan_ports -from [get_ports scan_in*]
group_path -name scan_ports -to [get_ports scan_out*]

set reports $::env(REPORTS_DIR)
set summary [open $reports/final_$mode.txt w]
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    with_output_to_variable worst { report_checks -corner $corner -path_delay $side -group_path_count 3 -format end -digits 1 }
    puts $summary "$mode $corner $side\n[string trim $worst]"
  }
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/final_${mode}_${corner}_hold.txt
  report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $reports/final_${mode}_${corner}_setup.txt
}
report_tns -max -digits 1 > $reports/final_${mode}_tns.txt
report_tns -min -digits 1 >> $reports/final_${mode}_tns.txt
report_clock_skew -digits 1 > $reports/final_${mode}_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_${mode}_limits.txt
close $summary
puts [exec cat $reports/final_$mode.txt]
