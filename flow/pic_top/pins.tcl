source [file join [file dirname [info script]] north_pins.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# lookup pins straight above the lane's own, on the same layer
set north_report [open $::env(REPORTS_DIR)/north_pins.csv w]
puts $north_report "pin,lane_pin,x_um,layer"
set last_x -1
foreach entry $north_pins {
  lassign $entry lane lane_pin top_pin
  set inst [$block findInst u_lane$lane]
  if { $inst == "NULL" } {
    error "pins: no instance u_lane$lane"
  }
  set iterm [$inst findITerm $lane_pin]
  if { $iterm == "NULL" } {
    error "pins: u_lane$lane has no pin $lane_pin"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if { $x <= $last_x } {
    error "pins: $top_pin is not east of the pin before it, so the lane's north pins differ from north_pins.tcl"
  }
  set last_x $x
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  place_pin -pin_name $top_pin -layer $layer -location [list $x $die_top] -force_to_die_boundary
  puts $north_report [format "%s,%s,%.3f,%s" $top_pin $lane_pin $x $layer]
}
close $north_report

# descriptor bus over the leaf SRAM band, in at the west and out at the east,
# bit 0 at the south on both edges
set bus_width 0
foreach bterm [$block getBTerms] {
  if { [string match {desc_in\[*} [$bterm getName]] } {
    incr bus_width
  }
}
set desc_in {}
set desc_out {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  lappend desc_in "desc_in\[$bit\]"
  lappend desc_out "desc_out\[$bit\]"
}
set band [format "%.2f-%.2f" $leaf_y [expr {$leaf_y + $leaf_height}]]
set_io_pin_constraint -pin_names $desc_in -region left:$band
set_io_pin_constraint -pin_names $desc_in -group -order
set_io_pin_constraint -pin_names $desc_out -region right:$band
set_io_pin_constraint -pin_names $desc_out -group -order

# events, completions, APB, clocks, resets and scan at the south, next to the sequencer
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] ni {POWER GROUND} && ![string match lookup* $name] && ![string match desc_* $name] } {
    lappend south $name
  }
}
set centre [expr {$die_width / 2}]
set reach $::env(SOUTH_PIN_REACH)
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.2f-%.2f" [expr {$centre - $reach}] [expr {$centre + $reach}]]

place_pins -hor_layers M4 -ver_layers M3 -exclude top:*
