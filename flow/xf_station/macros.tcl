# SRAMs in the north corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set delay_line {}
set accumulator {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[string match -nocase "*delay*" [$inst getName]]} {
    lappend delay_line $inst
  } else {
    lappend accumulator $inst
  }
}
if {[llength $delay_line] != 1 || [llength $accumulator] != 1} {
  utl::error FLW 901 "expected one delay-line SRAM and one accumulator SRAM, found [llength $delay_line] and [llength $accumulator]"
}

# The macro's pins lie on its west edge, so the delay line is flipped to face east.
set height [expr {[[[lindex $delay_line 0] getMaster] getHeight] / double($dbu)}]
set width [expr {[[[lindex $accumulator 0] getMaster] getWidth] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu) - $height}]
place_macro -macro_name [[lindex $delay_line 0] getName] -location [list [expr {[$die xMin] / double($dbu)}] $top] \
  -orientation MY -exact
place_macro -macro_name [[lindex $accumulator 0] getName] -location [list [expr {[$die xMax] / double($dbu) - $width}] $top] \
  -orientation R0 -exact

foreach inst [concat $delay_line $accumulator] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] [$inst getOrient] at [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]"
}
