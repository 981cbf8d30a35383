# The block's table, in plain tclsh: both levels at every repair corner,
# each read from its own report folder, cross-checked and combined with the
# lane counted once for each copy in the top.
if {[info exists ::env(HOLD_SUMMARY)]} {
  package require csv
  set causes {ports "macro pins" "clock crossing" "scan shift" other}
  set faults {}
  proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
  }
  proc stop {} {
    puts "hold_summary: FAIL, [llength $::faults] faults"
    exit 1
  }
  proc rows {path} {
    if {![file readable $path]} {
      fault "$path cannot be read"
      stop
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set header [csv::split [lindex $lines 0]]
    set rows {}
    foreach line [lrange $lines 1 end] {
      set fields [csv::split $line]
      if {[llength $fields] != [llength $header]} {
        fault "[file tail $path]: cannot parse '$line'"
        stop
      }
      set row {}
      foreach name $header value $fields {
        dict set row $name $value
      }
      lappend rows $row
    }
    return $rows
  }
  proc near {a b} {
    expr {abs($a - $b) <= 0.002}
  }

  # hold buffers and macro copies in a DEF, counted from its text alone
  proc def_counts {path} {
    if {![file readable $path]} {
      fault "$path cannot be read"
      stop
    }
    set file [open $path]
    set inside 0
    set buffers 0
    set lanes 0
    while {[gets $file line] >= 0} {
      if {[regexp {^COMPONENTS } $line]} {
        set inside 1
      } elseif {[regexp {^END COMPONENTS} $line]} {
        break
      } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        if {[regexp {^hold[0-9]+$} $name]} {
          incr buffers
        }
        if {$master eq "pic_lane"} {
          incr lanes
        }
      }
    }
    close $file
    list $buffers $lanes
  }

  foreach name {HOLD_WORK HOLD_CORNERS LANE_DEF TOP_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fault "$name is not set"
      stop
    }
  }
  foreach name {tables listing kinds parts figures cell_area} {
    set $name [dict create]
  }
  set out_path $::env(HOLD_SUMMARY)
  set work $::env(HOLD_WORK)
  set corners $::env(HOLD_CORNERS)
  set limit 6.0
  set levels {pic_lane pic_top}
  set defs [dict create pic_lane $::env(LANE_DEF) pic_top $::env(TOP_DEF)]
  if {[llength $corners] == 0} {
    fault "HOLD_CORNERS names no repair corner"
    stop
  }

  foreach level $levels {
    lassign [def_counts [dict get $defs $level]] def_buffers lanes
    if {$level eq "pic_top"} {
      set lane_copies $lanes
      if {$lanes == 0} {
        fault "[dict get $defs pic_top] holds no lane"
      }
    }
    set first ""
    foreach corner $corners {
      set table [rows $work/${level}_$corner.csv]
      set detail [rows $work/${level}_${corner}_buffers.csv]

      # the cause rows add up to the level's own row, as do the buffers
      set sum_count 0
      set sum_area 0.0
      foreach row $table {
        set cause [dict get $row cause]
        dict set tables $level $corner $cause $row
        if {$cause ne "all"} {
          incr sum_count [dict get $row buffers]
          set sum_area [expr {$sum_area + [dict get $row area_um2]}]
        }
      }
      foreach cause [concat $causes all] {
        if {![dict exists $tables $level $corner $cause]} {
          fault "${level}_$corner.csv has no row for $cause"
          stop
        }
      }
      set all [dict get $tables $level $corner all]
      if {$sum_count != [dict get $all buffers] || ![near $sum_area [dict get $all area_um2]]} {
        fault [format "%s at %s: the causes add up to %d buffers and %.3f um2, the level's row says %d and %.3f" \
          $level $corner $sum_count $sum_area [dict get $all buffers] [dict get $all area_um2]]
      }
      if {[llength $detail] != [dict get $all buffers]} {
        fault "$level at $corner: [llength $detail] buffers listed, the table says [dict get $all buffers]"
      }
      if {$def_buffers != [dict get $all buffers]} {
        fault "$level at $corner: [file tail [dict get $defs $level]] holds $def_buffers hold buffers, the table says [dict get $all buffers]"
      }
      dict set cell_area $level [dict get $all cell_area_um2]

      # each buffer once, with the cause of the table and a slack at this corner
      set listed [dict create]
      foreach cause $causes {
        dict set listed $cause [list 0 0.0]
      }
      foreach row $detail {
        set name [dict get $row buffer]
        set cause [dict get $row cause]
        set slack [dict get $row hold_slack_ps]
        if {![dict exists $listed $cause]} {
          fault "$level at $corner: $name has the unknown cause '$cause'"
          continue
        }
        lassign [dict get $listed $cause] count size
        dict set listed $cause [list [incr count] [expr {$size + [dict get $row area_um2]}]]
        if {[dict get $row corner] ne $corner || !([string is double -strict $slack] || $slack eq "untimed")} {
          fault "$level at $corner: $name has no hold slack at $corner"
        }
        if {[dict exists $listing $level $name $corner]} {
          fault "$level at $corner: $name is listed twice"
        }
        dict set listing $level $name $corner $slack
        set kind [list $cause [dict get $row part] [dict get $row area_um2]]
        if {![dict exists $kinds $level $name]} {
          dict set kinds $level $name $kind
        } elseif {[dict get $kinds $level $name] ne $kind} {
          fault "$level: $name is charged to {[dict get $kinds $level $name]} at $first and to {$kind} at $corner"
        }
      }
      foreach cause $causes {
        lassign [dict get $listed $cause] count size
        set row [dict get $tables $level $corner $cause]
        if {$count != [dict get $row buffers] || ![near $size [dict get $row area_um2]]} {
          fault [format "%s at %s: %d buffers of %.3f um2 listed for %s, the table says %d and %.3f" \
            $level $corner $count $size $cause [dict get $row buffers] [dict get $row area_um2]]
        }
      }
      if {$first eq ""} {
        set first $corner
      }
    }
    dict for {name seen} [dict get $listing $level] {
      if {[dict size $seen] != [llength $corners]} {
        fault "$level: $name is listed at [dict keys $seen] only"
      }
    }
  }
  if {[llength $faults] > 0} {
    stop
  }

  # figures of one level by cause: count, area, corner of the tighter
  # slack, worst slack at each corner, and by part within the cause
  foreach level $levels {
    foreach cause [concat $causes all] {
      dict set figures $level $cause [dict create buffers 0 area 0.0]
      foreach corner $corners {
        dict set figures $level $cause tighter_$corner 0
        dict set figures $level $cause worst_$corner ""
      }
      dict set figures $level $cause untimed 0
    }
    dict for {name seen} [dict get $listing $level] {
      lassign [dict get $kinds $level $name] cause part size
      set tighter ""
      set least ""
      dict for {corner slack} $seen {
        if {$slack eq "untimed"} {
          continue
        }
        if {$least eq "" || $slack < $least} {
          set least $slack
          set tighter $corner
        }
      }
      foreach key [list $cause all] {
        set figure [dict get $figures $level $key]
        dict incr figure buffers
        dict set figure area [expr {[dict get $figure area] + $size}]
        dict incr figure [expr {$tighter eq "" ? "untimed" : "tighter_$tighter"}]
        dict set figures $level $key $figure
        dict for {corner slack} $seen {
          set worst [dict get $figures $level $key worst_$corner]
          if {$slack ne "untimed" && ($worst eq "" || $slack < $worst)} {
            dict set figures $level $key worst_$corner $slack
          }
        }
      }
      set part_key [list $level $cause $part]
      if {![dict exists $parts $part_key]} {
        dict set parts $part_key [list 0 0.0]
      }
      lassign [dict get $parts $part_key] count total
      dict set parts $part_key [list [incr count] [expr {$total + $size}]]
    }
  }

  # the block: each lane copy and the top
  dict set cell_area block [expr {$lane_copies * [dict get $cell_area pic_lane] + [dict get $cell_area pic_top]}]
  foreach cause [concat $causes all] {
    set lane [dict get $figures pic_lane $cause]
    set top [dict get $figures pic_top $cause]
    set block [dict create]
    foreach key [dict keys $lane] {
      set a [dict get $lane $key]
      set b [dict get $top $key]
      if {[string match worst_* $key]} {
        dict set block $key [expr {$a eq "" ? $b : $b eq "" ? $a : min($a, $b)}]
      } else {
        dict set block $key [expr {$lane_copies * $a + $b}]
      }
    }
    dict set figures block $cause $block
  }

  # the table, with the generator and the layouts in its first line
  set md5 {}
  foreach level $levels {
    lappend md5 "$level [file tail [dict get $defs $level]] md5 [string range [lindex [exec md5sum [dict get $defs $level]] 0] 0 7]"
  }
  set header [list level copies_in_block cause buffers area_um2 share_pct limit_pct]
  foreach corner $corners {
    lappend header tighter_at_$corner
  }
  lappend header untimed
  foreach corner $corners {
    lappend header worst_slack_${corner}_ps
  }
  lappend header cell_area_um2
  set lines [list "# generated by tests/hold_report.tcl (make hold-fix-report) from [join $md5 {, }];\
    block is $lane_copies lane copies and the top; hold slack on the flow's extraction at the repair corners [join $corners { and }]" \
    [join $header ,]]
  foreach level [list {*}$levels block] {
    set copies_shown [expr {$level eq "block" ? "" : $level eq "pic_lane" ? $lane_copies : 1}]
    foreach cause [concat $causes all] {
      set figure [dict get $figures $level $cause]
      set share [expr {100.0 * [dict get $figure area] / [dict get $cell_area $level]}]
      set fields [list $level $copies_shown $cause [dict get $figure buffers] [format %.3f [dict get $figure area]] \
        [format %.3f $share] [format %.1f $limit]]
      foreach corner $corners {
        lappend fields [dict get $figure tighter_$corner]
      }
      lappend fields [dict get $figure untimed]
      foreach corner $corners {
        lappend fields [dict get $figure worst_$corner]
      }
      lappend fields [format %.3f [dict get $cell_area $level]]
      lappend lines [csv::join $fields]
      if {$cause eq "all" && $share > $limit} {
        fault [format "%s: hold buffers take %.2f%% of the standard-cell area, limit %.1f%%" $level $share $limit]
      }
    }
  }
  file mkdir [file dirname $out_path]
  set file [open $out_path.new w]
  puts $file [join $lines \n]
  close $file
  file rename -force $out_path.new $out_path
  puts "table $out_path"

  # the document's table, between its two marker comments
  proc simple_table {header rows} {
    set widths {}
    foreach title $header {
      lappend widths [string length $title]
    }
    foreach row $rows {
      set index 0
      foreach field $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
        incr index
      }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text [list $rule [string trimright [join [lmap title $header width $widths {format %-*s $width $title}] "  "]] $rule]
    foreach row $rows {
      lappend text [string trimright [join [lmap field $row width $widths {format %-*s $width $field}] "  "]]
    }
    lappend text $rule
    return $text
  }
  # thousands grouped, and a paragraph broken into lines
  proc grouped {number} {
    regexp {^(\d+)(.*)$} $number -> whole rest
    while {[regsub {^(\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$rest
  }
  proc wrapped {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
      if {$line ne "" && [string length "$line $word"] > 78} {
        lappend lines $line
        set line $word
      } else {
        set line [string trimleft "$line $word"]
      }
    }
    lappend lines $line
  }
  set doc [expr {[info exists ::env(HOLD_DOC)] ? $::env(HOLD_DOC) : ""}]
  if {$doc ne ""} {
    set names [dict create pic_lane lane pic_top top block block]
    set rows {}
    foreach level [list {*}$levels block] {
      foreach cause [concat $causes all] {
        set figure [dict get $figures $level $cause]
        set row [list [dict get $names $level] $cause [grouped [dict get $figure buffers]] \
          [grouped [format %.1f [dict get $figure area]]] \
          [format %.2f%% [expr {100.0 * [dict get $figure area] / [dict get $cell_area $level]}]]]
        foreach corner $corners {
          lappend row [grouped [dict get $figure tighter_$corner]]
        }
        lappend row [expr {[dict get $figure buffers] ? [join [lmap corner $corners {dict get $figure worst_$corner}] " / "] : ""}]
        lappend rows $row
      }
    }
    set header [list level cause buffers "area um2" share]
    foreach corner $corners {
      lappend header "tighter at $corner"
    }
    lappend header "worst slack, [join $corners { / }] (ps)"
    set block_lines [list ""]
    lappend block_lines {*}[wrapped "Layouts: [join $md5 {, }]. The block counts $lane_copies lane copies\
      and the top, with [grouped [format %.1f [dict get $cell_area block]]] um2 of standard cells (lane\
      [grouped [format %.1f [dict get $cell_area pic_lane]]] um2, top [grouped [format %.1f [dict get $cell_area pic_top]]] um2)."] ""
    lappend block_lines {*}[simple_table $header $rows] ""
    set rows {}
    foreach level $levels {
      foreach cause $causes {
        foreach key [lsort [dict keys $parts [list $level $cause *]]] {
          lassign [dict get $parts $key] count size
          lappend rows [list [dict get $names $level] $cause [lindex $key 2] [grouped $count] [format %.1f $size]]
        }
      }
    }
    lappend block_lines {*}[simple_table [list level cause part buffers "area um2"] $rows] ""

    set file [open $doc]
    set text [split [read $file] \n]
    close $file
    set begin [lsearch -regexp $text {^\.\. hold-fix table begin}]
    set end [lsearch -regexp $text {^\.\. hold-fix table end}]
    if {$begin < 0 || $end < $begin} {
      fault "$doc has no '.. hold-fix table begin' and '.. hold-fix table end' comments"
      stop
    }
    set text [concat [lrange $text 0 $begin] $block_lines [lrange $text $end end]]
    set file [open $doc.new w]
    puts -nonewline $file [join $text \n]
    close $file
    file rename -force $doc.new $doc
    puts "document $doc"
  }

  if {[llength $faults] > 0} {
    stop
  }
  puts "hold_summary: PASS"
  exit 0
}

set check hold_report
source [file dirname [info script]]/target_session.tcl

read_libraries $level $corner
set design [read_layout $level]
read_constraints $level func
set limit 6.0

# Hold slack through each buffer is read only on extracted wires, since the
# placement estimate of a routed layout says little about hold.
set timed [expr {[setting SPEF_FILE ""] ne ""}]
if {$timed} {
  read_parasitics
}
set table [setting REPORT $root/build/targets/[level_name $level]/hold_fix.csv]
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

# clocks that reach the clock pin of the register, clock gate or macro that
# owns a pin
set clocks_of [dict create]
proc cell_clocks {cell} {
  set key [get_full_name $cell]
  if {![dict exists $::clocks_of $key]} {
    set names {}
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend names [get_name $clock]
        }
      }
    }
    dict set ::clocks_of $key [lsort -unique $names]
  }
  dict get $::clocks_of $key
}

