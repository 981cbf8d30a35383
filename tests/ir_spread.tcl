set check ir_spread
set default_level pic_top
source [file dirname [info script]]/target_session.tcl

if {$level ne "pic_top"} {
  miss "the spread drop is a check of the top, not of $level"
  finish $check
}
set top_run [setting TOP_SIGNOFF $root/build/signoff/[level_name pic_top]]
set lane_run [setting LANE_SIGNOFF $root/build/signoff/[level_name pic_lane]]
set out [setting REPORT $root/build/targets/[level_name pic_top]/ir_spread]
file mkdir $out

# limit and SRAM powers
set limit ""
set macro_watts [dict create]
set section ""
set file [open [readable [setting LIMITS_FILE $root/signoff/[level_name pic_top].limits.toml] "limits file"]]
foreach line [split [read $file] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[(.*)\]$} $line -> section]} {
    continue
  }
  if {$section eq "limits" && [regexp {^ir_drop_pct\s*=\s*([0-9.]+)$} $line -> value]} {
    set limit $value
  }
  if {$section eq "power" && [regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)$} $line -> master value]} {
    dict set macro_watts $master [expr {$value / 1000.0}]
  }
}
close $file
if {$limit eq ""} {
  miss "the limits file gives no ir_drop_pct under \[limits\]"
  finish $check
}

# lane power
set file [open [readable $lane_run/report.json "lane sign-off report"]]
set text [read $file]
close $file
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> lane_mw]} {
  miss "the lane's sign-off report gives no power_mw"
  finish $check
}
set lane_watts [expr {$lane_mw / 1000.0}]

# The typical corner's supply, which sign-off solves at.
set volts 0.70

set env(DEF_FILE) [setting DEF_FILE $top_run/layout/final.def]
read_layout pic_top
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "$check: [file tail $top_run] on [file tail $lane_run] lanes, limit $limit%"

# The kit's LEF states no resistance, so these are the ASAP7 figures that
# sign-off takes (ohms a square, or a cut).
set ohms {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
  M8 0.401 M9 0.401 Pad 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2
  V8 6.3 V9 6.3}
dict for {name value} $ohms {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    miss "the layout has no layer $name"
    finish $check
  }
  $layer setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# top instance power
set watts [dict create]
set path [readable [setting POWER_FILE $top_run/power/instances.tsv] "top power file"]
set file [open $path]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  miss "[file tail $path] does not start with instance ... total_w"
  finish $check
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set power [lindex $fields end]
  if {[llength $fields] != 6 || ![string is double -strict $power]} {
    miss "unreadable line of [file tail $path]: $line"
    finish $check
  }
  dict set watts [lindex $fields 0] $power
}
close $file

set lanes {}
set lane_power [dict create]
set total 0.0
set unknown {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} {
    lappend unknown $name
    continue
  }
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {$master eq "pic_lane"} {
    lappend lanes $inst
    set power [expr {$power + $lane_watts}]
    dict set lane_power $inst $power
  } elseif {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  set total [expr {$total + $power}]
  if {$master ne "pic_lane" && $power > 0} {
    attempt "setting the power of $name" {set_pdnsim_inst_power -inst [$inst getName] -power $power}
  }
}
if {[llength $unknown] > 0} {
  miss "[llength $unknown] instances of the layout have no power, as [lindex $unknown 0]"
  finish $check
}
if {[llength $lanes] != 8} {
  miss "[llength $lanes] lanes in the layout, not 8"
  finish $check
}

# a point of a lane in the top's coordinates
proc place {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] }
    MX { list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}] }
    MY { list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}] }
    R180 { list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}] }
    default {
      miss "[$inst getName] is placed [$inst getOrient]"
      finish $::check
    }
  }
}

# Each lane's supply pins become plain wires of the top, and its current is
# drawn at load cells on them, one where the lane's own run feeds each M4 to
# M5 cut, in proportion to that cut's current.
set lef [open $out/lane_loads.lef w]
puts $lef "VERSION 5.8 ;"
foreach {net use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO lane_load_$net\n  CLASS BLOCK ;\n  SIZE 0.024 BY 0.024 ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 0.024 0.024 ;\n    END\n  END $net"
  puts $lef "END lane_load_$net"
}
puts $lef "END LIBRARY"
close $lef
attempt "reading the load cells" {read_lef -library $out/lane_loads.lef}

