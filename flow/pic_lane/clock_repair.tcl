source [file join [file dirname [info script]] .. common setup_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# is_macro does not mark the SRAMs in every timer, so they go by name
proc flop_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ne $::env(LANE_MACRO)} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
            || [string match sram_clock_tap_* [$inst getName]]} {
          continue
        }
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend next [$out getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# mean, earliest and latest clock arrival at the flops, at each corner
proc measure_flops {} {
  upvar 1 mean mean earliest earliest latest latest slow slow fast fast
  foreach corner [list $slow $fast] {
    set times {}
    foreach pin [flop_clock_pins] {
      set time [clock_arrival $pin $corner]
      if {$time ne ""} {
        lappend times $time
      }
    }
    set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest($corner) [tcl::mathfunc::min {*}$times]
    set latest($corner) [tcl::mathfunc::max {*}$times]
  }
}

# port budgets follow the built tree
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement

measure_flops

proc sram_pin_slack {sram kind} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup of the paths that an SRAM launches
proc sram_launch_slack {sram} {
  set paths [find_timing_paths -from [get_pins [$sram getName]/$::env(LANE_MACRO_CLOCK_PIN)] -path_delay max]
  if {![llength $paths]} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# An SRAM clock is driven by its tap alone, or by the tap and a second buffer
# for a late clock beyond one buffer's reach.
proc chain {item stages} {
  lassign $item sram tap stage pin out middle
  foreach iterm [list [$tap findITerm Y] [$stage findITerm A] [$stage findITerm Y]] {
    $iterm disconnect
  }
  if {$stages == 1} {
    [$tap findITerm Y] connect $out
  } else {
    [$tap findITerm Y] connect $middle
    [$stage findITerm A] connect $middle
    [$stage findITerm Y] connect $out
  }
}

# The tap takes the nearest tree nets that arrive early enough, each tried
# with every tap cell and with the second buffer or without it, and keeps
# the choice nearest the target arrival.
proc hang_tap {item target} {
  upvar 1 slow slow
  lassign $item sram tap stage pin
  set box [$tap getBBox]
  set candidates {}
  foreach net [tree_nets $::env(LANE_CLOCK_PORT)] {
    set driver [driver_pin $net]
    set time [clock_arrival $driver $slow]
    if {$time eq "" || $time > $target - 5 || $time < $target - 90} {
      continue
    }
    set place [[$driver instance] getBBox]
    lappend candidates [list [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}] $net]
  }
  if {![llength $candidates]} {
    utl::error FLW 952 "no net of the clock tree arrives in time for [get_full_name $pin] at $target ps"
  }
  set cells $::env(SRAM_CLOCK_TAP_CELLS)
  set choices {}
  foreach cell $cells {
    lappend choices [list 1 $cell [lindex $cells 0]]
  }
  foreach cell $cells {
    lappend choices [list 2 [lindex $cells 0] $cell]
  }
  set input [$tap findITerm A]
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    foreach choice $choices {
      lassign $choice stages tap_cell stage_cell
      chain $item $stages
      $tap swapMaster [[ord::get_db] findMaster $tap_cell]
      $stage swapMaster [[ord::get_db] findMaster $stage_cell]
      estimate_parasitics -placement
      set time [clock_arrival $pin $slow]
      if {$time ne "" && (![llength $best] || abs($time - $target) < [lindex $best 0])} {
        set best [list [expr {abs($time - $target)}] $net {*}$choice]
      }
    }
  }
  lassign $best error net stages tap_cell stage_cell
  $input disconnect
  $input connect $net
  chain $item $stages
  $tap swapMaster [[ord::get_db] findMaster $tap_cell]
  $stage swapMaster [[ord::get_db] findMaster $stage_cell]
  estimate_parasitics -placement
}

proc write_clock_report {path title} {
  upvar 1 mean mean earliest earliest latest latest taps taps slow slow fast fast
  set report [open $path a]
  puts $report $title
  foreach corner [list $slow $fast] {
    puts $report [format "%s flops: mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f" \
      $corner $mean($corner) $earliest($corner) $latest($corner) [expr {$latest($corner) - $earliest($corner)}]]
  }
  foreach item $taps {
    lassign $item sram tap stage pin
    set cells [[$tap getMaster] getName]
    if {$stage ne "" && [[$stage findITerm Y] getNet] ne "NULL"} {
      append cells " and [[$stage getMaster] getName]"
    }
    puts $report [format "%s from %s (%s): lead %.1f ps %s, %.1f ps %s; setup %.1f ps, hold %.1f ps" \
      [$sram getName] [[[$tap findITerm A] getNet] getName] $cells \
      [expr {$mean($slow) - [clock_arrival $pin $slow]}] $slow \
      [expr {$mean($fast) - [clock_arrival $pin $fast]}] $fast \
      [sram_pin_slack $sram max] [sram_pin_slack $sram min]]
  }
  close $report
}

