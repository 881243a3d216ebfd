# Clock arrival on both sides of every partition boundary, in a flat timing session

# Registers on the two sides of a partition port must see the clock within 30 ps of each
# other (the plan's Clock, power and test section). Sourced by flat_timing.tcl once the
# flat design, its parasitics and its constraints are read; writes boundary.txt there.

set limit 30.0
if {[info exists ::env(FLAT_TIMER)]} { source $::env(FLAT_TIMER) }

# early and late arrival of the clock's rising edge at a clock pin, cached
proc clock_arrival {pin} {
  global arrivals
  set name [get_full_name $pin]
  if {![info exists arrivals($name)]} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock arrival at $name"
    }
    set arrivals($name) [list $early $late]
  }
  return $arrivals($name)
}

# clock pins of the flops behind a list of pins (ports, clock gates and macros are left out)
proc flop_clocks {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} continue
    if {![string match "SDFH*" [get_property $inst ref_name]]} continue
    dict set found [get_full_name $inst]/CLK 1
  }
  return [dict keys $found]
}

# port groups: scan ports run to the top's pins with no register, and station_id is tied
set groups {
  bc_in bc_in* bc_out bc_out* frame frm_* reset rst_n samples smp_data*
  register reg_* fetch {rd_en rd_addr*} readout {rd_data* rd_valid}
}

set report [open $out/boundary.txt w]
puts $report "partition boundaries, $mode mode, $corner corner: clock arrival in ps, limit $limit ps"
puts $report [format "%-11s %-9s %5s %15s %15s %9s %11s %7s" copy group pairs top station clk_pin insertion worst]
set worst 0.0
foreach copy $copies {
  lassign [clock_arrival [get_pins $copy/clk]] pin_early pin_late
  foreach {group patterns} $groups {
    set pairs 0
    set skew 0.0
    set top {}
    set inside {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $copy/$pattern] {
        set sources [flop_clocks [all_fanin -to $pin -flat -startpoints_only]]
        set sinks [flop_clocks [all_fanout -from $pin -flat -endpoints_only]]
        foreach source $sources {
          lassign [clock_arrival [get_pins $source]] source_early source_late
          foreach sink $sinks {
            lassign [clock_arrival [get_pins $sink]] sink_early sink_late
            set gap [expr {max(abs($sink_late - $source_late), abs($sink_early - $source_early))}]
            set skew [expr {max($skew, $gap)}]
            incr pairs
          }
        }
        set ours [expr {[get_property $pin direction] eq "input" ? $sinks : $sources}]
        set theirs [expr {[get_property $pin direction] eq "input" ? $sources : $sinks}]
        foreach clock $ours { lappend inside [lindex [clock_arrival [get_pins $clock]] 1] }
        foreach clock $theirs { lappend top [lindex [clock_arrival [get_pins $clock]] 1] }
      }
    }
    if {!$pairs} {
      puts $report [format "%-11s %-9s %5d   no register pair" [string map {u_station station} $copy] $group 0]
      continue
    }
    set top [lsort -real $top]
    set inside [lsort -real $inside]
    set insertion [expr {([lindex $inside 0] + [lindex $inside end]) / 2 - $pin_late}]
    puts $report [format "%-11s %-9s %5d %7.1f-%-7.1f %7.1f-%-7.1f %9.1f %11.1f %7.1f" \
      [string map {u_station station} $copy] $group $pairs [lindex $top 0] [lindex $top end] \
      [lindex $inside 0] [lindex $inside end] $pin_late $insertion $skew]
    set worst [expr {max($worst, $skew)}]
  }
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts $report [format "worst skew between registers across a boundary: %.1f ps" $worst]
puts $report $verdict
close $report
puts [format "boundary skew $mode $corner: worst %.1f ps: %s" $worst $verdict]
