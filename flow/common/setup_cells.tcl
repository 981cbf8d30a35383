# Where the level's settings give a stage a swap margin (the 1.3 GHz grade),
# the cells on the paths still short of it after the stage's own repair take
# the faster flavour of the same cell, a few rounds while any is left. The
# repair's own passes with the faster flavour freed resized every cell
# together, so the faster cells stay here on the cones that the paths show.
proc swap_setup_cells {stage} {
  set name ${stage}_SWAP_MARGIN
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return
  }
  set margin $::env($name)
  set from [join $::env(SWAP_FROM) |]
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    set swapped 0
    foreach end $ends {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp "^(.*)($from)\$" [get_property $cell ref_name] -> stem flavour]} {
          continue
        }
        set faster [get_lib_cells -quiet */$stem$::env(SWAP_TO)]
        if {[llength $faster] > 0 && ![catch {replace_cell $cell [lindex $faster 0]}]} {
          incr swapped
        }
      }
    }
    incr total $swapped
    utl::info FLW 985 [format "%s swap round %d: %d ends under %s ps, %d cells swapped, setup %.1f ps" \
      $stage $round [llength $ends] $margin $swapped [worst_slack -max]]
    if {$swapped == 0} {
      break
    }
  }
  utl::info FLW 986 "$stage swap: $total cells to $::env(SWAP_TO)"
}
