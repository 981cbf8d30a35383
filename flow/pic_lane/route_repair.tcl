set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef

proc read_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# pins, masters and places on each net, to find the nets that a repair touched
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

proc report_slack {title} {
  puts "$title: setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps,\
    hold [format %.1f [worst_slack -min]] ps"
}

# Detailed routing detours the nets of the crowded logic column, which the
# global routes did not foresee, so timing is repaired again on the
# extracted wires and the nets that the repair touched are routed again.
# Each round's new wires can detour in turn, so rounds go on while setup
# fails and the last round gained. Only this repair may use the SLVT cells,
# which keeps them to the few paths that still fail after routing.
set_propagated_clock [all_clocks]
read_routed_parasitics $spef
report_slack "routed"
set_dont_use $::env(DONT_USE_CELLS)

for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  set worst [worst_slack -max]
  if {$worst >= $::env(ROUTE_SETUP_MARGIN)} {
    break
  }
  set before [net_shapes]
  global_route -start_incremental
  repair_design
  unset_dont_use [get_lib_cells $::env(ROUTE_REPAIR_CELLS)]
  set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $::env(ROUTE_REPAIR_CELLS)]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
  set_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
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
  utl::info FLW 960 "route repair round $round: $touched nets to route again"
  global_route -end_incremental
  detailed_route {*}$::all_args

  read_routed_parasitics $spef
  report_slack "round $round"
  if {[worst_slack -max] < $worst + 1} {
    break
  }
}
