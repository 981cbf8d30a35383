source [file join [file dirname [info script]] .. common setup_cells.tcl]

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

# SRAM lead on the routed wires
# The SRAM tree's wires came out of the router up to 37 ps later at FF than
# their estimate, by different amounts from one layout to the next, since
# their coupling follows their neighbours (top-route-22, top-route-23), so
# the lead is set again here. Each SRAM
# that leads the flops driving its inputs by less than SRAM_ROUTE_LEAD at the
# fast corner loses the first delay buffer of its chain, one at a time, while
# the setup of its inputs at the slow corner stays above minus the repair
# margin, which the sizing repair below wins back. A buffer's removal is
# priced by its own delay at each corner. Arrivals are the late ones, as the
# project's clock check reads them.
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 964 "no clock arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# delay buffers before an SRAM's clock pin, the first of the chain last
proc delay_chain {sram} {
  set chain {}
  set net [[$sram findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sram_clock_delay* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set sram_trims {}
set sram_resizes {}
foreach sram [$block getInsts] {
  if {![string match fakeram* [[$sram getMaster] getName]]} {
    continue
  }
  set inputs {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [sta_pin $iterm]
    }
  }
  set flop_total 0.0
  set flop_count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]
        && [get_name [get_property $start clocks]] eq "clk_core"
        && [string match SDF* [get_property [get_cells -of_objects $start] ref_name]]} {
      set flop_total [expr {$flop_total + [clock_arrival $start $fast]}]
      incr flop_count
    }
  }
  if {$flop_count == 0} {
    utl::warn FLW 967 "[$sram getName]: no clk_core flop drives its inputs"
    continue
  }
  set lead [expr {$flop_total / $flop_count - [clock_arrival [get_pins [$sram getName]/clk] $fast]}]
  set slack 1e9
  foreach pin $inputs {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  set chain [delay_chain $sram]
  set removed {}
  while {$lead < $::env(SRAM_ROUTE_LEAD) && [llength $chain] > 0} {
    set buffer [lindex $chain end]
    set in [get_pins [$buffer getName]/A]
    set out [get_pins [$buffer getName]/Y]
    set step_fast [expr {[clock_arrival $out $fast] - [clock_arrival $in $fast]}]
    set step_slow [expr {[clock_arrival $out $slow] - [clock_arrival $in $slow]}]
    if {$slack - $step_slow < -$::env(ROUTE_SETUP_MARGIN)} {
      break
    }
    lappend removed [$buffer getName]
    set chain [lrange $chain 0 end-1]
    set lead [expr {$lead + $step_fast}]
    set slack [expr {$slack - $step_slow}]
  }
  utl::info FLW 965 [format "%s: %d delay buffers, %d to remove, lead %.1f ps at %s from %d flops, input setup %.1f ps" \
    [$sram getName] [expr {[llength $chain] + [llength $removed]}] [llength $removed] $lead $fast $flop_count $slack]
  lappend sram_trims {*}$removed

  # A removal moves the lead by 25 to 45 ps at FF, so leaf SRAM 7, whose one
  # buffer could not go, kept 60.3 ps on sign-off's extraction
  # (top-signoff-9). The buffer at the clock pin is then made stronger, in
  # steps of 6 to 22 ps, while the inputs' setup at the slow corner stays
  # above the floor. The router reads that setup 10 to 23 ps below sign-off,
  # and the sizing repair below wins back a few ps. Each size is tried on the
  # extracted wires and taken back.
  if {$lead >= $::env(SRAM_RESIZE_LEAD) || [llength $chain] == 0} {
    continue
  }
  set driver [lindex $chain 0]
  set original [[$driver getMaster] getName]
  set clock_pin [get_pins [$sram getName]/clk]
  set base_fast [clock_arrival $clock_pin $fast]
  set base_slow [clock_arrival $clock_pin $slow]
  set best ""
  foreach cell $::env(SRAM_RESIZE_CELLS) {
    replace_cell [get_cells [$driver getName]] $cell
    set size_lead [expr {$lead + $base_fast - [clock_arrival $clock_pin $fast]}]
    set size_slack [expr {$slack - ($base_slow - [clock_arrival $clock_pin $slow])}]
    if {$size_slack >= $::env(SRAM_RESIZE_SETUP_FLOOR) && ($best eq "" || $size_lead > [lindex $best 1])} {
      set best [list $cell $size_lead $size_slack]
    }
    if {$best ne "" && [lindex $best 1] >= $::env(SRAM_RESIZE_LEAD)} {
      break
    }
  }
  replace_cell [get_cells [$driver getName]] $original
  if {$best ne ""} {
    lassign $best cell size_lead size_slack
    lappend sram_resizes [$driver getName] $cell
    utl::info FLW 968 [format "%s: %s to %s, lead %.1f ps at %s, input setup %.1f ps" \
      [$sram getName] [$driver getName] $cell $size_lead $fast $size_slack]
  }
}

# a delay buffer leaves its chain: its load moves to its input net
proc remove_delay_buffer {name} {
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

set enable_port [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $enable_port
set enable_slew [sta::max_slew_violation_count]
set_case_analysis 0 $enable_port
utl::info FLW 962 "route repair: $enable_slew slew misses with scan_en switching"

if {[worst_slack -max] < $::env(ROUTE_SETUP_MARGIN) || [worst_slack -min] < 0 || $enable_slew > 0
    || [llength $sram_trims] > 0 || [llength $sram_resizes] > 0} {
  set before [net_shapes]
  global_route -start_incremental
  foreach name $sram_trims {
    remove_delay_buffer $name
  }
  utl::info FLW 966 "route repair: [llength $sram_trims] SRAM delay buffers removed"
  foreach {name cell} $sram_resizes {
    replace_cell [get_cells $name] $cell
  }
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
  swap_setup_cells ROUTE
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

# Where the settings give a clock sink slew (the 1.3 GHz grade), clock pins
# over it at the slow corner on the extracted wires get a buffer of their own
# at their centre, and hold is repaired once more. A leaf net of the pclk
# tree detoured on its way to two APB data registers 45 um from their leaf
# buffer and read 69.6 ps at TT against sign-off's 60 ps (72.2 ps at SS,
# top-1300-signoff-3).
if {[info exists ::env(CLOCK_SINK_SLEW)] && $::env(CLOCK_SINK_SLEW) ne ""} {
  set slow_sinks [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $::env(CLOCK_SINK_SLEW)} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $slow_sinks] > 0} {
    set before [net_shapes]
    global_route -start_incremental
    dict for {net pins} $slow_sinks {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set dbu [$block getDbUnitsPerMicron]
      set where [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
      insert_buffer -net $net -load_pins $pins -buffer_cell $::env(CLOCK_SINK_BUFFER) -location $where \
        -buffer_name clock_sink_buffer -net_name clock_sink_net
      utl::info FLW 989 "clock sinks: [llength $pins] pins of $net get a buffer at $where"
    }
    detailed_placement
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    detailed_placement
    global_connect
    dict for {name pins} [net_shapes] {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
      }
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    read_routed_parasitics $spef
    report_slack "clock sinks buffered"
  }
}

# The row ends kept free of cells take filler like every other gap, or their
# n-wells would reach no tap, so their blockages go before the fill step.
if {[info exists ::env(ROW_END_REACH)] && $::env(ROW_END_REACH) ne ""} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set freed 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && [$box yMax] - [$box yMin] == $row_height} {
      odb::dbBlockage_destroy $blockage
      incr freed
    }
  }
  utl::info FLW 988 "$freed row-end blockages taken out before the fill"
}
