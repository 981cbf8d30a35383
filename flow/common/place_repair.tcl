source [file join [file dirname [info script]] setup_cells.tcl]

# setup repair on the legal placement, legalized again after it
# The detailed placement step sets no cell list of its own, so the barred
# cells are set here before the repair can pick them.
set_dont_use $::env(DONT_USE_CELLS)

# Where the settings ask for it (the 1.3 GHz grade), each input port's own net
# is closed to the repairs, which otherwise took out the buffers between four
# lookup request pins and their registers (sign-off's port buffer check).
if {[info exists ::env(KEEP_INPUT_PORT_NETS)] && $::env(KEEP_INPUT_PORT_NETS)} {
  set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
}
log_cmd estimate_parasitics -placement
log_cmd repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
swap_setup_cells PLACE
log_cmd detailed_placement
utl::info FLW 940 "placement violations after setup repair: [check_placement -verbose]"
log_cmd estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
