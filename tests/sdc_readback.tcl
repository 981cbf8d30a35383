set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set judged $::env(READBACK_JUDGED)
set report $::env(READBACK_REPORT)
set tolerance 1.0
set failures {}
set lines [list "readback $level $mode $corner"]

proc fail {text} {
  lappend ::failures $text
  lappend ::lines "FAIL $text"
}

# every warning and error of a step, as printed
proc quiet {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { append text "Error: $message\n" }
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      if {[incr count] <= 10} { fail "$step: $line" }
    }
  }
  if {$count > 10} { fail "$step: [expr {$count - 10}] more warnings" }
  lappend ::lines "$step: $count warnings"
  return $text
}

proc ps {seconds} { expr {$seconds * 1e12} }

# Warning 1212 is the kit's own: some cells have a timing group on an output pin.
suppress_msg 1212
quiet liberty { foreach lib $::env(READBACK_LIBS_$corner) { read_liberty $lib } }
quiet netlist {
  read_verilog $::env(READBACK_NETLIST)
  link_design $level
}
quiet parasitics { read_spef $::env(READBACK_SPEF) }
quiet constraints { read_sdc $::env(READBACK_SDC) }
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set text [quiet check_setup { check_setup -verbose }]
foreach line [lrange [split [string trim $text] \n] 0 20] {
  if {[string match "  *" $line]} { fail "check_setup: $line" }
}

set inputs {}
foreach port [all_inputs] { dict set inputs [get_full_name $port] 1 }

# the judged run's worst path to each endpoint, and where it starts
set stream [open $judged/sta.tsv]
set judged_slack {}
set judged_start {}
set outputs {}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role port slack end start
  dict set judged_slack $side $end [expr {$slack * 1e3}]
  dict set judged_start $side $end $start
  if {$port} { dict set outputs $end 1 }
}
close $stream
if {![dict size $judged_slack]} { fail "no endpoint slack in $judged/sta.tsv" }

# this session's worst path to each endpoint
set table [open [file rootname $report].tsv w]
puts $table "kind\tside\tname\tjudged_ps\treadback_ps\tdifference_ps"
foreach side {max min} {
  set word [dict get {max setup min hold} $side]
  set slack {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    dict set slack [get_full_name [$end pin]] [ps [$end slack]]
  }

  set missing {}
  set compared 0
  set worst 0.0
  set worst_at ""
  dict for {end value} [dict get $judged_slack $side] {
    if {![dict exists $slack $end]} {
      lappend missing $end
      continue
    }
    set difference [expr {[dict get $slack $end] - $value}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at $end
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s at %s: %.3f ps, judged %.3f ps" $word $end [dict get $slack $end] $value]
    }
  }
  set extra [lmap end [dict keys $slack] { if {[dict exists $judged_slack $side $end]} continue; set end }]
  if {[llength $missing]} { fail "$word: [llength $missing] judged endpoints not timed, such as [lrange $missing 0 4]" }
  if {[llength $extra]} { fail "$word: [llength $extra] endpoints timed that the judged run did not time, such as [lrange $extra 0 4]" }
  lappend lines [format "%s endpoints: %d compared, largest difference %+.3f ps at %s" $word $compared $worst $worst_at]

  # An output's worst slack is that of its own endpoint. An input's is the
  # worst slack at the endpoints where the judged run's worst path starts at it.
  set port_slack {}
  dict for {end value} [dict get $judged_slack $side] {
    set start [dict get $judged_start $side $end]
    if {[dict exists $outputs $end]} {
      set port $end
    } elseif {[dict exists $inputs $start]} {
      set port $start
    } else {
      continue
    }
    set here [expr {[dict exists $slack $end] ? [dict get $slack $end] : "none"}]
    if {![dict exists $port_slack $port]} {
      dict set port_slack $port [list $value $here]
      continue
    }
    lassign [dict get $port_slack $port] low_judged low_here
    if {$here eq "none" || ($low_here ne "none" && $here < $low_here)} { set low_here $here }
    dict set port_slack $port [list [expr {min($low_judged, $value)}] $low_here]
  }
  set counts {input 0 output 0}
  set worst 0.0
  set worst_at ""
  dict for {port pair} $port_slack {
    lassign $pair value here
    set direction [expr {[dict exists $outputs $port] ? "output" : "input"}]
    dict incr counts $direction
    if {$here eq "none"} {
      puts $table "$direction\t$word\t$port\t[format %.3f $value]\tnone\t"
      fail "$word at port $port: no timed path, judged [format %.3f $value] ps"
      continue
    }
    set difference [expr {$here - $value}]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%+.3f" $direction $word $port $value $here $difference]
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at $port
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s at port %s: %.3f ps, judged %.3f ps" $word $port $here $value]
    }
  }
  set unlisted {}
  foreach name [dict keys $inputs] {
    if {![dict exists $port_slack $name]} { lappend unlisted $name }
  }
  lappend lines [format "%s ports: %d outputs and %d inputs compared, largest difference %+.3f ps at %s" \
    $word [dict get $counts output] [dict get $counts input] $worst $worst_at]
  lappend lines "$word inputs that start no judged worst path, not compared: [llength $unlisted] ([join [lrange [lsort $unlisted] 0 11]][expr {[llength $unlisted] > 12 ? " ..." : ""}])"
}
close $table

