set check flat_timing
set default_level pic_top
source [file dirname [info script]]/target_session.tcl

if {$level ne "pic_top" || $mode ni {func shift}} {
  miss "flat timing runs from the top in mode func or shift, not $level in $mode"
  finish $check
}

# the lane as its netlist, so its SRAM is read as a cell
read_libraries pic_top $corner 0
set lane_netlist [readable [setting LANE_NETLIST $root/build/[level_name pic_lane]/out/final.v] LANE_NETLIST]
set top_netlist [readable [setting TOP_NETLIST $root/build/[level_name pic_top]/out/final.v] TOP_NETLIST]
attempt "reading the netlists" {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design pic_top
}

# parasitics of every level
# They are read ahead of the constraints, whose port budgets count from
# the mean clock arrival with the wires' delays.
set lane_spef [readable [setting LANE_SPEF $root/build/signoff/[level_name pic_lane]/parasitics/$corner.spef] LANE_SPEF]
set top_spef [readable [setting TOP_SPEF $root/build/signoff/[level_name pic_top]/parasitics/$corner.spef] TOP_SPEF]
set lanes [get_cells -quiet u_lane*]
if {[llength $lanes] != 8} {
  miss "[llength $lanes] lanes in [file tail $top_netlist], not 8"
  finish $check
}
foreach lane $lanes {
  attempt "reading $lane_spef for [get_full_name $lane]" {read_spef -path [get_full_name $lane] $lane_spef}
}
attempt "reading $top_spef" {read_spef $top_spef}

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints pic_top $mode
set_propagated_clock [all_clocks]

# The lane's SRAM has only one timing view, so the lane's own 10% derate goes with it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# A SPEF read under the wrong path annotates nothing and raises no error,
# so every driver that has loads must have parasitics. Drivers of nets that
# cross into a lane are only partly annotated in some timers, and are not
# counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "unannotated" || ![regexp {^\s(\S+)$} $line -> name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set driver [get_pins -quiet $pattern]
  if {[llength $driver] > 0} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $pattern]
  }
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  miss "[llength $bare] loaded nets have no parasitics, such as [join [lrange $bare 0 4] {, }]"
}
puts "$check: $mode mode at $corner; netlists $lane_netlist, $top_netlist; parasitics $lane_spef, $top_spef"

# slack; setup is judged at SS, hold at every corner
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "setup WNS %s ps, hold WNS %s ps" [ps $setup] [ps $hold]]
if {$corner eq "SS" && $setup < 0} {
  miss "setup WNS [ps $setup] ps in $mode at $corner"
}
if {$hold < 0} {
  miss "hold WNS [ps $hold] ps in $mode at $corner"
}
foreach {kind name} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts "worst $name path: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
}
if {$mode ne "func"} {
  finish $check
}

# flops of one clock, the lanes' apart from the top's, macros and clock gates aside
proc flops {clock} {
  set lane {}
  set top {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(fakeram|ICG)} $cell_name]} {
      continue
    }
    if {[string match u_lane*/* [get_full_name $pin]]} {
      lappend lane $pin
    } else {
      lappend top $pin
    }
  }
  list $lane $top
}

# latest and earliest arrival at the rising edge, with their pins
proc spread {pins} {
  set latest {-1e9 {}}
  set earliest {1e9 {}}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      miss "no clock arrives at [get_full_name $pin]"
      continue
    }
    if {$time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
    if {$time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
  }
  list $latest $earliest
}

# the larger offset of either set of flops from the other
proc offset {name first second limit} {
  lassign [spread $first] first_late first_early
  lassign [spread $second] second_late second_early
  set ahead [expr {[lindex $first_late 0] - [lindex $second_early 0]}]
  set behind [expr {[lindex $second_late 0] - [lindex $first_early 0]}]
  if {$ahead >= $behind} {
    set pair "[lindex $first_late 1] and [lindex $second_early 1]"
    set skew $ahead
  } else {
    set pair "[lindex $second_late 1] and [lindex $first_early 1]"
    set skew $behind
  }
  puts [format "%-28s %8s ps, limit %d ps (%s)" $name [ps $skew] $limit $pair]
  if {$skew > $limit} {
    miss "$name skew [ps $skew] ps between $pair, limit $limit ps"
  }
}

lassign [flops clk_core] lane_core top_core
lassign [flops clk_evt] lane_event top_event
puts "clk_core flops: [llength $lane_core] in the lanes, [llength $top_core] in the top; clk_evt flops: [llength $top_event]"
if {[llength $lane_core] == 0 || [llength $top_core] == 0 || [llength $top_event] == 0} {
  miss "a set of flops is empty, so the skew between levels cannot be measured"
  finish $check
}
offset "clk_core lane to top" $lane_core $top_core 120
offset "clk_core to clk_evt" [concat $lane_core $top_core] [concat $lane_event $top_event] 120

# insertion through both levels, judged at SS
lassign [lindex [spread [concat $lane_core $top_core]] 0] insertion pin
puts [format "clk_core insertion %s ps at %s" [ps $insertion] $pin]
if {$corner eq "SS" && $insertion > 650} {
  miss "clk_core insertion [ps $insertion] ps at $pin through both levels, limit 650 ps"
}

finish $check
