proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "equiv: $name is not set"
    exit 5
  }
  return $::env($name)
}

# eqcheck refuses a path through a symbolic link
proc real {path} {
  if {![file readable $path]} {
    puts "equiv: $path cannot be read"
    exit 5
  }
  return [exec realpath $path]
}

proc quoted {items} {
  set words {}
  foreach item $items {
    lappend words '$item'
  }
  return "\[[join $words {, }]\]"
}

set top [setting EQUIV_TOP]
set netlist [real [setting EQUIV_NETLIST]]
set stages [real [setting EQUIV_STAGES]]
set work [setting EQUIV_WORK]
set clocks [setting EQUIV_CLOCKS]
set rtl {}
foreach file [setting EQUIV_RTL] {
  lappend rtl [real $file]
}
set libs {}
foreach file [setting EQUIV_LIBS] {
  lappend libs [real $file]
}
set removed [expr {[info exists ::env(EQUIV_REMOVE_PORTS)] ? $::env(EQUIV_REMOVE_PORTS) : ""}]
set held [expr {[info exists ::env(EQUIV_HOLD)] ? $::env(EQUIV_HOLD) : ""}]
set threads [expr {[info exists ::env(EQUIV_THREADS)] ? $::env(EQUIV_THREADS) : 4}]
set budget [expr {[info exists ::env(EQUIV_BUDGET_S)] ? $::env(EQUIV_BUDGET_S) : 1200}]

# the inputs lie one folder below the folder that eqcheck runs in
file delete -force $work
file mkdir $work/in
cd $work
set work [exec pwd -P]
file copy $stages in/st

# reference from the RTL, without the ports that the comparison leaves out
set command [list gatesyn ref --top $top --findings in/findings.txt -o in/ref.v]
foreach lib $libs {
  lappend command --lib $lib
}
foreach port $removed {
  lappend command --remove-port $port
}
if {[catch {exec {*}$command {*}$rtl > ref.log 2>@1}]} {
  puts "equiv: the reference could not be written, see $work/ref.log"
  exit 5
}

# a copy of the netlist without those ports, each left as a wire
set file [open $netlist]
set text [read $file]
close $file
set pattern [string map [list TOP $top] {module\s+TOP\s*\(([^;]*)\)\s*;}]
if {![regexp -indices $pattern $text -> header]} {
  puts "equiv: no module $top in $netlist"
  exit 5
}
set ports {}
foreach port [split [string range $text {*}$header] ,] {
  set port [string trim $port]
  if {$port ni $removed} {
    lappend ports $port
  }
}
set text [string replace $text {*}$header [join $ports {, }]]
foreach port $removed {
  set pattern [string map [list PORT $port] {(\n\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
  if {![regsub $pattern $text [string map [list PORT $port] {\1wire\2 PORT;}] text]} {
    puts "equiv: $netlist has no output $port"
    exit 5
  }
}
set file [open in/net.v w]
puts -nonewline $file $text
close $file

# the job
set constants {}
foreach pair $held {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
if {[llength $constants] > 0} {
  puts $job "constants: {[join $constants {, }]}"
}
puts $job "hints: \['in/st'\]"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
close $job

# only exit 0 is a proof; 2 is no answer, which fails too
set start [clock seconds]
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set seconds [expr {[clock seconds] - $start}]
set code 0
if {$status} {
  set code 5
  set error [dict get $options -errorcode]
  if {[lindex $error 0] eq "CHILDSTATUS"} {
    set code [lindex $error 2]
  }
}
set verdict [exec sh -c {grep -o 'Verdict: .*' run.log | tail -1 || true}]
puts "equiv $top: exit $code after $seconds s"
puts "netlist $netlist"
puts [expr {$verdict eq "" ? "no verdict, see $work/run.log" : $verdict}]
exit $code