set master [[lindex $lanes 0] getMaster]
foreach net {VDD VSS} {
  set pins($net) {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pins($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pins($net)] == 0} {
    miss "the lane has no $net pin on M5"
    finish $check
  }
}

foreach net {VDD VSS} {
  set path [readable $lane_run/ir/$net.current.csv "lane $net current file"]
  set file [open $path]
  gets $file
  set cuts {}
  set sum 0.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set current [lindex $fields 6]
    if {[llength $fields] != 7 || ![string is double -strict $current]} {
      miss "unreadable line of [file tail $path]: $line"
      finish $check
    }
    set layers [list [lindex $fields 0] [lindex $fields 3]]
    if {[lsort $layers] ne {M4 M5}} {
      continue
    }
    set end [expr {[lindex $layers 0] eq "M5" ? 0 : 3}]
    set x [expr {round([lindex $fields [expr {$end + 1}]] * $dbu)}]
    set y [expr {round([lindex $fields [expr {$end + 2}]] * $dbu)}]
    set on_pin 0
    foreach box $pins($net) {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set on_pin 1
        break
      }
    }
    if {!$on_pin} {
      miss "a $net cut at ([lindex $fields 1], [lindex $fields 2]) is on no pin of the lane"
      finish $check
    }
    lappend cuts $x $y $current
    set sum [expr {$sum + $current}]
  }
  close $file

  # The currents and the report must come from one run of the lane.
  if {abs($sum * $volts - $lane_watts) > 0.02 * $lane_watts} {
    miss [format "the lane's %s cuts carry %.2f mW, its report gives %.2f mW" $net [expr {$sum * $volts * 1000}] $lane_mw]
    finish $check
  }
  puts [format "%s: %d cuts a lane, %.2f mA" $net [expr {[llength $cuts] / 3}] [expr {$sum * 1000}]]

  set load_master [[ord::get_db] findMaster lane_load_$net]
  foreach lane $lanes {
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach box $pins($net) {
      lassign [place $lane {*}[lrange $box 0 1]] x0 y0
      lassign [place $lane {*}[lrange $box 2 3]] x1 y1
      odb::dbSBox_create $wire [$tech findLayer M5] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] STRIPE
    }
    [$lane findITerm $net] disconnect

    set count 0
    foreach {x y current} $cuts {
      lassign [place $lane $x $y] x y
      set load [odb::dbInst_create $block $load_master [$lane getName]_$net[incr count]]
      $load setLocation [expr {$x - 12}] [expr {$y - 12}]
      $load setPlacementStatus FIRM
      [$load findITerm $net] connect [$block findNet $net]
      set power [expr {[dict get $lane_power $lane] * $current / $sum}]
      attempt "setting the power of [$load getName]" {set_pdnsim_inst_power -inst [$load getName] -power $power}
    }
  }
}
puts [format "power %.1f mW, lanes %.2f mW each" [expr {$total * 1000}] $lane_mw]

# worst drop on each net
foreach net {VDD VSS} {
  set path $out/$net.voltage.csv
  file delete $path
  attempt "solving $net" {analyze_power_grid -net $net -voltage_file $path}
  set file [open [readable $path "$net voltage file"]]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      miss "unreadable line of [file tail $path]: $line"
      finish $check
    }
    set drop [expr {abs($voltage - ($net eq "VDD" ? $volts : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set where "[string map {\\ {}} [lindex $fields 0]] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $file
  if {$worst < 0} {
    miss "[file tail $path] holds no pin"
    continue
  }
  set text [format "%s drop %.2f%% (%.1f mV) at %s, limit %s%%" $net [expr {100 * $worst / $volts}] [expr {1000 * $worst}] $where $limit]
  if {100 * $worst / $volts > $limit} {
    miss $text
  } else {
    puts "PASS $text"
  }
}

finish $check
