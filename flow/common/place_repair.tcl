source [file join [file dirname [info script]] setup_cells.tcl]

# setup repair on the legal placement, legalized again after it
# The detailed placement step sets no cell list of its own, so the barred
# cells are set here before the repair can pick them.
set_dont_use $::env(DONT_USE_CELLS)
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
swap_setup_cells PLACE
log_cmd detailed_placement
utl::info FLW 940 "placement violations after setup repair: [check_placement -verbose]"
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
