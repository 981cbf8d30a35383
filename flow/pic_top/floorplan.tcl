set flow_dir [file dirname [info script]]
source $flow_dir/macro_place.tcl

# rows in the band under the lanes and in the north strip above them
# Rows in the 10 um channels between lanes would be too short for taps, and
# the channels are kept for the grid and the wires into the lanes.
set band_limit [expr {round(($lane_y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set strip_limit [expr {round(($lane_y + $lane_height + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set strip_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $strip_limit } {
    incr strip_rows
  } elseif { [$box yMax] > $band_limit } {
    odb::dbRow_destroy $row
  }
}
if { $strip_rows == 0 } {
  error "floorplan: no rows in the north strip for the lookup port buffers"
}
puts "floorplan: $strip_rows rows in the north strip"

# scan flops
# The swap makes new instances, which no fence group would hold, so it runs
# ahead of the fences.
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# fences for the descriptor stages and the sequencer
# a flat netlist may escape the separator after the unit's name
proc unit_cells { unit } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${unit}\\\\?\[./\]" [$inst getName]] && ![[$inst getMaster] isBlock] } {
      lappend cells $inst
    }
  }
  return $cells
}

proc cell_area { cells } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc fence { name cells llx lly urx ury } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells, %.1f um2, box %.2f %.2f %.2f %.2f" \
    $name [llength $cells] [cell_area $cells] $llx $lly $urx $ury]
}

set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set band_top [expr {$leaf_y + $leaf_height}]
set band_height [expr {$band_top - $core_ly}]
set fence_density $::env(FENCE_DENSITY)

# u_desc_west and u_desc_east a quarter of the die from each end (clk_fab
# insertion), each in the gap between the leaf SRAMs that holds that point
foreach {unit quarter} [list u_desc_west 0.25 u_desc_east 0.75] {
  set cells [unit_cells $unit]
  if { [llength $cells] == 0 } {
    error "floorplan: no cells under $unit"
  }
  set width [expr {max(4.0, [cell_area $cells] / ($fence_density * $band_height))}]
  set centre [expr {$quarter * $die_width}]
  set gap_lx -1
  for {set p 0} {$p < $lane_count - 1} {incr p} {
    set lx [expr {$leaf_x($p) + $leaf_width}]
    set ux $leaf_x([expr {$p + 1}])
    if { $centre - $width / 2 >= $lx && $centre + $width / 2 <= $ux } {
      set gap_lx $lx
    }
  }
  if { $gap_lx < 0 } {
    error "floorplan: $unit fence at x = $centre does not fit between leaf SRAMs"
  }
  fence $unit $cells [expr {$centre - $width / 2}] $core_ly [expr {$centre + $width / 2}] $band_top
}

# sequencer in the middle of the centre gap, over its whole height, so that
# it can sit near the south pins and the lanes' table and done pins alike
set cells [unit_cells u_sequencer]
if { [llength $cells] > 0 } {
  set gap_lx [expr {$leaf_x($west_centre) + $leaf_width}]
  set gap_ux $leaf_x($east_centre)
  set pin_room $::env(SRAM_PIN_CHANNEL)
  fence u_sequencer $cells [expr {$gap_lx + $pin_room}] $core_ly [expr {$gap_ux - $pin_room}] \
    [expr {$lane_y - $::env(MACRO_ROWS_HALO_Y)}]
}

source $flow_dir/pins.tcl
