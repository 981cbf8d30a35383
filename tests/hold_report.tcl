set check hold_report
source [file dirname [info script]]/target_session.tcl

read_libraries $level $corner
set design [read_layout $level]
read_constraints $level func
set limit 6.0
set table [setting REPORT $root/build/targets/$level/hold_fix.csv]
puts "$check: $level, [file tail $design]"

# Timing repair names each hold buffer holdN. A list from the flow, one
# instance a line, takes the place of the names when HOLD_LIST is set.
set hold_list [setting HOLD_LIST ""]
set listed {}
if {$hold_list ne ""} {
  set file [open [readable $hold_list HOLD_LIST]]
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  close $file
}

proc macro {cell} {
  regexp {^(fakeram|pic_lane)} [get_property $cell ref_name]
}

proc area {cell} {
  set library_cell [get_property $cell liberty_cell]
  if {$library_cell eq ""} {
    miss "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell, so no area"
    return 0.0
  }
  get_property $library_cell area
}

# standard-cell area, and the hold buffers among the cells
set cell_area 0.0
set buffers {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[physical_only $name] || [macro $cell]} {
    continue
  }
  set cell_area [expr {$cell_area + [area $cell]}]
  if {$hold_list eq "" && [regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend buffers $cell
  }
}
foreach name $listed {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    miss "$name, listed in [file tail $hold_list], is not in the design"
    continue
  }
  lappend buffers $cell
}
if {$cell_area <= 0.0} {
  miss "no standard-cell area in [file tail $design]"
  finish $check
}

# clocks that reach the clock pin of the register or macro that owns a pin
set clocks_of [dict create]
proc cell_clocks {cell} {
  set key [get_full_name $cell]
  if {![dict exists $::clocks_of $key]} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend names [get_name $clock]
        }
      }
    }
    dict set ::clocks_of $key [lsort -unique $names]
  }
  dict get $::clocks_of $key
}

# The first cause that any path through the buffer has, in the order of
# the list, is charged with the buffer.
proc cause {buffer} {
  set starts [get_fanin -to [get_pins -of_objects $buffer -filter "direction == input"] -startpoints_only -flat]
  set ends [get_fanout -from [get_pins -of_objects $buffer -filter "direction == output"] -endpoints_only -flat]
  set pins [concat $starts $ends]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      return [list ports [get_full_name $pin]]
    }
  }
  foreach pin $pins {
    if {[macro [get_cells -of_objects $pin]]} {
      return [list "macro pins" [get_full_name $pin]]
    }
  }
  set start_clocks {}
  foreach pin $starts {
    lappend start_clocks {*}[cell_clocks [get_cells -of_objects $pin]]
  }
  set end_clocks {}
  foreach pin $ends {
    lappend end_clocks {*}[cell_clocks [get_cells -of_objects $pin]]
  }
  set clocks [lsort -unique [concat $start_clocks $end_clocks]]
  if {[llength $clocks] > 1} {
    return [list "clock crossing" [join $clocks " and "]]
  }
  foreach pin $ends {
    if {[get_property $pin name] eq "SI"} {
      return [list "scan shift" [get_full_name $pin]]
    }
  }
  return [list other [get_full_name [lindex $ends 0]]]
}

set causes {ports "macro pins" "clock crossing" "scan shift" other}
foreach name $causes {
  dict set count $name 0
  dict set charged $name 0.0
}
file mkdir [file dirname $table]
set detail_path [file rootname $table]_buffers.csv
set detail [open $detail_path w]
puts $detail "buffer,cell,area_um2,cause,pin"
foreach buffer $buffers {
  lassign [cause $buffer] reason pin
  set size [area $buffer]
  dict incr count $reason
  dict set charged $reason [expr {[dict get $charged $reason] + $size}]
  puts $detail "[get_full_name $buffer],[get_property $buffer ref_name],[format %.4f $size],$reason,$pin"
}
close $detail

# table by cause, against the level's standard-cell area
set out [open $table w]
puts $out "level,cause,buffers,area_um2,share_pct"
puts [format "%-16s %8s %10s %8s" cause buffers "area um2" share]
set hold_area 0.0
foreach name $causes {
  set size [dict get $charged $name]
  set hold_area [expr {$hold_area + $size}]
  set share [expr {100.0 * $size / $cell_area}]
  puts $out [format "%s,%s,%d,%.3f,%.3f" $level $name [dict get $count $name] $size $share]
  puts [format "%-16s %8d %10.3f %7.3f%%" $name [dict get $count $name] $size $share]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts $out [format "%s,all,%d,%.3f,%.3f" $level [llength $buffers] $hold_area $share]
close $out
puts [format "%-16s %8d %10.3f %7.3f%%" all [llength $buffers] $hold_area $share]
puts [format "standard-cell area %.3f um2, limit %.1f%%; table %s" $cell_area $limit $table]

if {$share > $limit} {
  miss [format "hold buffers take %.2f%% of the standard-cell area (%.1f of %.1f um2), limit %.1f%%" \
    $share $hold_area $cell_area $limit]
}

finish $check
