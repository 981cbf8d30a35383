source [file join [file dirname [info script]] .. common setup_cells.tcl]

# setup repair once the cells are legal
# The stock flow repairs setup only after the clock tree. The top's paths to
# far lanes and leaf SRAMs need buffering that only timing repair gives, and
# the placed timing is judged before the tree.
# the detailed placement step bars no cells of its own
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
swap_setup_cells PLACE
detailed_placement
estimate_parasitics -placement
