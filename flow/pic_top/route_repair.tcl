set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef

proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {WC BC} {
    read_spef -corner $corner $spef
  }
}

# masters and places of the cells on each net
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc report_slack {title} {
  puts "$title: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"
}

# sizing on the extracted wires
# The hold cells on the clk_evt to clk_core paths into the sequencer, and the
# table response wires from the far lanes, leave a few endpoints up to 30 ps
# short once the wires are extracted. Cells on those paths are only resized,
# so the layout keeps its buffers and places, and the nets of each resized
# cell are routed again.
set_propagated_clock [all_clocks]
read_routed_parasitics $spef
report_slack "routed"
set_dont_use $::env(DONT_USE_CELLS)

if {[worst_slack -max] < $::env(ROUTE_SETUP_MARGIN) || [worst_slack -min] < 0} {
  set before [net_shapes]
  global_route -start_incremental
  repair_timing -setup -sequence size -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  detailed_placement
  global_connect

  set touched 0
  dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 961 "route repair: $touched nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  read_routed_parasitics $spef
  report_slack "repaired"
}
