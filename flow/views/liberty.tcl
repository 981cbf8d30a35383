# Run once for each corner, in a session of its own. With several corners
# loaded, every view gets the slow corner's clock-to-output, which hides hold
# misses at the level above.
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set name $::env(VIEW_NAME)

read_db $::env(VIEW_DB)

# libraries of this corner for the threshold voltages and SRAMs in use
set vts {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    dict set macros $master 1
  } elseif { [regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] } {
    dict set vts [dict get {SL SLVT L LVT R RVT} $flavour] 1
  }
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt [dict keys $vts] {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if { ![string match *FAKE* $lib] } {
      read_liberty $lib
    }
  }
}
# a hardened block's own view of this corner, else the kit's SRAM view
foreach macro [dict keys $macros] {
  set lib $lib_dir/$macro.lib
  foreach dir [split [expr {[info exists ::env(VIEW_BLOCK_DIRS)] ? $::env(VIEW_BLOCK_DIRS) : ""}]] {
    if {[file exists $dir/${macro}_$corner.lib]} {
      set lib $dir/${macro}_$corner.lib
    }
  }
  read_liberty $lib
}

# constraints without set_driving_cell
# write_timing_model would count the port driver into every arc (about 25 ps
# at ASAP7), and the level above then reads hold as better than it is.
# The copy lies elsewhere, so a file that the SDC sources from beside itself
# is named by its full path.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [string map [list {[file dirname [info script]]} [file dirname [file normalize $::env(VIEW_SDC)]]] \
  [read $sdc_in]]
close $sdc_in
set sdc_path $out/${name}_$corner.sdc
set sdc_out [open $sdc_path w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if { [regexp {^\s*set_driving_cell\M} $line] } {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
puts "views: $dropped set_driving_cell lines left out of $::env(VIEW_SDC)"
read_sdc $sdc_path

# parasitics of the stage that the database comes from
source $::env(PLATFORM_DIR)/setRC.tcl
set stage 3
regexp {^(\d+)_} [file tail $::env(VIEW_DB)] -> stage
if { [info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)] } {
  read_spef $::env(VIEW_SPEF)
} elseif { $stage >= 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}

# the model holds the block's own insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
