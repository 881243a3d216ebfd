# Supply pins on M6 alone

# The grid generator also leaves pin shapes where the M1 and M2 rails and the M5 straps
# meet the die edge. The top joins the partition on M6 only, so those shapes go.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  set removed 0
  foreach pin [$port getBPins] {
    set kept {}
    set lost 0
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr lost
      }
    }
    if {!$lost} continue
    incr removed $lost
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    if {![llength $kept]} continue
    set pin [odb::dbBPin_create $port]
    foreach shape $kept {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
  }
  utl::info FLW 930 "$net: $removed pin shapes below M6 removed, [llength [$port getBPins]] pins left"
}
