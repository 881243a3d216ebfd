# Partition clock pins against the top's registers at their ports

# The tree balances each copy's clk pin with the insertion delay of the partition's view,
# which is that of its latest register. The port registers sit nearer the pin, so they
# come early against the top's registers that talk to them (by 10 to 34 ps at SS in flat
# timing). Each pin therefore gets a driver of its own, sized so that the copy's port
# registers, taken at STATION_PORT_INSERTION after the pin (at SS and FF, for the edge
# that the driver gives the pin), come as near as may be to the mean of those top
# registers at both corners.

proc late_clock {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+)} $text -> late]} {
    utl::error FLW 950 "no clock arrival at [get_full_name $pin]"
  }
  return $late
}

# the top's flops on the far side of every port of a copy but the clock, scan and identity
proc port_flops {name} {
  set flops {}
  foreach pin [get_pins $name/*] {
    if {[regexp {/(clk|scan_\w+(\[\d+\])?|station_id\[\d+\])$} [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [all_fanin -to $pin -flat -startpoints_only]
    } else {
      set ends [all_fanout -from $pin -flat -endpoints_only]
    }
    foreach end $ends {
      set cell [get_cells -quiet -of_objects $end]
      if {[llength $cell] && [string match "SDFH*" [get_property $cell ref_name]]} {
        dict set flops [get_full_name $cell]/CLK 1
      }
    }
  }
  return [dict keys $flops]
}

source $::env(CORE_TIMER_TCL)

# the partition's insertion at the edge that its clock pin sees, from the table of
# STATION_PORT_INSERTION (edge and insertion in ps at SS and FF)
proc insertion {pin scene} {
  set slew [get_property $pin [dict get {slow slew_max fast slew_min} $scene]]
  set table [dict get $::insertion $scene]
  set last [expr {[llength $table] - 4}]
  for {set index 0} {$index < $last && $slew > [lindex $table [expr {$index + 2}]]} {incr index 2} {}
  lassign [lrange $table $index [expr {$index + 3}]] low below high above
  expr {$below + ($above - $below) * ($slew - $low) / double($high - $low)}
}

# how early the port registers come at SS and FF, and the larger gap of the two
proc early {pin} {
  upvar target target
  lmap scene {slow fast} {
    expr {$target($scene) - [insertion $pin $scene] - [late_clock $pin $scene]}
  }
}

proc worst {early} { tcl::mathfunc::max {*}[lmap gap $early { expr {abs($gap)} }] }

# Hooks are sourced inside a procedure, so what the procedures below share is global.
source $::env(WORK_HOME)/../outline.tcl
set ::outline $outline
set ::insertion $::env(STATION_PORT_INSERTION)
set ::sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

# the mean clock arrival of the top's flops that talk to a copy
proc set_targets {name} {
  upvar target target
  set flops [port_flops $name]
  foreach scene {slow fast} {
    set arrivals [lmap flop $flops { late_clock [get_pins $flop] $scene }]
    set target($scene) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  return [llength $flops]
}

# After the tree, on estimated wires
proc balance_after_tree {} {
  global outline sizes
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach copy [get_cells * -filter "ref_name == xf_station"] {
    set name [get_full_name $copy]
    set count [set_targets $name]
    set clock_pin [get_pins $name/clk]
    set before [early $clock_pin]

    # A copy early at both corners gets a driver of its own just off the pin, on the spine
    # side, unless the tree gave one, sized to come nearest the target at both corners. One
    # still early by more than 8 ps at both gets a second in front. A buffer can only delay,
    # so a copy that is late at either corner stays as the tree left it.
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set low [expr {[$box yMin] / double($dbu)}]
    set y [expr {$low < [lindex [dict get $outline spine] 1] ? [$box yMax] / double($dbu) + 1.0 : $low - 1.0}]
    set best_early $before
    set pass 0
    for {} {[tcl::mathfunc::min {*}$best_early] > ($pass ? 8.0 : 0.0) && $pass < 2} {incr pass} {
      if {$pass > 0 || [llength [[$iterm getNet] getITerms]] > 2} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $clock_pin -buffer_name ${name}_clock \
          -location [list $x $y]
      }
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      set best ""
      foreach size $sizes {
        $driver swapMaster [$db findMaster ${size}_ASAP7_75t_R]
        estimate_parasitics -placement
        set early [early $clock_pin]
        if {$best eq "" || [worst $early] < [worst $best_early]} {
          set best $size
          set best_early $early
        }
      }
      $driver swapMaster [$db findMaster ${best}_ASAP7_75t_R]
      estimate_parasitics -placement
    }
    utl::info FLW 951 [format "%s/clk: %.1f and %.1f ps early (SS, FF) against %d top flops, %d passes, then %.1f and %.1f ps" \
      $name {*}$before $count $pass {*}$best_early]
  }
}

# After detailed routing, on extracted wires. The tree's estimated wires differ from
# extraction by a different amount in each copy, which left the copies 7 to 15 ps late at
# SS after routing. Each driver that serves one clock pin alone is sized again, in either
# threshold voltage.
proc balance_after_routing {} {
  global sizes
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach copy [get_cells * -filter "ref_name == xf_station"] {
    set name [get_full_name $copy]
    set count [set_targets $name]
    set clock_pin [get_pins $name/clk]
    set iterm [[$block findInst $name] findITerm clk]
    set before [early $clock_pin]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[llength [[$iterm getNet] getITerms]] > 2 || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
      utl::info FLW 952 [format "%s/clk: %.1f and %.1f ps early (SS, FF), driver shared, left as it is" $name {*}$before]
      continue
    }
    set original [[$driver getMaster] getName]
    set best $original
    set best_early $before
    foreach size $sizes {
      foreach flavour {R L} {
        $driver swapMaster [$db findMaster ${size}_ASAP7_75t_$flavour]
        set early [early $clock_pin]
        if {[worst $early] < [worst $best_early] - 0.5} {
          set best ${size}_ASAP7_75t_$flavour
          set best_early $early
        }
      }
    }
    $driver swapMaster [$db findMaster $best]
    utl::info FLW 952 [format "%s/clk: %.1f and %.1f ps early (SS, FF) against %d top flops, %s to %s, then %.1f and %.1f ps" \
      $name {*}$before $count $original $best {*}$best_early]
  }
}
