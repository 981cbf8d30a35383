# die from the lane abstract

set db [ord::get_db]
set lane [$db findMaster pic_lane]
set leaf_sram [$db findMaster fakeram7_256x256]
if { $lane == "NULL" || $leaf_sram == "NULL" } {
  error "outline: pic_lane or fakeram7_256x256 has no abstract loaded"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set lane_width [expr {[$lane getWidth] / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set leaf_height [expr {[$leaf_sram getHeight] / double($dbu)}]

set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "pic_lane" } {
    incr lanes
  }
}

set channel $::env(LANE_CHANNEL)
set edge $::env(LANE_EDGE)
set north_strip $::env(NORTH_STRIP)
set south_strip_min $::env(SOUTH_STRIP_MIN)

# lanes, channels and the two end margins set the width, and the die is half
# as tall as wide unless the band under the lanes needs more
set site_width 0.054
set row_height 0.27
set width [expr {$lanes * $lane_width + ($lanes - 1) * $channel + 2 * $edge}]
set width [expr {ceil($width / (4 * $site_width)) * 4 * $site_width}]
set height [expr {max($width / 2.0, $north_strip + $lane_height + $channel + $leaf_height + $south_strip_min)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

# core margin of four rows all round
set margin [expr {4 * $row_height}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "outline: $lanes lanes of [format %.2f $lane_width] x [format %.2f $lane_height] um, die $::env(DIE_AREA)"
