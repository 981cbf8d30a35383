# Where the settings give a reach (the 1.3 GHz grade), the end of a row that
# no M5 supply strap crosses within that reach is kept free of cells. Such a
# stub lives on its thin M1 and M2 rails alone: a BUFx3 at the west end of
# rows 387 to 390, 2.7 um from the first strap beside summary SRAM 3, read
# 1.18% of VDD where the rest of the top read 0.73% at most (ir-spread on
# top-1300-signoff-1).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ROW_END_REACH) * $dbu)}]

proc strap_xs {block net_name} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend xs [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
  return $xs
}
set straps [concat [strap_xs $block VDD] [strap_xs $block VSS]]

# a blockage over the stretch from x0 to x1 of a row, in pieces between the
# fixed cells (taps and end caps) that stand in it
proc keep_free {block box x0 x1 fixed} {
  set pieces 0
  foreach inst [lsort -integer -index 0 $fixed] {
    lassign $inst x_min x_max
    if {$x_max <= $x0 || $x_min >= $x1} {
      continue
    }
    if {$x_min > $x0} {
      odb::dbBlockage_create $block $x0 [$box yMin] $x_min [$box yMax]
      incr pieces
    }
    set x0 [expr {max($x0, $x_max)}]
  }
  if {$x1 > $x0} {
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
    incr pieces
  }
  return $pieces
}

set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      && [$inst getPlacementStatus] ne "FIXED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}

# nearest strap crossing from each end of each row
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set west [$box xMax]
  set east [$box xMin]
  foreach strap $straps {
    lassign $strap x_min x_max y_min y_max
    if {$y_min > [$box yMin] || $y_max < [$box yMax] || $x_max < [$box xMin] || $x_min > [$box xMax]} {
      continue
    }
    set west [expr {min($west, $x_min)}]
    set east [expr {max($east, $x_max)}]
  }
  set fixed [expr {[dict exists $fixed_by_row [$box yMin]] ? [dict get $fixed_by_row [$box yMin]] : {}}]
  if {$west - [$box xMin] > $reach} {
    incr kept [keep_free $block $box [$box xMin] [expr {min($west, [$box xMax])}] $fixed]
  }
  if {[$box xMax] - $east > $reach && $east > [$box xMin]} {
    incr kept [keep_free $block $box [expr {max($east, [$box xMin])}] [$box xMax] $fixed]
  }
}
utl::info FLW 987 "$kept stretches at row ends beyond [expr {$reach / double($dbu)}] um of an M5 strap kept free of cells"
