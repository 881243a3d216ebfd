# Read-back of the hand-off views, one session a level (pins) or a mode and corner (timing)

set handoff $::env(HANDOFF_DIR)
set session $::env(CHECK_SESSION)
set result  [open $::env(CHECK_OUT) w]
set failed  0

proc fail {text} {
  puts $::result "  $text"
  set ::failed 1
}

proc finish {line} {
  puts $::result "$line: [expr {$::failed ? "FAIL" : "PASS"}]"
  close $::result
  puts "$line: [expr {$::failed ? "FAIL" : "PASS"}]"
  exit $::failed
}

# names in one list and not in the other, and directions that differ
proc compare {what expected found} {
  set lacks [lmap name [dict keys $expected] { if {[dict exists $found $name]} continue; set name }]
  set extra [lmap name [dict keys $found] { if {[dict exists $expected $name]} continue; set name }]
  set turned [lmap name [dict keys $expected] {
    if {![dict exists $found $name] || [dict get $found $name] eq [dict get $expected $name]} continue
    set name
  }]
  if {[llength $lacks]} { fail "$what lacks [llength $lacks] ports: [lrange [lsort -dictionary $lacks] 0 9]" }
  if {[llength $extra]} { fail "$what has [llength $extra] pins that the netlist lacks: [lrange [lsort -dictionary $extra] 0 9]" }
  if {[llength $turned]} { fail "$what turns [llength $turned] pins the other way: [lrange [lsort -dictionary $turned] 0 9]" }
}

# An output pin that the netlist leaves open has no wire, so it is no gap in the SPEF.
proc annotated {file} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set drivers [lmap line [split $annotation "\n"] { if {![string match " *" $line]} continue; string trim $line }]
  set gaps [lmap name $drivers {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} continue
    if {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] && ![llength [get_ports -quiet -of_objects $net]]} continue
    set name
  }]
  if {![regexp {Found (\d+) unannotated} $annotation -> bare] || ![regexp {Found (\d+) partially} $annotation -> partly]
      || $bare + $partly != [llength $drivers]} {
    fail "$file: no count of the drivers without parasitics"
  } elseif {[llength $gaps]} {
    fail "$file leaves [llength $gaps] nets wholly or partly without parasitics: [lrange $gaps 0 9]"
  }
}

# A hand-off SDC must load without the sign-off tool: it sources no file and calls none of its procedures.
proc constrained {file} {
  if {[llength [get_clocks -quiet clk]] != 1} { fail "$file defines no clock clk" }
  set handle [open $::handoff/[lindex [split $file .] 0]/$file]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s|at_mean_arrival|clock_arrival} $text]} { fail "$file needs the sign-off tool's Tcl file" }
}

if {$session eq "pins"} {
  set level $::env(CHECK_LEVEL)

  # technology, cells, SRAM, the partition below and the level's own abstract
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  if {$level eq "xf_core"} { read_lef $handoff/xf_station/xf_station.lef }
  read_lef $handoff/$level/$level.lef

  # the netlist, linked on the slow cells, then the level's three models
  foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
  if {$level eq "xf_core"} { read_liberty $handoff/xf_station/xf_station_slow.lib }
  foreach name {slow typical fast} { read_liberty $handoff/$level/${level}_$name.lib }
  read_verilog $handoff/$level/$level.v
  link_design $level
  if {[llength [[ord::get_db_block] getInsts]] == 0} { fail "$level linked as an empty cell, not as its netlist" }

  # The top's parasitics and constraints are read in the timing sessions, the partition's here.
  if {$level eq "xf_station"} {
    read_spef $handoff/$level/$level.spef
    annotated $level.spef
    set ::clock_tree_built 1
    foreach mode {func shift} {
      read_sdc $handoff/$level/$level.$mode.SS.sdc
      constrained $level.$mode.SS.sdc
    }
  }

  set ports [dict create]
  foreach port [get_ports *] { dict set ports [get_name $port] [string tolower [get_property $port direction]] }

  # LEF pins, and whether the level above can reach each of them from the outline
  set master [[ord::get_db] findMaster $level]
  set width  [$master getWidth]
  set height [$master getHeight]
  set closed [dict create]
  foreach box [$master getObstructions] {
    dict lappend closed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lef [dict create]
  set under {}
  set inside {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    dict set lef [$term getName] [string tolower [$term getIoType]]
    set edge 0
    set covered 0
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$x0 <= 0 || $y0 <= 0 || $x1 >= $width || $y1 >= $height} { set edge 1 }
        set layer [[$shape getTechLayer] getName]
        foreach box [expr {[dict exists $closed $layer] ? [dict get $closed $layer] : {}}] {
          lassign $box ox0 oy0 ox1 oy1
          if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} { set covered 1 }
        }
      }
    }
    if {$covered} { lappend under [$term getName] }
    if {!$edge} { lappend inside [$term getName] }
  }
  set reachable [expr {[dict size $lef] - [llength [lsort -unique [concat $under $inside]]]}]
  if {[llength $under]} { fail "[llength $under] LEF pins lie under an obstruction of their layer: [lrange [lsort -dictionary $under] 0 9]" }
  if {[llength $inside]} { fail "[llength $inside] LEF pins do not reach the outline: [lrange [lsort -dictionary $inside] 0 9]" }
  compare "LEF" $ports $lef

  set counts {}
  foreach name {slow typical fast} {
    set pins [dict create]
    foreach pin [get_lib_pins ${level}_$name/$level/*] {
      dict set pins [get_name $pin] [string tolower [get_property $pin direction]]
    }
    compare "${level}_$name.lib" $ports $pins
    lappend counts "$name [dict size $pins]"
  }
  finish "pins $level: netlist [dict size $ports], LEF [dict size $lef], [join $counts {, }], reachable $reachable"
}

# timing of a level (the top on the partition's model of the corner) with the hand-off's
# netlist, SPEF and SDC of that mode and corner, against the level's sign-off figure
set level  $::env(CHECK_LEVEL)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set name   [dict get {SS slow TT typical FF fast} $corner]
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {$level eq "xf_core"} { read_liberty $handoff/xf_station/xf_station_$name.lib }
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/$level.spef
set ::clock_tree_built 1
read_sdc $handoff/$level/$level.$mode.$corner.sdc
set_propagated_clock [all_clocks]

annotated $level.spef
constrained $level.$mode.$corner.sdc

set check [dict get {SS setup FF hold} $corner]
set slack [worst_slack [dict get {setup -max hold -min} $check]]
report_checks -path_delay [dict get {setup max hold min} $check] -digits 1 > $::env(CHECK_OUT).path

set key ${check}_slack_${mode}_${corner}_ns
if {![file readable $::env(CHECK_REFERENCE)]} {
  fail "no sign-off report $::env(CHECK_REFERENCE)"
  finish "timing $level $mode $corner $check: read back [format %.1f $slack] ps"
}
set reference [open $::env(CHECK_REFERENCE)]
set figures [read $reference]
close $reference
if {![regexp "\"$key\": *(\[-0-9.eE+\]+)" $figures -> signoff]} {
  fail "no $key in $::env(CHECK_REFERENCE)"
  finish "timing $level $mode $corner $check: read back [format %.1f $slack] ps"
}
set signoff [expr {$signoff * 1000.0}]
set delta [expr {$slack - $signoff}]
if {abs($delta) > $::env(CHECK_MARGIN)} { fail "read back differs from sign-off by more than $::env(CHECK_MARGIN) ps" }
finish [format "timing %s %s %s %s: read back %.1f ps, sign-off %.1f ps, difference %+.1f ps" \
  $level $mode $corner $check $slack $signoff $delta]
