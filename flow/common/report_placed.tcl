# Placed timing at the slow corner, functional mode

source $::env(FLOW_ROOT)/common/open_placed.tcl
set reports $::env(REPORTS_DIR)

report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 > $reports/placed_summary.txt
report_tns -digits 1 >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt

report_checks -path_delay max -group_path_count 40 -format end > $reports/placed_ends.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/placed_paths.txt
report_checks -path_delay max -through [get_ports *] -group_path_count 10 -digits 1 > $reports/placed_ports.txt
report_failing_paths -format tsv -file $reports/placed_failing.tsv

# cells by threshold voltage
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match "TAPCELL*" $master]} {
    dict incr flavours $flavour
  }
}
puts "cells by threshold: $flavours"
set summary [open $reports/placed_summary.txt a]
puts $summary "cells by threshold: $flavours"
close $summary

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
