# Pin placement procedures

# Port names of the patterns in order, bits ascending, with an empty name between groups.
proc pin_sequence {groups} {
  set names {}
  foreach group $groups {
    set bits {}
    foreach port [get_ports $group] {
      lappend bits [get_name $port]
    }
    lappend names {*}[lsort -command compare_bits $bits] ""
  }
  lrange $names 0 end-1
}

proc compare_bits {a b} {
  set index_a [expr {[regexp {\[(\d+)\]$} $a -> bit] ? $bit : -1}]
  set index_b [expr {[regexp {\[(\d+)\]$} $b -> bit] ? $bit : -1}]
  expr {$index_a - $index_b}
}

# Places the names on every step-th track of a vertical layer, from track first eastwards, at height y.
proc place_pin_row {names layer first step y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set track $first
  foreach name $names {
    if {$name ne ""} {
      set x [expr {double([lindex $grid $track]) / $dbu}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.024 0.096}
    }
    incr track $step
  }
}

# Index of the track of a vertical layer nearest to x (um).
proc nearest_track {layer x} {
  set block [ord::get_db_block]
  set target [expr {round($x * [$block getDbUnitsPerMicron])}]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  set best 0
  set index 0
  foreach position $grid {
    if {abs($position - $target) < abs([lindex $grid $best] - $target)} { set best $index }
    incr index
  }
  return $best
}

# Places the names up a vertical edge at x, from height first by pitch, taking the layers in turn.
proc place_pin_column {names layers first pitch x} {
  set y $first
  set turn 0
  foreach name $names {
    if {$name ne ""} {
      set layer [lindex $layers [expr {$turn % [llength $layers]}]]
      place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      incr turn
    }
    set y [expr {$y + $pitch}]
  }
}
