source $::env(PROJECT_ROOT)/flow/common/netlist_edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tree a clock pin hangs on, by the clock mux at its root
proc clock_tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^(u_clk_core_mux|u_clk_evt_mux|u_clk_fab_mux|u_pclk_mux)[./]} [$inst getName] -> mux]} {
      return [dict get {u_clk_core_mux clk_core u_clk_evt_mux clk_evt u_clk_fab_mux clk_fab u_pclk_mux pclk} $mux]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# first placement, unless one was made already
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# scan flops by clock tree
set trees {clk_core clk_evt clk_fab pclk}
foreach tree $trees {
  set flops($tree) {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set tree [clock_tree_of $clock_pin]
  if {$tree eq ""} {
    utl::error FLW 960 "[$inst getName] is clocked by no clock mux"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops($tree) [list $inst $x $y [[$clock_pin getNet] getName]]
}
foreach tree $trees {
  utl::info FLW 961 "$tree: [llength $flops($tree)] scan flops"
}

# Within a band of ten rows, flops are taken by clock net and then by x, in
# alternate directions, so that the flops of one leaf cluster follow each other.
proc band_order {flops band rising} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set members [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend order {*}[lsort -index 3 $members]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# equal shares of a list sorted by x, west to east
proc shares {flops count} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set result {}
  for {set share 0} {$share < $count} {incr share} {
    lappend result [lrange $by_x [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
  }
  return $result
}

# a chain must not end on the first stage of a synchronizer
proc may_end_chain {flop} {
  set name [[lindex $flop 0] getName]
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set ::scan_report [open $::env(REPORTS_DIR)/scan_chains.txt w]

proc stitch {chain order start_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set end [expr {[llength $order] - 1}]
  for {set i $end} {$i >= 0 && ![may_end_chain [lindex $order $i]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 962 "chain $chain has no flop that may end it"
  }
  if {$i != $end} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  set previous $start_net
  set length 0
  set x0 ""
  foreach flop $order {
    lassign $flop inst x y
    if {$x0 ne ""} {
      set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    }
    set x0 $x
    set y0 $y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 963 "[$inst getName] is stitched already"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $::scan_report "$chain [$inst getName]"
  }

  set out_term [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect

    # The lane's scan_out net still bears the port's name once the port
    # leaves it, and a netlist written from the DEF then joins the two again
    # as a second driver of the port, so the net is renamed.
    if {[string map {\\ {}} [$old getName]] eq [$out_term getName]} {
      set link_name "scan_link_$chain"
      if {[$block findNet $link_name] ne "NULL"} {
        utl::error FLW 966 "net $link_name exists already"
      }
      $old rename $link_name
    }
    drop_idle_ties $old
  }
  $out_term connect $previous
  utl::info FLW 964 [format "scan chain %d: %d top flops, %.0f um between them" \
    $chain [llength $order] [expr {double($length) / $dbu}]]
}

set band [expr {round(2.7 * $dbu)}]

# chains 0 to 15: a segment of clk_core flops after lane 2m+1
# The RTL joins scan_in[4m+c] to lane 2m, lane 2m to lane 2m+1 and lane 2m+1
# to scan_out[4m+c]. The segment is cut in between, taken from the strip
# under that lane pair, and runs from the lanes' south edge down towards the
# south pins.
set chain 0
foreach group [shares $flops(clk_core) 4] {
  foreach strip [shares $group 4] {
    set out_term [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
    set lane_net [$out_term getNet]
    if {$lane_net eq "NULL"} {
      utl::error FLW 965 "$::env(SCAN_OUT)\[$chain\] is not driven by a lane"
    }
    stitch $chain [band_order $strip $band 0] $lane_net
    incr chain
  }
}

# chains 16 to 19: the other trees, each in a chain of its own
# Each chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends at the south edge beside the scan pins.
set other_chains [list {*}[shares $flops(clk_fab) 2] $flops(clk_evt) $flops(pclk)]
foreach strip $other_chains {
  set in_term [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set start [$in_term getNet]
  if {$start eq "NULL"} {
    set start [odb::dbNet_create $block "$::env(SCAN_IN)\[$chain\]"]
    $in_term connect $start
  }
  set by_x [lsort -integer -index 1 $strip]
  set half [expr {[llength $by_x] / 2}]
  set order [concat \
    [band_order [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $by_x $half end] $band 0]]
  stitch $chain $order $start
  incr chain
}
close $::scan_report
