set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_MACRO)} {
    lappend banks $inst
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected four $::env(LANE_MACRO) instances, found [llength $banks]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]

set master [[lindex $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# A stack is centred in height. Its origin lies on a multiple of 2.16 um from
# the die's origin, which puts the SRAM pins on M4 tracks (0.048 um pitch,
# 0.012 um offset) and keeps the rails in step (rows from 1.08 um, two rows
# 0.54 um). Counted from the core instead, the pins sit half a pitch off
# their tracks and the router finds no access to them.
set grid 2.16
set stack_y [expr {round(($core_y0 + ($core_y1 - $core_y0 - 2 * $height) / 2) / $grid) * $grid}]
set west_x $core_x0
set east_x [expr {floor(($core_x1 - $width) / 0.048) * 0.048}]

# Banks 0 and 1 stand north to south in the west stack, 2 and 3 in the east.
# The macro has every pin on its west edge, so the west stack is mirrored to
# face the logic column. The two banks of a stack stand three M4 pitches
# apart: the lowest pin of the upper bank lies 0.048 um above its edge, and
# the M4 obstruction of an abutting bank, which counts as wide metal, wants
# 0.072 um.
set upper_y [expr {$stack_y + $height + 0.144}]
set places [list \
  [list $west_x $upper_y MY] \
  [list $west_x $stack_y MY] \
  [list $east_x $upper_y R0] \
  [list $east_x $stack_y R0]]

foreach inst $banks place $places {
  lassign $place x y orient
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orient"
}