# A path starts and ends at a port, a macro, a register or a clock gate
# (registers by their clock pin, gates by their clock input). The timer also
# gives an undriven input or an unloaded output as a start or end point of
# its own, which is how a cut chain of buffers shows.
set registers [dict create]
proc anchored {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  set cell [get_cells -of_objects $pin]
  set key [get_full_name $cell]
  if {![dict exists $::registers $key]} {
    set found [macro $cell]
    foreach cell_pin [get_pins -of_objects $cell] {
      if {[get_property $cell_pin is_register_clock] || [get_property $cell_pin is_clock]} {
        set found 1
      }
    }
    dict set ::registers $key $found
  }
  dict get $::registers $key
}

# The first cause that any path through the buffer has, in the order of
# the list, is charged with the buffer. A buffer on a cut chain cannot be
# charged.
proc cause {buffer} {
  set inputs [get_pins -of_objects $buffer -filter "direction == input"]
  set outputs [get_pins -of_objects $buffer -filter "direction == output"]
  set starts [get_fanin -to $inputs -startpoints_only -flat]
  set ends [get_fanout -from $outputs -endpoints_only -flat]
  set loose {}
  foreach pin [concat $starts $ends] {
    if {![anchored $pin]} {
      lappend loose [get_full_name $pin]
    }
  }
  if {[llength $starts] == 0 || [llength $ends] == 0 || [llength $loose] > 0} {
    return [list cut "" "[llength $starts] start and [llength $ends] end points; loose [join [lrange $loose 0 2] { }]"]
  }
  foreach pin [concat $starts $ends] {
    if {[get_property $pin is_port]} {
      return [list ports [get_property $pin direction] [get_full_name $pin]]
    }
  }
  foreach {pins role} [list $ends inputs $starts outputs] {
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[macro $cell]} {
        return [list "macro pins" "[get_property $cell ref_name] $role" [get_full_name $pin]]
      }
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
    return [list "clock crossing" [join $clocks " and "] [get_full_name [lindex $ends 0]]]
  }
  foreach pin $ends {
    if {[get_property $pin name] eq "SI"} {
      return [list "scan shift" $clocks [get_full_name $pin]]
    }
  }
  return [list other $clocks [get_full_name [lindex $ends 0]]]
}

