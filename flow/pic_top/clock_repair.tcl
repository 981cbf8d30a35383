source [file join [file dirname [info script]] .. common setup_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# mean of the early and late rising arrival at a pin, in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# top flops of each clock, by the clock port at the root of their tree
# The clock muxes are AO22 cells whose B1 input takes the functional clock.
proc tree_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set port [lindex [$net getBTerms] 0]
      if {$port ne ""} {
        dict lappend flops [$port getName] [$inst findITerm CLK]
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$source findITerm CLK] getNet]
      } elseif {[string match AO22* $master]} {
        set net [[$source findITerm B1] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$source findITerm A] getNet]
      } else {
        # kept under the cell's name, so that the report shows it
        dict lappend flops "$master" [$inst findITerm CLK]
        break
      }
    }
  }
  return $flops
}

proc statistics {iterms corner} {
  set times {}
  foreach iterm $iterms {
    set time [clock_arrival [sta_pin $iterm] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {0 0 0}
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

set flops [tree_flops]

# SRAM clock tree
# The SRAMs hang on a tree of their own, fed by one buffer from the root of
# clk_core, so that their pins and wires load no net of the register tree.
# Delay buffers before each pin then bring it to the aim: the mean flop
# arrival at the fast corner less the lead, which covers the SRAMs' input
# hold there, where buffer delays are short and the hold is not. A pin that
# arrives after the aim is left as it is and reported.
set core_root [$block findNet $::top_sram_root]
set mux [$block findInst u_clk_core_mux.u_mux]
lassign [[$mux findITerm Y] getAvgXY] ok mux_x mux_y
set sram_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_ROOT_CELL)] sram_clock_root]
$sram_root setLocation $mux_x [expr {$mux_y + round(0.27 * $dbu)}]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $core_root
# the net must not take the buffer's name, which a netlist reader refuses
set sram_net [odb::dbNet_create $block sram_clock_trunk]
$sram_net setSigType CLOCK
[$sram_root findITerm Y] connect $sram_net
foreach name $::top_sram_clocks {
  [[$block findInst $name] findITerm clk] connect $sram_net
}
clock_tree_synthesis -clk_nets sram_clock_trunk {*}$::env(CTS_ARGS)

# The tree builder gives its root nets a double-spaced rule, with which the
# router staircased the SRAM tree's first net between the M6 straps, 432 um
# of wire for loads 211 um apart, and the SRAM pins came 38 ps later at SS
# than the estimate (top-route-19). The SRAM tree is routed without it.
foreach net [$block getNets] {
  if {[string match *sram_clock_trunk [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}

# lane clock trunk
# The lanes' clock pins hang on a tree of their own from the root as well.
# A trunk of explicitly placed buffers, one for each half, quarter and pair of
# lanes, had runs of up to 175 um between buffers, which came out of the
# router 25 to 40 ps later than their estimate and differed from run to run
# (top-route-13 to top-route-15); the tree builder's own trunk kept to its
# estimate within 10 ps (top-route-16).
set lane_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_CLOCK_ROOT_CELL)] lane_clock_root]
$lane_root setLocation $mux_x [expr {$mux_y + round(0.81 * $dbu)}]
$lane_root setPlacementStatus PLACED
[$lane_root findITerm A] connect $core_root
set lane_net [odb::dbNet_create $block lane_clock_trunk]
$lane_net setSigType CLOCK
[$lane_root findITerm Y] connect $lane_net
foreach name $::top_lane_clocks {
  [[$block findInst $name] findITerm clk_core] connect $lane_net
}
clock_tree_synthesis -clk_nets lane_clock_trunk {*}$::env(CTS_ARGS)

estimate_parasitics -placement

