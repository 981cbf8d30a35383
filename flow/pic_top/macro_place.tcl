# instances of one master, ordered by the last number in their names
proc numbered_instances { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    if { ![regexp {(\d+)\D*$} [$inst getName] -> index] } {
      error "macro placement: no number in [$inst getName]"
    }
    lappend found [list [scan $index %d] $inst]
  }
  set found [lsort -integer -index 0 $found]
  for {set i 0} {$i < [llength $found]} {incr i} {
    if { [lindex $found $i 0] != $i } {
      error "macro placement: $master_name instances are not numbered 0 to [expr {[llength $found] - 1}]"
    }
  }
  return $found
}

proc size_of { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set channel $::env(LANE_CHANNEL)

# lanes along the north edge, lane 0 at the west
lassign [size_of pic_lane] lane_width lane_height
set lanes [numbered_instances pic_lane]
set lane_count [llength $lanes]
set lane_y [expr {$die_height - $::env(NORTH_STRIP) - $lane_height}]
foreach entry $lanes {
  lassign $entry index inst
  set x [expr {$::env(LANE_EDGE) + $index * ($lane_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $lane_y] -orientation R0
  set lane_x($index) [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set lane_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
}

# leaf SRAM p centred under lane p, one channel below it
# Pins are on the west edge in R0. The two SRAMs next to the centre gap face
# it, and the others face away from the centre, so that every channel holds
# the pins of one SRAM except the centre gap with the sequencer.
lassign [size_of fakeram7_256x256] leaf_width leaf_height
set leaf_y [expr {$lane_y - $channel - $leaf_height}]
set west_centre [expr {$lane_count / 2 - 1}]
set east_centre [expr {$lane_count / 2}]
foreach entry [numbered_instances fakeram7_256x256] {
  lassign $entry index inst
  set x [expr {$lane_x($index) + ($lane_width - $leaf_width) / 2.0}]
  if { $index == $west_centre || ($index > $east_centre) } {
    set orient MY
  } else {
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $leaf_y] -orientation $orient
  set leaf_x($index) [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set placed_leaf_y [expr {[[$inst getBBox] yMin] / double($dbu)}]
}
set leaf_y $placed_leaf_y

# summary SRAMs as two stacked pairs beside the centre gap, pins facing it
# Each pair stands against the back of the outer leaf SRAM of its gap, so its
# pins face a free channel. The two of a pair stand one back gap apart: when
# they abutted, the router left a spacing fault on M4 at the lowest read pin
# of the upper one.
lassign [size_of fakeram_256x64] summary_width summary_height
set back_gap 1.08
foreach entry [numbered_instances fakeram_256x64] {
  lassign $entry index inst
  set y [expr {$leaf_y + ($index % 2) * ($summary_height + $back_gap)}]
  if { $index < 2 } {
    set x [expr {$leaf_x([expr {$west_centre - 1}]) + $leaf_width + $back_gap}]
    set orient MY
  } else {
    set x [expr {$leaf_x([expr {$east_centre + 1}]) - $back_gap - $summary_width}]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus LOCKED
  }
}