# worst hold slack of the paths through the buffer, in ps
proc hold_slack {buffer} {
  set slack [get_property [get_pins -of_objects $buffer -filter "direction == output"] slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return untimed
  }
  format %.1f $slack
}

set causes {ports "macro pins" "clock crossing" "scan shift" other}
foreach name $causes {
  dict set count $name 0
  dict set charged $name 0.0
}
file mkdir [file dirname $table]
set detail_path [file rootname $table]_buffers.csv
set detail [open $detail_path w]
puts $detail "buffer,cell,area_um2,cause,part,pin,corner,hold_slack_ps"
foreach buffer $buffers {
  lassign [cause $buffer] reason part pin
  if {$reason eq "cut"} {
    miss "[get_full_name $buffer] is on a cut chain ($pin), so it is charged to other"
    set reason other
    set part cut
  }
  set size [area $buffer]
  dict incr count $reason
  dict set charged $reason [expr {[dict get $charged $reason] + $size}]
  set slack [expr {$timed ? [hold_slack $buffer] : ""}]
  puts $detail [join [list [get_full_name $buffer] [get_property $buffer ref_name] [format %.6f $size] \
    $reason $part $pin [expr {$timed ? $corner : ""}] $slack] ,]
}
close $detail

# table by cause, against the level's standard-cell area
set out [open $table w]
puts $out "level,cause,buffers,area_um2,share_pct,cell_area_um2"
puts [format "%-16s %8s %10s %8s" cause buffers "area um2" share]
set hold_area 0.0
foreach name $causes {
  set size [dict get $charged $name]
  set hold_area [expr {$hold_area + $size}]
  set share [expr {100.0 * $size / $cell_area}]
  puts $out [format "%s,%s,%d,%.3f,%.3f,%.3f" $level $name [dict get $count $name] $size $share $cell_area]
  puts [format "%-16s %8d %10.3f %7.3f%%" $name [dict get $count $name] $size $share]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts $out [format "%s,all,%d,%.3f,%.3f,%.3f" $level [llength $buffers] $hold_area $share $cell_area]
close $out
puts [format "%-16s %8d %10.3f %7.3f%%" all [llength $buffers] $hold_area $share]
puts [format "standard-cell area %.3f um2, limit %.1f%%; table %s" $cell_area $limit $table]

if {$share > $limit} {
  miss [format "hold buffers take %.2f%% of the standard-cell area (%.1f of %.1f um2), limit %.1f%%" \
    $share $hold_area $cell_area $limit]
}

finish $check
