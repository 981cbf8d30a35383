source $::env(REPAIR_PROCS)

# Where the level's settings name cells for a stage (SLVT in the 1.3 GHz
# grade), a second setup repair follows the stage's own with those cells
# freed, and changes only the cells of the paths still short of the stage's
# margin, so that the faster cells stay on those cones.
proc repair_setup_cells {stage} {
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
  repair_setup_cones $::env(${name}_MARGIN) {*}[expr {[info exists ::env(${name}_MOVES)] ? \
    [list -sequence $::env(${name}_MOVES)] : {}}]
  set_dont_use $::env(DONT_USE_CELLS)
}
