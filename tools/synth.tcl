# Synthesis of one level at the slow corner, driven by tools.mk

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set sources  [split [string trim $::env(SYNTH_FILES)]]
set boxes    [split [string trim $::env(SYNTH_BLACKBOX)]]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries and views
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their RTL names and polarity, so the sign-off proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach box $boxes { read_rtl -blackbox $box }
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
