# two faulty copies of a hand-off SDC that the read-back must fail: one
# port's maximum input delay 5 ps later, and both of its input delays removed
set source $::env(FAULT_SDC)
set port $::env(FAULT_PORT)
set out $::env(FAULT_OUT)
set name [file tail $source]

set stream [open $source]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set object "\[get_ports {$port}\]"
set shifted {}
set removed {}
set changed 0
set dropped 0
foreach line $lines {
  set ours [expr {[string match "set_input_delay *" $line] && [string range $line end-[expr {[string length $object] - 1}] end] eq $object}]
  if {!$ours} {
    lappend shifted $line
    lappend removed $line
    continue
  }
  incr dropped
  if {[regexp {^set_input_delay ([-0-9.]+) (.* -max .*)$} $line -> delay rest]} {
    lappend shifted [format "set_input_delay %.4f %s" [expr {$delay + 5.0}] $rest]
    incr changed
  } else {
    lappend shifted $line
  }
}
if {$changed != 1 || $dropped != 2} {
  error "$source: expected one -max and one -min input delay on $port, found $changed -max of $dropped"
}

foreach {case text} [list shifted $shifted removed $removed] {
  file mkdir $out/$case
  set stream [open $out/$case/$name w]
  puts $stream [join $text \n]
  close $stream
}
puts "faults: $port shifted by 5 ps in $out/shifted/$name, removed in $out/removed/$name"
