set check vt_share
source [file dirname [info script]]/target_session.tcl

read_libraries $level $corner
set design [read_layout $level]
set limit 32.0

# Macros (the SRAMs, and the lanes at the top) are cells of no threshold
# voltage. The lanes' own cells are counted in the lane's run.
set counts [dict create SL 0 L 0 R 0 other 0]
set total 0
set others {}
foreach cell [get_cells -hierarchical *] {
  set name [get_property $cell ref_name]
  if {[physical_only $name] || [regexp {^(fakeram|pic_lane)} $name]} {
    continue
  }
  incr total
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    lappend others $name
  }
}

puts "$check: $level, [file tail $design]"
puts [format "%-8s %8s %8s" flavour cells share]
foreach {flavour title} {SL SLVT L LVT R RVT other other} {
  set count [dict get $counts $flavour]
  puts [format "%-8s %8d %7.1f%%" $title $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-8s %8d" all $total]

if {$total == 0} {
  miss "no standard cells in [file tail $design]"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $limit} {
    miss [format "SLVT is %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
  }
}
if {[dict get $counts other] > 0} {
  miss "[dict get $counts other] cells of no known flavour ([lrange [lsort -unique $others] 0 4])"
}

finish $check
