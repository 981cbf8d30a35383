# The level's constraints at one corner, as sign-off reads them after the
# clock tree, and the clock arrival at every register, which resolve_sdc.py
# gives in the header of that corner's hand-off SDC.
# A session with all three corners loaded gave generated clocks the wrong
# arrival (shift_fab 261.4 ps at SS, where one corner alone gives 279.7 ps).
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS_$corner) { read_liberty $lib }
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
source $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $out.sdc

# Each register's latency, midway between early and late, gives the mean.
# Only a rising, upright arrival can serve as a reference.
set stream [open $out.sinks w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {pin corners} $pins {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set time ""
      dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq $name && [lindex $key 2] eq "rise"} { set time [sta::time_sta_ui $seconds] }
      }
      lappend arrivals $time
    }
    puts $stream [join [list $name [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]] {*}$arrivals] \t]
  }
}
close $stream
puts "handoff: constraints and clock arrivals of $corner in $out.sdc and $out.sinks"