# Where the SRAM tree comes later than the aim, or the lanes' flops on
# average trail the top's mean flop by more than the lag and half a root
# delay, the register tree waits: delay buffers go between the root and every
# load of the root but the SRAM and lane trunks' buffers.
proc sram_shortfall {aim corner} {
  set worst -1e9
  foreach name $::top_sram_clocks {
    set worst [expr {max($worst, [clock_arrival [get_pins $name/clk] $corner] - $aim)}]
  }
  return $worst
}
proc lane_excess {flops corner} {
  lassign [statistics [dict get $flops clk_core] $corner] core_mean
  set total 0.0
  foreach name $::top_lane_clocks {
    set total [expr {$total + [clock_arrival [get_pins $name/clk_core] $corner]}]
  }
  expr {$total / [llength $::top_lane_clocks] + $::env(LANE_CLOCK_INSERTION) - $core_mean - $::env(LANE_CLOCK_LAG)}
}
set root_delays 0
set root_step 0.0
while {$root_delays < $::env(CLOCK_BALANCE_LIMIT)} {
  lassign [statistics [dict get $flops clk_core] $fast] core_fast_mean
  set aim [expr {$core_fast_mean - $::env(SRAM_CLOCK_LEAD)}]
  set excess [lane_excess $flops $slow]
  if {[sram_shortfall $aim $fast] <= 0 && $excess <= $root_step / 2.0} {
    break
  }
  set loads {}
  foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $sram_root && [$iterm getInst] ne $lane_root} {
      lappend loads [sta_pin $iterm]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_ROOT_DELAY_CELL) \
    -buffer_name clk_core_delay -net_name clk_core_delay -location [list [expr {$mux_x / double($dbu)}] \
    [expr {$mux_y / double($dbu) + 0.54}]]
  incr root_delays
  estimate_parasitics -placement
  set root_step [expr {$excess - [lane_excess $flops $slow]}]
}
utl::info FLW 976 [format "clk_core: %d delay buffers ahead of the register tree, SRAM aim %.1f ps at %s, lanes %.1f ps past the lag at %s" \
  $root_delays $aim $fast [lane_excess $flops $slow] $slow]

set taps {}
foreach name $::top_sram_clocks {
  set sram [$block findInst $name]
  set term [$sram findITerm clk]
  set pin [sta_pin $term]
  lassign [$term getAvgXY] ok pin_x pin_y
  set macro [$sram getBBox]
  set outside [expr {$pin_x > ([$macro xMin] + [$macro xMax]) / 2 ? 1 : -1}]
  set location [list [expr {($pin_x + $outside * $::env(SRAM_CLOCK_TAP_OFFSET) * $dbu) / double($dbu)}] \
    [expr {double($pin_y) / $dbu}]]
  set delays 0
  while {$delays < $::env(CLOCK_BALANCE_LIMIT) && [clock_arrival $pin $fast] < $aim - $::env(SRAM_CLOCK_TOLERANCE)} {
    insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_DELAY_CELL) \
      -buffer_name sram_clock_delay -net_name sram_clock_delay -location $location
    incr delays
    estimate_parasitics -placement
  }
  if {[clock_arrival $pin $fast] > $aim} {
    utl::warn FLW 975 [format "%s: clock at %.1f ps, after the aim of %.1f ps at %s" \
      $name [clock_arrival $pin $fast] $aim $fast]
  }
  lappend taps [list $name [[$term getNet] getName] $delays]
}

# lanes against the top's flops
# The lookup ports reach the lanes through one port buffer each and take no
# repair, with minimum delays of 25 ps in and 0 out against the top's mean
# flop, so a lane whose flops run ahead of that mean misses hold at its
# outputs. The lane's flops are taken at its clock pin plus the insertion
# delay of its slow timing model, and each lane gets the count of delay
# buffers before its clock pin that brings it nearest to trailing the mean
# by the lag. The inputs' 25 ps leave room for the lag.
lassign [statistics [dict get $flops clk_core] $slow] core_mean
set lane_delays {}
foreach lane_index {0 1 2 3 4 5 6 7} {
  set lane [$block findInst u_lane$lane_index]
  set term [$lane findITerm clk_core]
  set pin [sta_pin $term]
  lassign [$term getAvgXY] ok pin_x pin_y
  set location [list [expr {double($pin_x) / $dbu}] \
    [expr {[[$lane getBBox] yMin] / double($dbu) - $::env(LANE_CLOCK_TAP_OFFSET)}]]
  # the count of delay buffers that brings the lane nearest the lag
  set delays 0
  set step $::env(LANE_CLOCK_STEP)
  set arrival [clock_arrival $pin $slow]
  while {$delays < $::env(CLOCK_BALANCE_LIMIT) &&
         $core_mean + $::env(LANE_CLOCK_LAG) - $arrival - $::env(LANE_CLOCK_INSERTION) > $step / 2.0} {
    insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_BALANCE_CELL) \
      -buffer_name lane_clock_delay -net_name lane_clock_delay -location $location
    incr delays
    estimate_parasitics -placement
    set later [clock_arrival $pin $slow]
    set step [expr {$later - $arrival}]
    set arrival $later
  }
  lappend lane_delays $delays
}
utl::info FLW 977 "lane clock delay buffers: $lane_delays"

