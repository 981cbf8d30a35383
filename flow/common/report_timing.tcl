# One corner a session, as sign-off times it: with both loaded, the latency
# of the generated clocks at the clock muxes mixes the corners, and the top's
# report read setup -2.0 ps and hold -10.4 ps where sign-off read +2.6 ps
# and +9.9 ps (top-route-12).
set corner $::env(TIMING_CORNER)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
# The flow's written constraints bind each driving cell to the slow corner's
# library by name; alone, the fast corner takes its own library of that name.
set sdc_in [open $::env(SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
if {$corner eq "BC"} {
  regsub -all {(-library \S+)_SS_(nldm)} $sdc_text {\1_FF_\2} sdc_text
}
set sdc_path [file rootname $::env(REPORT)].sdc
set sdc_out [open $sdc_path w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out
read_sdc $sdc_path
source $::env(SET_RC_TCL)
if {$::env(PARASITICS) eq "extracted"} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner $corner $spef
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set report [open $::env(REPORT) w]
puts $report "stage $::env(STAGE)"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $report

set paths [file rootname $::env(REPORT)]_paths.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths
