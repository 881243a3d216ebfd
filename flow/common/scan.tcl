# Scan flop swap and stitching by location

proc scan_enable_net {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 910 "scan_en has no net"
  }
  $port getNet
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}

# Every DFFHQN becomes the SDFH of the same drive and threshold, under the same name, with
# its shift enable on scan_en; SI stays open until the chains are stitched.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_enable_net]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)(_.*)$} $master -> drive flavour]} continue
    set twin [$db findMaster "SDFH$drive$flavour"]
    if {$twin eq "NULL"} { utl::error FLW 911 "no scan twin for $master" }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_en
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} { incr left }
  }
  if {$left} { utl::error FLW 912 "$left flops have no scan twin" }
  utl::info FLW 913 "scan swap: $swapped flops"
}

proc pin_centre {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest_flop {flops point} {
  lassign $point px py
  set best ""
  set distance 0
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $distance} {
      set best $flop
      set distance $d
    }
  }
  return $best
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes cells that drive nothing and only carry a constant or a copy, such as the tie
# cells that held a scan output before the chain reached it.
proc sweep_dangling {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(TIE|BUF|INV)} $master]} continue
      set loads 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Stitches every scan flop into chains, given as {scan_in port, scan_out port} pairs. Each
# chain starts and ends at the flops nearest its pins, because the scan ports keep little
# time in functional mode. The flops between are cut into bands of equal count from south
# to north, each taken in a serpentine of 4.32 um lanes.
proc scan_stitch {chains report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops]
  set count [llength $chains]

  set ends {}
  foreach chain $chains {
    lassign $chain in out
    set first [nearest_flop $flops [pin_centre $in]]
    set flops [lsearch -all -inline -not -exact $flops $first]
    set last [nearest_flop $flops [pin_centre $out]]
    set flops [lsearch -all -inline -not -exact $flops $last]
    lappend ends [list $first $last]
  }

  set ranked [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [inst_centre $flop] 1] }]]
  set lane [expr {round(4.32 * $dbu)}]
  set share [expr {double([llength $ranked]) / $count}]
  set file [open $report w]
  set total 0
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $ranked [expr {round($index * $share)}] [expr {round(($index + 1) * $share) - 1}]]
    set rows {}
    foreach entry $band {
      lassign [inst_centre [lindex $entry 0]] x y
      dict lappend rows [expr {$y / $lane}] [list [lindex $entry 0] $x]
    }
    set order [list [lindex $ends $index 0]]
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {$turn % 2} { set sorted [lreverse $sorted] }
      foreach entry $sorted { lappend order [lindex $entry 0] }
      incr turn
    }
    lappend order [lindex $ends $index 1]

    lassign [lindex $chains $index] in out
    [[lindex $order 0] findITerm SI] connect [[$block findBTerm $in] getNet]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [lindex $order [expr {$position - 1}]]
      [[lindex $order $position] findITerm SI] connect [output_net $previous QN]
    }

    # The netlist ties the scan output low, so its driver gives way to a buffer from the last flop.
    set port_net [[$block findBTerm $out] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [output_net [lindex $order end] QN]
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $file "chain $index $in $out [llength $order]"
    foreach flop $order { puts $file "  [$flop getName]" }
    utl::info FLW 914 "scan chain $index: $in to $out, [llength $order] flops"
    incr total [llength $order]
  }
  close $file
  utl::info FLW 915 "scan stitch: $total flops in $count chains, [sweep_dangling] dangling cells removed"
}

# The net one level up the clock tree from a leaf net: the input of the buffer or clock
# gate that drives it.
proc clock_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set inst [$driver getInst]
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
  }
  return ""
}

proc median_rank {ranks} {
  set sorted [lsort -real $ranks]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Once the tree is built, each chain is taken again in the order of its clock leaves, so that
# neighbours on a chain share their clock path down to the leaf buffer. Chains keep their
# flops, ends and lengths. A link between two leaves costs the derate on the part of the tree
# that they don't share, and with the placement's order almost every link crossed between
# clock-gated branches. Leaves follow each other by where their flops stood in the
# placement's order, grouped under their parent net, so the chain stays local.
proc scan_reorder {placed report} {
  set block [ord::get_db_block]
  set chains {}
  set source [open $placed]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)} $line -> index in out length]} {
      lappend chains [list $index $in $out]
      set members($index) {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend members($index) $name
    }
  }
  close $source

  set file [open $report w]
  set moved 0
  set links 0
  set shared 0
  foreach chain $chains {
    lassign $chain index in out
    set flops {}
    foreach name $members($index) {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 916 "scan chain $index: no flop $name" }
      lappend flops $inst
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set inner [lrange $flops 1 end-1]

    # ranks of the leaves and of their parents, from the placement's order
    array unset leaf_ranks
    array unset parent_ranks
    array unset leaf_of
    array unset parent_of
    set position 0
    foreach flop $inner {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {![info exists parent_of($leaf)]} {
        set parent_of($leaf) [clock_parent [[$flop findITerm CLK] getNet]]
      }
      set leaf_of($flop) $leaf
      lappend leaf_ranks($leaf) $position
      lappend parent_ranks($parent_of($leaf)) $position
      incr position
    }
    set keyed {}
    set position 0
    foreach flop $inner {
      set leaf $leaf_of($flop)
      lappend keyed [list $flop [median_rank $parent_ranks($parent_of($leaf))] $parent_of($leaf) \
                       [median_rank $leaf_ranks($leaf)] $leaf $position]
      incr position
    }
    # Tcl's sort is stable, so the keys go from the least to the most significant.
    foreach {kind key} {-integer 5 -dictionary 4 -real 3 -dictionary 2 -real 1} {
      set keyed [lsort $kind -index $key $keyed]
    }
    set order [concat [list $first] [lmap entry $keyed { lindex $entry 0 }] [list $last]]

    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [lindex $order [expr {$position - 1}]]
      set flop [lindex $order $position]
      set si [$flop findITerm SI]
      set net [output_net $previous QN]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
        incr moved
      }
      incr links
      if {[[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} { incr shared }
    }

    puts $file "chain $index $in $out [llength $order]"
    foreach flop $order { puts $file "  [$flop getName]" }
  }
  close $file
  utl::info FLW 917 "scan reorder: $moved of $links links moved, $shared links within one clock leaf, [sweep_dangling] dangling cells removed"
}

# Cells of the scan_en buffer tree, from the port down to the flops' SE pins
proc scan_enable_tree {} {
  set cells {}
  set nets [list [scan_enable_net]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $cells
}

# The constraints hold scan_en constant, so setup repair sees no timing on its tree and
# sized one of its inverters down to INVxp33, which then drove twelve SE pins at 400 ps.
# Every cell of the tree is kept at x2 or more and left alone by later repairs.
proc scan_enable_floor {} {
  set db [ord::get_db]
  set resized 0
  set cells [scan_enable_tree]
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x(p\d+|1p\d+|1)(_ASAP7_75t_\w)$} $master -> kind size flavour]} {
      $inst swapMaster [$db findMaster ${kind}x2$flavour]
      incr resized
    }
    $inst setDoNotTouch 1
  }
  utl::info FLW 918 "scan_en tree: [llength $cells] cells, $resized sized up to x2, all kept from later repairs"
}
