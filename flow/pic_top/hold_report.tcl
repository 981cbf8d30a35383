foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its buffers hold<number>. Each is charged to what its
# chain of buffers ends on.
proc cause_of {inst} {
  set frontier [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        return ports
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match hold* [$load getName]] || [regexp {^(BUF|HB)} [$master getName]]} {
          lappend next [[$load findITerm Y] getNet]
        } elseif {$pin eq "SI" || [string match scan_in* $pin]} {
          return "scan shift"
        } elseif {[$master isBlock]} {
          return "macro and lane pins"
        } else {
          return "register inputs"
        }
      }
    }
    set frontier $next
  }
  return other
}

set count 0
set area 0.0
set cells 0.0
set causes {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAP* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cells [expr {$cells + $size}]
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr count
  set area [expr {$area + $size}]
  set cause [cause_of $inst]
  dict incr causes $cause
  dict set areas $cause [expr {[dict exists $areas $cause] ? [dict get $areas $cause] + $size : $size}]
}
puts [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" $count $area [expr {100.0 * $area / $cells}] $cells]
dict for {cause number} $causes {
  puts [format "  %-20s %5d  %7.1f um2" $cause $number [dict get $areas $cause]]
}
