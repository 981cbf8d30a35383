source $::env(PROJECT_ROOT)/flow/common/netlist_edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [[[$inst findITerm CLK] getNet] getName]
  lappend flops [list $inst $x $y $clock]
}
set chains $::env(SCAN_CHAINS)
if {[llength $flops] < $chains} {
  utl::error FLW 930 "only [llength $flops] scan flops for $chains chains"
}

# Within a band of ten rows, flops are taken by clock net and then by x, in
# alternate directions, so that the flops of one leaf cluster of the clock
# tree follow each other.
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

# a chain must not end on the first stage of a synchronizer
proc may_end_chain {flop} {
  if {![info exists ::env(SCAN_NOT_LAST)]} {
    return 1
  }
  set name [[lindex $flop 0] getName]
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# Each chain takes a strip of equal count, west to east. It climbs the west
# half of the strip and comes back down the east half, so it starts and ends
# at the south edge beside the scan pins.
set band [expr {round(2.7 * $dbu)}]
set by_x [lsort -integer -index 1 $flops]
set total [llength $by_x]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [band_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [band_order [lrange $strip $half end] $band 0]]

  set end [expr {[llength $order] - 1}]
  for {set i $end} {$i >= 0 && ![may_end_chain [lindex $order $i]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 931 "chain $chain has no flop that may end it"
  }
  if {$i != $end} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }

  set in_term [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$::env(SCAN_IN)\[$chain\]"]
    $in_term connect $previous
  }
  set length 0
  set x0 [[$in_term getBBox] xMin]
  set y0 [[$in_term getBBox] yMin]
  foreach flop $order {
    lassign $flop inst x y
    set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 932 "[$inst getName] is stitched already"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "$chain [$inst getName]"
  }

  set out_term [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    drop_idle_ties $old
  }
  $out_term connect $previous
  utl::info FLW 933 [format "scan chain %d: %d flops, %.0f um" $chain [llength $order] [expr {double($length) / $dbu}]]
}
close $report
