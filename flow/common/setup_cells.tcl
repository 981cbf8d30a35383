# Setup repair may take more cells than the rest of the flow where the
# level's settings name them for the stage (SLVT in the 1.3 GHz grade), so
# that the faster cells stay on the cones that repair picks.
proc free_setup_cells {stage} {
  set name ${stage}_SETUP_CELLS
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return
  }
  set barred $::env(DONT_USE_CELLS)
  foreach pattern $::env($name) {
    set barred [lsearch -all -inline -not -exact $barred $pattern]
  }
  unset_dont_use [get_lib_cells $::env($name)]
  set_dont_use $barred
}

proc bar_setup_cells {stage} {
  set name ${stage}_SETUP_CELLS
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
