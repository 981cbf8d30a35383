source $::env(PROJECT_ROOT)/flow/common/edge_pins.tcl
source $::env(PIN_ORDER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west [expr {[$die xMin] / double($dbu) + 1.0}]
set east [expr {[$die xMax] / double($dbu) - 1.0}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

# lookups on the north edge; the clock at the middle of the south edge,
# with everything else to either side
place_edge_pins north M5 $west $east $pin_order(north)
place_edge_pins south M5 $west [expr {$middle - 0.5}] $pin_order(south_west)
place_edge_pins south M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_order(south_middle)
place_edge_pins south M5 [expr {$middle + 0.5}] $east $pin_order(south_east)

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "pin [$bterm getName] is in no pin order list"
  }
}
