# a placed top with five faults that the floorplan check must find
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf SRAM 1 mirrored, so its pins face the channel of leaf SRAM 2
foreach inst [$block getInsts] {
  if {[regexp {^u_index\.g_leaf\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram7_256x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# lane 3 moved 5 um east, which opens its west channel to 15 um
set lane [$block findInst u_lane3]
$lane setPlacementStatus PLACED
lassign [$lane getLocation] x y
$lane setLocation [expr {$x + 5 * $dbu}] $y

# a clk_core flop of the sequencer and a pclk flop of the APB trade scan inputs
proc scan_input_of {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string match $prefix [$inst getName]]} {
      return [$inst findITerm SI]
    }
  }
}
set core_flop [scan_input_of u_sequencer.*]
set apb_flop [scan_input_of u_apb.*]
set core_net [$core_flop getNet]
set apb_net [$apb_flop getNet]
$core_flop disconnect
$apb_flop disconnect
$core_flop connect $apb_net
$apb_flop connect $core_net

# two neighbouring lookup pins of lane 2 trade places, both still over the lane
proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set west_pin "lookup2_req_index\[3\]"
set east_pin "lookup2_req_index\[4\]"
set west_place [pin_centre $west_pin]
set east_place [pin_centre $east_pin]
place_pin -pin_name $west_pin -layer M5 -location $east_place -force_to_die_boundary
place_pin -pin_name $east_pin -layer M5 -location $west_place -force_to_die_boundary

write_def $::env(BAD_DEF)
