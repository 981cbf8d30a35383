set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

foreach name {LEVEL STAGE DEF_FILE LEF_FILES TIMING_REPORT PENDING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 inputs "$name is not set"
    finish
  }
}
foreach path [concat $::env(DEF_FILE) $::env(LEF_FILES) $::env(PENDING)] {
  if {![file readable $path]} {
    result 0 inputs "$path cannot be read"
    finish
  }
}
set level $::env(LEVEL)
set stage $::env(STAGE)
set routed [expr {$stage in {route final}}]

# A miss may stand only where tb/pending lists the whole check for this
# level, as NAME:CHECK or NAME:CHECK:*.
proc pending {check} {
  set file [open $::env(PENDING)]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {$key eq "" || [string index $key 0] eq "#"} {
      continue
    }
    set fields [split $key :]
    if {[llength $fields] < 2 || ![string match [lindex $fields 0] $::level] || [lindex $fields 1] ne $check} {
      continue
    }
    if {[llength $fields] == 2 || [lindex $fields 2] eq "*"} {
      return 1
    }
  }
  return 0
}

# a row of tb/pending whose key is NAME, for an item that is not one of
# sign-off's checks
proc own_row {name} {
  set file [open $::env(PENDING)]
  set rows [split [read $file] \n]
  close $file
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $name} {
      return 1
    }
  }
  return 0
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "checking $::env(DEF_FILE) as $stage"

# macros placed, inside the die and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend bad "[$inst getName] unplaced"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$inst getName] outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $bad] == 0}] macros \
  "[llength $macros] macros, [llength $bad] illegal [lrange $bad 0 4]"

# every supply pin on a supply net that has wires of its own
set open {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || [llength [$net getSWires]] == 0} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$pins > 0 && [llength $open] == 0}] supply \
  "$pins supply pins, [llength $open] not on a wired supply net [lrange $open 0 4]"

# every signal net routed, once the router has run
if {$routed} {
  set unrouted {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  result [expr {$nets > 0 && [llength $unrouted] == 0}] routed_nets \
    "$nets nets, [llength $unrouted] unrouted [lrange $unrouted 0 4]"

  # router DRC violations
  set report [expr {[info exists ::env(DRC_REPORT)] ? $::env(DRC_REPORT) : ""}]
  if {$report eq "" || ![file readable $report]} {
    result 0 router_drc "the router's DRC report cannot be read ($report)"
  } else {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set listed [pending routing]
    result [expr {$violations == 0 || $listed}] router_drc \
      "$violations violations[expr {$violations > 0 && $listed ? {, listed in tb/pending} : {}}]"
  }
} else {
  puts "note: not routed at $stage, so nets and router DRC are not judged"
}

# slack of the stage, as the flow reported it
set report $::env(TIMING_REPORT)
set slacks {}
if {[file readable $report]} {
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(setup|hold) WNS (-?[0-9.]+) ps} $line -> kind slack]} {
      dict set slacks $kind $slack
    }
  }
  close $file
}
if {[dict size $slacks] != 2} {
  result 0 slack "$report gives no setup and hold WNS"
} else {
  set worst [expr {min([dict get $slacks setup], [dict get $slacks hold])}]
  # A row of its own, LEVEL_flow_slack, since the flow's extraction and
  # constraints are not sign-off's and the two can differ in sign; a row for
  # sign-off's own slack check does not cover it, and sign-off takes a row
  # LEVEL:CHECK only for a check of its own.
  set listed [own_row ${::level}_flow_slack]
  result [expr {$worst >= 0 || $listed}] slack \
    "setup [dict get $slacks setup] ps, hold [dict get $slacks hold] ps[expr {$worst < 0 && $listed ? {, listed in tb/pending} : {}}]"
}

finish
