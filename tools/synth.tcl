set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first so that they set the units
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# registers as written, for the sign-off check that pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# the inner stages guide the equivalence checks of this and later netlists
file delete -force $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 4 > $reports/synth_paths.txt
write_netlist $netlist

# cell counts: logic means every cell but buffers, ties and macros
set counts [dict create all 0 logic 0 buffers 0 ties 0 macros 0 registers 0 clock_gates 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts registers
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set out [open $reports/synth_counts.txt w]
dict for {name value} $counts {
  puts $out [format "%-12s %d" $name $value]
}
puts $out [format "%-12s %.1f" cell_area_um2 $area]
close $out
