# Worst setup and hold slack through each changed cell's output, at one
# corner, on the constraints and parasitics of that corner's stage report.
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $::env(SPEF_FILE)

set report [open $::env(REPORT) w]
foreach name $::env(ECO_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $report "$name - -"
    continue
  }
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend slacks -
    } else {
      lappend slacks [format %.1f [get_property [lindex $ends 0] slack]]
    }
  }
  puts $report "$name $slacks"
}
close $report