# Every statement that the judged run held is held here too, written in the
# same units. The port delays that count from a reference register are
# compared apart from the register, and each clock's may differ from the
# judged ones by one offset alone, which is reported.
proc statements {file} {
  set stream [open $file]
  set found {}
  set statement ""
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1]
      continue
    }
    append statement $line
    regsub -all {\s+} [string trim $statement] { } statement
    set value ""
    if {[regexp {^(set_(?:in|out)put_delay) ([-0-9.]+) (-clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin )\[get_pins \{[^\}]*\}\](.*)$} \
        $statement -> command value head clock tail]} {
      set statement "$command VALUE ${head}REFERENCE$tail"
      set value [list $clock [expr {$command eq "set_input_delay" ? 1 : -1}] $value]
    }
    dict lappend found $statement $value
    set statement ""
  }
  close $stream
  return $found
}
set_cmd_units -time ns -capacitance fF
write_sdc -no_timestamp -digits 6 [file rootname $report].sdc
set here [statements [file rootname $report].sdc]
set there [statements $judged/effective.sdc]
set lost {}
set added {}
set offsets {}
set uneven {}
dict for {statement values} $there {
  if {![dict exists $here $statement]} {
    lappend lost $statement
    continue
  }
  set mine [dict get $here $statement]
  if {[llength $mine] != [llength $values]} {
    lappend lost "$statement ([llength $values] times, here [llength $mine])"
    continue
  }
  foreach value $values other $mine {
    if {$value eq ""} continue
    lassign $value clock sign judged_value
    set offset [expr {$sign * ([lindex $other 2] - $judged_value) * 1e3}]
    if {![dict exists $offsets $clock]} { dict set offsets $clock $offset }
    if {abs($offset - [dict get $offsets $clock]) > 0.002} {
      lappend uneven [format "%s: %.4f ps moved by %+.4f ps, not %+.4f" $statement [expr {$judged_value * 1e3}] $offset [dict get $offsets $clock]]
    }
  }
}
dict for {statement values} $here {
  if {![dict exists $there $statement]} { lappend added $statement }
}
foreach statement [lrange $lost 0 4] { fail "constraint of the judged run missing: $statement" }
foreach statement [lrange $added 0 4] { fail "constraint that the judged run did not hold: $statement" }
foreach statement [lrange $uneven 0 4] { fail "delay moved apart from its clock's offset: $statement" }
lappend lines "constraints: [dict size $there] judged statements, [llength $lost] missing, [llength $added] added, [llength $uneven] delays apart from their clock's offset"
dict for {clock offset} $offsets { lappend lines [format "offset of %s: %+.3f ps" $clock $offset] }

lappend lines [expr {[llength $failures] ? "FAIL [llength $failures] findings" : "PASS"}]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $failures] ? 1 : 0}]
