# setup repair that changes only the cells of the paths that fail, a few at a
# time, each move timed; laypnr's -few_cells keeps it off the paths that meet
proc repair_setup_cones {margin args} {
  repair_timing -setup -few_cells -setup_margin $margin -repair_tns 100 -verbose {*}$args
}
