set check clock_targets
source [file dirname [info script]]/target_session.tcl

read_libraries $level $corner
set design [read_layout $level]
read_constraints $level func
set parasitics [read_parasitics]
set_propagated_clock [all_clocks]
puts "$check: $level at $corner in func mode, [file tail $design], parasitics $parasitics"

# limits in ps, insertion judged at SS and skew at every corner
if {$level eq "pic_lane"} {
  set insertion_limits {clk_core 250}
} else {
  set insertion_limits {clk_core 650 clk_evt 650 clk_fab 380}
}
set lane_pin_limit 400
set skew_limit 60

proc macro {cell} {
  regexp {^(fakeram|pic_lane)} [get_property $cell ref_name]
}

# A clock pin that the clock never reaches has no arrival, which is a miss.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    miss "no clock arrives at [get_full_name $pin]"
    return 0.0
  }
  return $time
}

# register clock pins of one clock, macros and clock gates aside
proc sinks {clock} {
  set flops {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![macro $cell] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend flops $pin
    }
  }
  return $flops
}

# latest and earliest arrival at the rising edge, with the pins that give them
proc spread {pins} {
  set latest {-1e9 {}}
  set earliest {1e9 {}}
  foreach pin $pins {
    set time [arrival $pin]
    if {$time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
    if {$time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
  }
  list $latest $earliest
}

# insertion and skew at the level's own flops
set clock_of [dict create]
puts [format "%-9s %7s %10s %6s %8s %6s  %s" clock flops insertion limit skew limit "latest flop"]
dict for {clock limit} $insertion_limits {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    miss "$clock is not defined by the constraints"
    continue
  }
  set flops [sinks $clock]
  if {[llength $flops] == 0} {
    miss "$clock reaches no flop"
    continue
  }
  lassign [spread $flops] latest earliest
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "%-9s %7d %10s %6s %8s %6s  %s" $clock [llength $flops] [ps $insertion] \
    [expr {$corner eq "SS" ? $limit : "-"}] [ps $skew] $skew_limit [lindex $latest 1]]
  if {$corner eq "SS" && $insertion > $limit} {
    miss "$clock insertion [ps $insertion] ps at [lindex $latest 1], limit $limit ps"
  }
  if {$skew > $skew_limit} {
    miss "$clock skew [ps $skew] ps between [lindex $latest 1] and [lindex $earliest 1], limit $skew_limit ps"
  }
  foreach pin $flops {
    dict set clock_of [get_full_name $pin] $clock
  }
}

# the top's share of clk_core insertion ends at each lane's clock pin
if {$level eq "pic_top"} {
  set lanes [get_pins -quiet u_lane*/clk_core]
  if {[llength $lanes] != 8} {
    miss "[llength $lanes] lane clock pins found, not 8"
  }
  foreach pin $lanes {
    set time [arrival $pin]
    puts [format "%-22s arrival %8s ps, limit %s" [get_full_name $pin] [ps $time] \
      [expr {$corner eq "SS" ? $lane_pin_limit : "-"}]]
    if {$corner eq "SS" && $time > $lane_pin_limit} {
      miss "clk_core reaches [get_full_name $pin] at [ps $time] ps, limit $lane_pin_limit ps"
    }
  }
}

# The SRAM clock pins are meant to be clocked ahead of the flops that drive
# their inputs. The lead is the mean arrival at those flops less the arrival
# at the SRAM's clock pin, so a positive lead means the SRAM is clocked first.
# Flops of another clock (APB data into the leaf SRAMs) are left out.
set srams {}
foreach cell [get_cells -hierarchical *] {
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend srams $cell
  }
}
set expected [expr {$level eq "pic_lane" ? 4 : 12}]
if {[llength $srams] != $expected} {
  miss "[llength $srams] SRAMs found, not $expected"
}
puts [format "%-44s %9s %9s %6s %8s" SRAM "clock pin" "flops" count lead]
foreach sram $srams {
  set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
  set sram_clock [expr {[llength $clock_pin] == 1 ? [get_name [get_property $clock_pin clocks]] : ""}]
  set inputs {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set name [get_full_name $start]
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $sram_clock} {
      lappend drivers $start
    }
  }
  if {[llength $clock_pin] != 1 || [llength $drivers] == 0} {
    miss "[get_full_name $sram]: [llength $clock_pin] clock pins, [llength $drivers] driving flops of '$sram_clock'"
    continue
  }
  set sum 0.0
  foreach pin $drivers {
    set sum [expr {$sum + [arrival $pin]}]
  }
  set mean [expr {$sum / [llength $drivers]}]
  set at [arrival $clock_pin]
  puts [format "%-44s %9s %9s %6d %8s" [get_full_name $sram] [ps $at] [ps $mean] [llength $drivers] [ps [expr {$mean - $at}]]]
}

finish $check
