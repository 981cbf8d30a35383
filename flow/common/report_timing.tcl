define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
if {$::env(PARASITICS) eq "extracted"} {
  set spef [file rootname $::env(REPORT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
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
