proc expand_pin_list {names} {
  set ports {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend ports "$bus\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

proc supply_windows {layer_name clearance} {
  set block [ord::get_db_block]
  set windows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend windows [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
      }
    }
  }
  return $windows
}

# Pins go on the tracks of one vertical layer, spread evenly over a stretch of
# the north or south edge in the order given. Tracks under a supply strap of
# the same layer are skipped, so no pin touches the grid.
proc place_edge_pins {edge layer_name start_um end_um names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer -unique [$grid getGridX]]
  set die [$block getDieArea]

  set width [$layer getWidth]
  set length [expr {round(0.48 * $dbu)}]
  set clearance [expr {[$layer getSpacing] + $width / 2}]
  set windows [supply_windows $layer_name $clearance]
  set half [expr {$length / 2}]
  if {$edge eq "north"} {
    set y [expr {[$die yMax] - $half}]
  } else {
    set y [expr {[$die yMin] + $half}]
  }

  set ports [expand_pin_list $names]
  set count [llength $ports]
  set start [expr {round($start_um * $dbu)}]
  set end [expr {round($end_um * $dbu)}]
  set step [expr {double($end - $start) / $count}]
  set next 0
  set index 0
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 910 "pin order names $port, which the design lacks"
    }
    set want [expr {$start + ($index + 0.5) * $step}]
    incr index
    while {$next < [llength $tracks]} {
      set x [lindex $tracks $next]
      incr next
      if {$x < $want - $step / 2} {
        continue
      }
      set free 1
      foreach window $windows {
        if {$x >= [lindex $window 0] && $x <= [lindex $window 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        break
      }
    }
    if {$x > $end} {
      utl::error FLW 911 "edge $edge has no free track left for $port"
    }
    place_pin -pin_name $port -layer $layer_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
  }
}
