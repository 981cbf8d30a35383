# Each port's worst setup and hold slack with the hand-off constraints, then
# again without the path exceptions that the level's timing views leave out.
# The views keep a false path that names no end (-to or -through) and drop
# every other exception, the maximum delays from the reset ports among them,
# as views written with and without each exception showed. A port whose slack
# moves has arcs in the views that are timed without its exception.
set level $::env(ARCS_LEVEL)
set corner $::env(ARCS_CORNER)
set out $::env(ARCS_OUT)

suppress_msg 1212
foreach lib $::env(ARCS_LIBS_$corner) { read_liberty $lib }
read_verilog $::env(ARCS_NETLIST)
link_design $level
read_spef $::env(ARCS_SPEF)
read_sdc $::env(ARCS_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

proc clock_name {clock} { expr {$clock in {"" NULL} ? "none" : [get_name $clock]} }

# worst path from an input or to an output, with its clocks and far end
proc worst {port side} {
  set direction [get_property $port direction]
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  set found {}
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set launch [clock_name [get_property $end startpoint_clock]]
      set capture [clock_name [get_property $end endpoint_clock]]
      set far [expr {$direction eq "input" ? [get_full_name [$end pin]] : [get_full_name [get_property $end startpoint]]}]
      set found [list $slack $launch $capture $far]
    }
  }
  return $found
}

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set sources [get_full_name $source] 1 }
}

proc measure {} {
  set found {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[dict exists $::sources [get_full_name $port]]} continue
    foreach side {max min} { dict set found [get_full_name $port] $side [worst $port $side] }
  }
  return $found
}

set with [measure]

# the exceptions that the views leave out, as the constraints give them
set stream [open $::env(ARCS_SDC)]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set removed 0
foreach line [split $text \n] {
  if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path)\s} $line -> kind]} continue
  set ends [regexp { -(to|through) } $line]
  if {$kind eq "false_path" && !$ends} continue
  set command unset_path_exceptions
  if {$kind eq "max_delay" || [regexp { -setup } $line]} { append command " -setup" }
  if {$kind eq "min_delay" || [regexp { -hold } $line]} { append command " -hold" }
  foreach option {from through to} {
    set pattern [format {\s-%s\s+(\[(?:[^\[\]]|\[[^\]]*\])*\])} $option]
    if {[regexp $pattern $line -> objects]} { append command " -$option $objects" }
  }
  uplevel #0 $command
  incr removed
  puts "arcs: left out [regsub -all {\s+} $line { }]"
}
set without [measure]

set stream [open $out w]
puts $stream "port\tside\twith_ps\twithout_ps\tmoved_ps\tlaunch\tcapture\tfar_end_with\tlaunch_without\tcapture_without\tfar_end_without"
set moved 0
dict for {port sides} $with {
  foreach side {max min} {
    lassign [dict get $sides $side] slack launch capture far
    lassign [dict get $without $port $side] other other_launch other_capture other_far
    if {$slack eq "" && $other eq ""} continue
    set a [expr {$slack eq "" ? "none" : [ps $slack]}]
    set b [expr {$other eq "" ? "none" : [ps $other]}]
    set difference [expr {$a ne "none" && $b ne "none" ? [format %.3f [expr {$a - $b}]] : "all"}]
    if {$a eq $b} continue
    incr moved
    puts $stream [join [list $port [dict get {max setup min hold} $side] $a $b $difference $launch $capture $far $other_launch $other_capture $other_far] \t]
  }
}
close $stream
puts "arcs: $level $corner, $removed exceptions left out, $moved port slacks moved, in $out"
