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

# the scan enable tree on the extracted wires
# clock_repair.tcl repairs the tree with scan_en switching on the placement
# estimate and then closes its nets and buffers to repairs. Routed, a BUFx2
# in it drove two branches 120 um apart at 0.419 ns against the 0.32 ns
# limit, and nine scan enable pins read up to 0.331 ns (sign-off's
# electrical check on top-route-11). The tree is opened here, repaired with
# scan_en switching on the extracted wires, and closed again.
proc enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
  set tree {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

set enable_port [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable_port
set enable_slew [sta::max_slew_violation_count]
set_case_analysis 0 $enable_port
utl::info FLW 962 "route repair: $enable_slew slew misses with scan_en switching"

if {[worst_slack -max] < $::env(ROUTE_SETUP_MARGIN) || [worst_slack -min] < 0 || $enable_slew > 0} {
  set before [net_shapes]
  global_route -start_incremental
  if {$enable_slew > 0} {
    set tree [enable_tree]
    # the port's own net stays closed, as port_buffers.tcl left it
    foreach object [lrange $tree 1 end] {
      $object setDoNotTouch 0
    }
    unset_case_analysis $enable_port
    repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
    utl::info FLW 963 "route repair: [sta::max_slew_violation_count] slew misses left with scan_en switching"
    set_case_analysis 0 $enable_port
    foreach object [lrange [enable_tree] 1 end] {
      $object setDoNotTouch 1
    }
  }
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
