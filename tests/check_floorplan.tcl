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

# Settings of the configuration, as plain 'export NAME = value' lines. A
# grade's configuration includes the level's from the same folder, which is
# read where the include stands, so that the grade's own lines after it win.
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

foreach name {CONFIG DEF_FILE LEF_FILES} {
  if {![info exists ::env($name)]} {
    result 0 inputs "$name is not set"
    finish
  }
}
foreach path [concat $::env(CONFIG) $::env(DEF_FILE) $::env(LEF_FILES)] {
  if {![file readable $path]} {
    result 0 inputs "$path cannot be read"
    finish
  }
}
set settings [read_settings $::env(CONFIG)]

# the top has checks of its own
if {[dict exists $settings DESIGN_NAME] && [dict get $settings DESIGN_NAME] eq "pic_top"} {
  source [file join [file dirname [info script]] check_top_floorplan.tcl]
}
foreach name {MAX_ROUTING_LAYER LANE_MACRO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y LANE_UTILIZATION SCAN_CHAINS SCAN_IN SCAN_OUT} {
  if {![dict exists $settings $name]} {
    result 0 settings "$name is missing from $::env(CONFIG)"
    finish
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_center [expr {([$die xMin] + [$die xMax]) / 2.0}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
puts "checking $::env(DEF_FILE) as $stage"

# routing layers
set top_name [dict get $settings MAX_ROUTING_LAYER]
result [expr {$top_name eq "M5"}] routing_layers "MAX_ROUTING_LAYER is $top_name"
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? [[$wire getBlockVia] getTopLayer] : [$wire getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]/[$layer getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above [$bterm getName]/[[$box getTechLayer] getName]
      }
    }
  }
}
result [expr {[llength $above] == 0}] layer_use "[llength $above] shapes above $top_name [lrange [lsort -unique $above] 0 4]"

# macros and their keep-outs
set macro_name [dict get $settings LANE_MACRO]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == 4}] macro_count "[llength $macros] instances of $macro_name"

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $cell $keepout]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result [expr {[llength $intruders] == 0}] keepout_cells \
  "[llength $intruders] placed cells within the halo of a macro [lrange $intruders 0 4]"

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach keepout $keepouts {
    if {[overlaps $area $keepout]} {
      incr cut
      break
    }
  }
}
result [expr {$cut == 0}] keepout_rows "$cut rows reach into the halo of a macro"

# each macro's pins face the middle of the die
foreach macro $macros {
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set pins [expr {$sum / $count}]
  set facing [expr {abs($pins - $die_center) < abs($centre - $die_center)}]
  result $facing orientation "[$macro getName] [$macro getOrient], pins at x [format %.2f [expr {$pins / $dbu}]] um, macro centre [format %.2f [expr {$centre / $dbu}]] um"
}

# lookups on the north edge, every other signal pin on the south edge
set wrong {}
set unplaced {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
  set want [expr {[string match lookup_* $name] ? "north" : "south"}]
  if {$edge ne $want} {
    lappend wrong "$name:$edge"
  }
  if {$name eq "clk_core"} {
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
}
result [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] pin_sides \
  "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4], [llength $unplaced] unplaced"
result [expr {$clock_x ne "" && abs($clock_x - $die_center) <= 2 * $dbu}] clock_pin \
  "clk_core at x [expr {$clock_x eq "" ? "none" : [format %.2f [expr {$clock_x / $dbu}]]}] um, die middle [format %.2f [expr {$die_center / $dbu}]] um"

# starting utilization, before placement adds buffers
if {$stage eq "floorplan"} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  set target [dict get $settings LANE_UTILIZATION]
  set utilization [expr {100.0 * $cells / $rows}]
  result [expr {abs($utilization - $target) <= 2.0}] utilization \
    [format "%.1f%% of the rows at the start, target %s%%" $utilization $target]
}

# scan chains, traced from each scan input through repeaters to its output
proc repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}
proc next_links {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match "$::scan_out_prefix\\\[*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return $found
}

if {$stage ne "floorplan"} {
  set scan_out_prefix [dict get $settings SCAN_OUT]
  set chains [dict get $settings SCAN_CHAINS]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set not_last [expr {[dict exists $settings SCAN_NOT_LAST] ? [dict get $settings SCAN_NOT_LAST] : {}}]
  set traced 0
  set whole 0
  set seen [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_name "[dict get $settings SCAN_IN]\[$chain\]"
    set out_name "[dict get $settings SCAN_OUT]\[$chain\]"
    set term [$block findBTerm $in_name]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set length 0
    set ending ""
    set last ""
    while {$net ne "NULL"} {
      set links [next_links $net]
      if {[llength $links] != 1} {
        set ending "[llength $links] scan links after [expr {$last eq "" ? $in_name : [$last getName]}]"
        break
      }
      lassign [lindex $links 0] kind item
      if {$kind eq "port"} {
        set ending [expr {$item eq $out_name ? "" : "ends on $item"}]
        break
      }
      if {[dict exists $seen [$item getName]]} {
        set ending "loop at [$item getName]"
        break
      }
      dict set seen [$item getName] $chain
      incr length
      set last $item
      set net [[$item findITerm QN] getNet]
    }
    if {$net eq "NULL" && $ending eq ""} {
      set ending "open after [expr {$last eq "" ? $in_name : [$last getName]}]"
    }
    if {$ending eq "" && $last ne ""} {
      foreach pattern $not_last {
        if {[string match $pattern [$last getName]]} {
          set ending "ends on synchronizer stage [$last getName]"
        }
      }
    }
    incr traced $length
    if {$ending eq "" && $length > 0} {
      incr whole
    }
    result [expr {$ending eq "" && $length > 0}] scan_chain_$chain \
      "$length flops from $in_name to $out_name[expr {$ending eq "" ? "" : ", $ending"}]"
  }
  result [expr {$whole == $chains && $traced == $scan_flops}] scan_chains \
    "$whole whole chains of $chains, $traced of $scan_flops scan flops on them"
}

finish