# clk_evt against clk_core
# The two trees are built apart, and paths between them need their flops
# within the specification's 120 ps. An earlier clk_evt tree gets buffers at
# its root until it meets clk_core at the fast corner, where the paths between
# them need hold, unless it would then trail clk_core by more than the set
# bound at the slow corner, where they need setup. The clk_core tree carries
# the long trunks to the lanes, whose wire delay changes less between corners
# than a buffer's, so one count of buffers cannot meet it at both corners.
# A later clk_evt tree is not mended here.
lassign [statistics [dict get $flops clk_core] $slow] core_mean
lassign [statistics [dict get $flops clk_core] $fast] core_fast
set evt_root [[[$block findInst u_clk_evt_mux.u_mux] findITerm Y] getNet]
set evt_buffers 0
while {$evt_buffers < $::env(CLOCK_BALANCE_LIMIT)} {
  lassign [statistics [dict get $flops clk_evt] $slow] evt_mean
  lassign [statistics [dict get $flops clk_evt] $fast] evt_fast
  if {$core_fast - $evt_fast <= $::env(CLOCK_BALANCE_AIM) || $evt_mean - $core_mean >= $::env(CLOCK_BALANCE_LATE)} {
    break
  }
  set loads {}
  foreach iterm [$evt_root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  set root_box [[$block findInst u_clk_evt_mux.u_mux] getBBox]
  insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_BALANCE_CELL) \
    -buffer_name clk_evt_balance -net_name clk_evt_balance \
    -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMax] / double($dbu) + 0.27}]]
  incr evt_buffers
  estimate_parasitics -placement
}
utl::info FLW 972 [format "clk_evt: %d buffers at the root, mean %.1f ps against clk_core %.1f ps at %s, %.1f against %.1f ps at %s" \
  $evt_buffers $evt_mean $core_mean $slow $evt_fast $core_fast $fast]

detailed_placement
estimate_parasitics -placement

# tree figures before timing repair
set report [open $::env(REPORTS_DIR)/clock_tree.txt w]
puts $report "clock     corner  flops  mean (ps)  earliest  latest  spread"
foreach clock [dict keys $flops] {
  foreach corner [list $slow $fast] {
    lassign [statistics [dict get $flops $clock] $corner] mean earliest latest
    puts $report [format "%-9s %-7s %5d  %9.1f  %8.1f  %6.1f  %6.1f" $clock $corner \
      [llength [dict get $flops $clock]] $mean $earliest $latest [expr {$latest - $earliest}]]
  }
}
foreach corner [list $slow $fast] {
  lassign [statistics [dict get $flops clk_core] $corner] mean
  foreach lane_index {0 1 2 3 4 5 6 7} {
    set time [clock_arrival [get_pins u_lane$lane_index/clk_core] $corner]
    puts $report [format "u_lane%d/clk_core %s arrival %.1f ps, %.1f ps ahead of the mean flop, %d delay buffers" \
      $lane_index $corner $time [expr {$mean - $time}] [lindex $lane_delays $lane_index]]
  }
  foreach tap $taps {
    lassign $tap name net delays
    set time [clock_arrival [get_pins $name/clk] $corner]
    puts $report [format "%s %s lead %.1f ps (%s, %d delay buffers)" $name $corner [expr {$mean - $time}] $net $delays]
  }
}
close $report

# scan enable tree
# Case analysis holds scan_en constant in the functional constraints, so the
# repairs see no slew on its nets and size its buffers down for nothing, and
# the tree builder has moved the clock gates on it. The tree is repaired here
# with scan_en switching, and its buffers and nets are then kept as they are.
set enable_port [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable_port
estimate_parasitics -placement
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 $enable_port
set enable_nets [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
set enable_buffers 0
while {[llength $enable_nets] > 0} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr enable_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend enable_nets [$output getNet]
        }
      }
    }
  }
}
utl::info FLW 981 "scan enable tree: $enable_buffers buffers kept"
detailed_placement
estimate_parasitics -placement

# timing repair at both corners, with the hold cells listed
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}
repair_timing_helper -setup
swap_setup_cells CTS
set before [instance_names]
repair_timing_helper -hold
set hold_cells {}
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    lappend hold_cells "[$inst getName] [$master getName]"
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set list_file [open $::env(REPORTS_DIR)/hold_cells_cts.txt w]
puts $list_file [join $hold_cells \n]
close $list_file
utl::info FLW 974 [format "hold repair after the tree: %d cells, %.1f um2" [llength $hold_cells] $hold_area]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
