# Timing model and abstract of the routed top, one corner a session

set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)
set work   $::env(VIEWS_WORK)
file mkdir $out $work

# cells, SRAM and the partition's own model of the same corner
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The clock port's driving cell would go into every arc of the model, so it is left out here.
set source [open $::env(VIEWS_SDC)]
set constraints [open $work/xf_core.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $constraints $line }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $work/xf_core.views.sdc
set_propagated_clock [all_clocks]

set name [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name xf_core_$name $out/xf_core_$name.lib

# The abstract closes every occupied layer, pins included; the hand-off opens windows at the pins.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $work/xf_core.closed.lef
}
