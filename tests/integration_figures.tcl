set check integration_figures
set default_level pic_top
source [file dirname [info script]]/target_session.tcl

if {$level ne "pic_top" || $mode ni {func shift}} {
  miss "the figures are taken at the top in mode func or shift, not $level in $mode"
  finish $check
}
set grade_suffix [string range [level_name pic_top] [string length pic_top] end]
set figures [setting FIGURES $root/build/integration/figures$grade_suffix]
file mkdir $figures

# the block as the chip sees it: both levels' netlists from sign-off's layouts
read_libraries pic_top $corner 0
set lane_netlist [readable [setting LANE_NETLIST $root/build/signoff/[level_name pic_lane]/layout/final.v] LANE_NETLIST]
set top_netlist [readable [setting TOP_NETLIST $root/build/signoff/[level_name pic_top]/layout/final.v] TOP_NETLIST]
attempt "reading the netlists" {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design pic_top
}

# sign-off's parasitics, the lane's once for every copy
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

# A SPEF read under the wrong path annotates nothing and raises no error, so
# every driver with loads must have parasitics. Nets that cross into a lane
# are only partly annotated and are not counted.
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
  set net [expr {[llength $driver] > 0 ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $pattern]}]
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  miss "[llength $bare] loaded nets have no parasitics, such as [join [lrange $bare 0 4] {, }]"
}

set ::clock_tree_built 1
read_constraints pic_top $mode
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
puts "$check: $mode mode at $corner; netlists $lane_netlist, $top_netlist; parasitics $lane_spef, $top_spef"

# The port budgets are read back as the timer holds them, for the table of
# ports by side.
attempt "writing the constraints" {write_sdc -no_timestamp $figures/$mode.$corner.sdc}

# A flop's latency is taken midway between its early and late arrival, which
# is its arrival without the derates and the measure by which the port
# budgets' reference register is chosen. The latest late arrival, derates
# included, is the one that the insertion limits judge.
proc arrivals {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach time [list $late $early] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      miss "no clock arrives at [get_full_name $pin]"
      return {}
    }
  }
  list $early $late
}

# clock pins of the flops of one clock, the lanes' apart from the top's
proc flops {clock} {
  set sets [dict create top {} lanes {}]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[regexp {^(fakeram|ICG)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    dict lappend sets [expr {[string match u_lane*/* [get_full_name $pin]] ? "lanes" : "top"}] $pin
  }
  return $sets
}

set table [open $figures/$mode.$corner.tsv w]
puts $table [join {mode corner clock sinks count earliest mean latest late} \t]
proc figure {clock sinks pins} {
  set times {}
  set late -1e9
  foreach pin $pins {
    set pair [arrivals $pin]
    if {$pair ne ""} {
      lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
      set late [expr {max($late, [lindex $pair 1])}]
    }
  }
  if {[llength $times] == 0} {
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set row [list [llength $times] [ps [tcl::mathfunc::min {*}$times]] [ps $mean] [ps [tcl::mathfunc::max {*}$times]] [ps $late]]
  puts $::table [join [list $::mode $::corner $clock $sinks {*}$row] \t]
  puts [format "%-11s %-10s %6d flops  %8s %8s %8s %8s ps" $clock $sinks {*}$row]
}

if {$mode eq "func"} {
  set clocks {clk_core clk_evt clk_fab pclk}
} else {
  set clocks {shift_core shift_evt shift_fab shift_pclk}
}
puts [format "%-11s %-10s %12s  %8s %8s %8s %8s" clock sinks "" earliest mean latest late]
set clock_of {}
foreach clock $clocks {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    miss "$clock is not defined by the constraints"
    continue
  }
  set sets [flops $clock]
  if {[llength [dict get $sets top]] == 0} {
    miss "$clock reaches no flop of the top"
  }
  figure $clock top [dict get $sets top]
  figure $clock lanes [dict get $sets lanes]
  foreach pin [dict get $sets top] {
    lappend clock_of [list [get_full_name [get_cells -of_objects $pin]] $clock]
  }
}

# the clock of every top flop, against which the scan chains are checked
set file [open $figures/$mode.$corner.flops w]
foreach pair [lsort -index 0 $clock_of] {
  puts $file [join $pair \t]
}
close $file

# the lanes' clock pins, where the top's share of the tree ends
set lane_pins [get_pins -quiet u_lane*/clk_core]
if {[llength $lane_pins] != 8} {
  miss "[llength $lane_pins] lane clock pins, not 8"
}
figure [lindex $clocks 0] lane_pins $lane_pins
close $table

# worst slack into and out of the SRAMs, whose single timing view serves
# every corner
if {$mode eq "func"} {
  set table [open $figures/$mode.$corner.sram.tsv w]
  puts $table [join {corner srams pins setup hold} \t]
  set found [dict create lane {} top {}]
  foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] {
    dict lappend found [expr {[string match u_lane*/* [get_full_name $sram]] ? "lane" : "top"}] $sram
  }
  foreach label {lane top} {
    set srams [dict get $found $label]
    if {[llength $srams] != ($label eq "lane" ? 32 : 12)} {
      miss "[llength $srams] $label SRAMs found"
      continue
    }
    set inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects $srams -filter "direction == output"]
    foreach {pins through} [list inputs [list -to $inputs] outputs [list -through $outputs]] {
      set row [list $corner $label $pins]
      foreach kind {max min} {
        set path [lindex [find_timing_paths {*}$through -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
          miss "no $kind path at the $label SRAMs' $pins"
          lappend row ""
        } else {
          lappend row [ps [get_property $path slack]]
        }
      }
      puts $table [join $row \t]
      puts [format "%-5s SRAM %-8s setup %8s ps, hold %8s ps" $label $pins [lindex $row 3] [lindex $row 4]]
    }
  }
  close $table
}

finish $check