# SRAM clock taps
# Each SRAM clock pin gets a tap buffer of its own beside it, fed from a net
# of the tree chosen for the SRAM's lead on the mean flop at the slow corner.
# The taps first give no lead, and setup is repaired so that the SRAM paths
# show the setup that they really have. The lead is then sized for each SRAM
# to meet its input hold at the fast corner with the repair's margin, within
# SRAM_CLOCK_LEAD and the setup slack of its inputs less SRAM_SETUP_RESERVE.
# Where the inputs have less than that reserve, the lead turns into a lag as
# far as the reserve or the slack of the paths that the SRAM launches allows.
# Hold cells make up whatever the lead leaves.
set clearance [expr {round($::env(SRAM_CLOCK_TAP_CLEARANCE) * $dbu)}]
set taps {}
set index 0
foreach name $::lane_sram_clocks {
  set sram [$block findInst $name]
  set term [$sram findITerm $::env(LANE_MACRO_CLOCK_PIN)]
  set box [$term getBBox]
  set macro [$sram getBBox]
  if {([$box xMin] + [$box xMax]) / 2 > ([$macro xMin] + [$macro xMax]) / 2} {
    set x [expr {[$macro xMax] + $clearance}]
  } else {
    set x [expr {[$macro xMin] - $clearance - $dbu}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [[ord::get_db] findMaster [lindex $::env(SRAM_CLOCK_TAP_CELLS) 0]]
  set tap [odb::dbInst_create $block $master sram_clock_tap_$index]
  set stage [odb::dbInst_create $block $master sram_clock_stage_$index]
  foreach inst [list $tap $stage] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  # nets never share an instance's name, which a netlist reader refuses
  set out [odb::dbNet_create $block sram_clock_$index]
  set middle [odb::dbNet_create $block sram_clock_middle_$index]
  foreach net [list $out $middle] {
    $net setSigType CLOCK
  }
  $term connect $out
  set item [list $sram $tap $stage [get_pins [$sram getName]/$::env(LANE_MACRO_CLOCK_PIN)] $out $middle]
  hang_tap $item $mean($slow)
  lappend taps $item
  incr index
}
foreach item $taps {
  set_dont_touch [[lindex $item 1] getName]
  set_dont_touch [[lindex $item 2] getName]
}

set clock_report $::env(REPORTS_DIR)/clock_tree.txt
file delete $clock_report
write_clock_report $clock_report "after the tree, SRAMs with no lead"

repair_timing_helper -setup
estimate_parasitics -placement
measure_flops

set ratio [expr {$mean($fast) / $mean($slow)}]
set reserve $::env(SRAM_SETUP_RESERVE)
set sizing {}
foreach item $taps {
  lassign $item sram tap stage pin
  set lead_slow [expr {$mean($slow) - [clock_arrival $pin $slow]}]
  set lead_fast [expr {$mean($fast) - [clock_arrival $pin $fast]}]
  set setup_in [expr {[sram_pin_slack $sram max] + $lead_slow}]
  set setup_out [expr {[sram_launch_slack $sram] - $lead_slow}]
  set hold_in [expr {[sram_pin_slack $sram min] - $lead_fast}]
  set need_fast [expr {max(0.0, $::env(HOLD_SLACK_MARGIN) - $hold_in)}]
  set need_slow [expr {$need_fast / $ratio}]
  set lead [expr {min($need_slow, $setup_in - $reserve, $::env(SRAM_CLOCK_LEAD))}]
  set lead [expr {max($lead, $reserve - $setup_out, -$::env(SRAM_CLOCK_LEAD))}]
  lappend sizing [format "%s: with no lead input setup %.1f ps, launch setup %.1f ps, input hold %.1f ps %s;\
    hold needs %.1f ps (%.1f ps %s); lead %.1f ps %s" \
    [$sram getName] $setup_in $setup_out $hold_in $fast $need_fast $need_slow $slow $lead $slow]
  unset_dont_touch [$tap getName]
  unset_dont_touch [$stage getName]
  hang_tap $item [expr {$mean($slow) - $lead}]
  set_dont_touch [$tap getName]
  set_dont_touch [$stage getName]
}

# a second buffer that no SRAM clock needs is taken out
set kept {}
foreach item $taps {
  lassign $item sram tap stage pin out middle
  if {[[$stage findITerm Y] getNet] eq "NULL"} {
    unset_dont_touch [$stage getName]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $middle
    set stage ""
  }
  lappend kept [list $sram $tap $stage $pin $out $middle]
}
set taps $kept
estimate_parasitics -placement

set report [open $clock_report a]
puts $report "SRAM clock leads, sized after setup repair"
puts $report [join $sizing \n]
close $report

# timing repair, setup first so that the hold cells are told apart
repair_timing_helper -setup
swap_setup_cells CTS
set after_setup [dict create]
foreach inst [$block getInsts] {
  dict set after_setup [$inst getName] 1
}
unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
repair_timing_helper -hold
set_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
detailed_placement
estimate_parasitics -placement

# hold cells of this stage, with the pins that each one drives
set hold_list [open $::env(REPORTS_DIR)/hold_cells_cts.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $after_setup [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set loads {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend loads [$bterm getName]
    }
  }
  puts $hold_list [format "%s %s %.4f %s" [$inst getName] [$master getName] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}] $loads]
}
close $hold_list

measure_flops
write_clock_report $clock_report "after repair"
report_clock_skew -digits 1 >> $clock_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
