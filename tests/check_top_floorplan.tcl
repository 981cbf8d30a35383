# sourced by check_floorplan.tcl for the top, with its procs and settings

foreach name {MAX_ROUTING_LAYER NORTH_STRIP SRAM_PIN_CHANNEL SCAN_CHAINS SCAN_IN SCAN_OUT SCAN_ENABLE SCAN_NOT_LAST} {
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
set core [$block getCoreArea]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
puts "checking $::env(DEF_FILE) as $stage"

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# die aspect, about 2:1 and long east-west
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - 2.0) <= 0.1}] die_aspect \
  "[um [$die dx]] x [um [$die dy]] um, aspect [format %.3f $aspect]"

# lanes in a row along the north edge, lane 0 at the west
set lane_count 8
set channel_limit [expr {12 * $dbu}]
set north_limit [expr {round(([dict get $settings NORTH_STRIP] + 0.27) * $dbu)}]
set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "pic_lane"} {
    result 0 lanes "no pic_lane instance u_lane$lane"
    finish
  }
  lappend lanes $inst
}
set row_faults {}
set widest 0
set narrowest ""
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set box [[lindex $lanes $lane] getBBox]
  if {[$die yMax] - [$box yMax] > $north_limit || [$box yMax] > [$die yMax]} {
    lappend row_faults "u_lane$lane north edge [um [$box yMax]] um"
  }
  if {[[lindex $lanes $lane] getOrient] ne "R0"} {
    lappend row_faults "u_lane$lane in [[lindex $lanes $lane] getOrient]"
  }
  if {$lane > 0} {
    set west [[lindex $lanes [expr {$lane - 1}]] getBBox]
    set channel [expr {[$box xMin] - [$west xMax]}]
    if {[$box yMin] != [$west yMin]} {
      lappend row_faults "u_lane$lane not level with u_lane[expr {$lane - 1}]"
    }
    if {$channel <= 0 || $channel > $channel_limit} {
      lappend row_faults "channel [expr {$lane - 1}]-$lane is [um $channel] um"
    }
    set widest [expr {max($widest, $channel)}]
    set narrowest [expr {$narrowest eq "" ? $channel : min($narrowest, $channel)}]
  }
}
result [expr {[llength $row_faults] == 0}] lane_row \
  "[llength $row_faults] faults [lrange $row_faults 0 3], channels [um $narrowest] to [um $widest] um (12 um at most)"

# leaf SRAM p centred under lane p
set leaf_faults {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set leaf ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256" &&
        [regexp {^u_index\.g_leaf\\?\[(\d+)\\?\]} [$inst getName] -> number] && $number == $lane} {
      set leaf $inst
    }
  }
  if {$leaf eq ""} {
    lappend leaf_faults "no leaf SRAM $lane"
    continue
  }
  set box [$leaf getBBox]
  set lane_box [[lindex $lanes $lane] getBBox]
  set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - ([$lane_box xMin] + [$lane_box xMax]) / 2.0}]
  if {abs($offset) > 0.5 * $dbu || [$box yMax] >= [$lane_box yMin]} {
    lappend leaf_faults "leaf SRAM $lane [um $offset] um off lane $lane's centre, top at [um [$box yMax]] um"
  }
}
result [expr {[llength $leaf_faults] == 0}] leaf_srams "[llength $leaf_faults] faults [lrange $leaf_faults 0 3]"

# Each SRAM's pins face a channel of logic at least SRAM_PIN_CHANNEL wide,
# and no two SRAMs share one, except the centre gap with the sequencer.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set pin_channel [expr {round([dict get $settings SRAM_PIN_CHANNEL] * $dbu)}]
set facing_faults {}
set channels {}
foreach sram $macros {
  if {![string match fakeram* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$sram getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
  }
  set pins_east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
  set reach [expr {$pins_east ? [$core xMax] : [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $sram || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$pins_east && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin])}]
    } elseif {!$pins_east && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {max($reach, [$other_box xMax])}]
    }
  }
  set west [expr {$pins_east ? [$box xMax] : $reach}]
  set east [expr {$pins_east ? $reach : [$box xMin]}]
  if {$east - $west < $pin_channel} {
    lappend facing_faults "[$sram getName] [$sram getOrient] faces [um [expr {$east - $west}]] um"
  }
  lappend channels [list [$sram getName] $west $east [$box yMin] [$box yMax]]
}
for {set i 0} {$i < [llength $channels]} {incr i} {
  lassign [lindex $channels $i] name west east low high
  for {set j [expr {$i + 1}]} {$j < [llength $channels]} {incr j} {
    lassign [lindex $channels $j] other other_west other_east other_low other_high
    set shared [expr {$west == $other_west && $east == $other_east && $low < $other_high && $other_low < $high}]
    set centre_gap [expr {$west < $die_centre && $east > $die_centre}]
    if {$shared && !$centre_gap} {
      lappend facing_faults "$name and $other face one channel at x [um $west] to [um $east] um"
    }
  }
}
result [expr {[llength $facing_faults] == 0}] sram_orientation \
  "[llength $facing_faults] faults [lrange $facing_faults 0 3], [llength $channels] SRAMs"

# pin sides: lookups north over their own lane, the descriptor bus west
# and east, all else south
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  if {[regexp {^lookup(\d)_} $name -> lane]} {
    set want north
    set lane_box [[lindex $lanes $lane] getBBox]
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} {
      set edge "$edge outside lane $lane"
    }
  } elseif {[string match desc_in* $name]} {
    set want west
  } elseif {[string match desc_out* $name]} {
    set want east
  } else {
    set want south
  }
  if {$edge ne $want} {
    lappend wrong "$name:$edge"
  }
}
result [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] pin_sides \
  "[llength $wrong] pins on the wrong edge [lrange $wrong 0 3], [llength $unplaced] unplaced [lrange $unplaced 0 3]"

# north pins as integration has them: the order file, west to east
proc read_pin_order {path} {
  if {![file readable $path]} {
    return [list "$path cannot be read"]
  }
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set rows {}
  set header ""
  foreach line $lines {
    if {[string match #* $line]} {
      continue
    }
    if {$header eq ""} {
      set header $line
      if {$header ne "pin,lane,slice,signal,bit,x_um"} {
        return [list "[file tail $path] has the header '$header'"]
      }
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      return [list "[file tail $path]: cannot parse '$line'"]
    }
    lappend rows [list [lindex $fields 0] [lindex $fields 5]]
  }
  if {[llength $rows] == 0} {
    return [list "[file tail $path] lists no pin"]
  }
  return [list "" $rows]
}
set order_path [expr {[info exists ::env(NORTH_PIN_ORDER)] ? $::env(NORTH_PIN_ORDER) :
  [file normalize [file join [file dirname [info script]] .. doc north_pin_order.csv]]}]
lassign [read_pin_order $order_path] order_fault order
set order_faults {}
set placed {}
if {$order_fault ne ""} {
  lappend order_faults $order_fault
} else {
  foreach row $order {
    lassign $row name x
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      lappend order_faults "$name missing"
      continue
    }
    set box [$bterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($centre - $x * $dbu) > 0.5} {
      lappend order_faults "$name at [format %.3f [expr {$centre / $dbu}]] um, listed at $x"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[regexp {^lookup\d+_} [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
      set box [$bterm getBBox]
      lappend placed [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    }
  }
  set placed [lmap pin [lsort -real -index 1 $placed] {lindex $pin 0}]
  set listed [lmap row $order {lindex $row 0}]
  set index 0
  foreach name $placed {
    if {$name ne [lindex $listed $index]} {
      lappend order_faults "$name is pin [expr {$index + 1}] from the west, the list has [lindex $listed $index]"
    }
    incr index
  }
  if {[llength $placed] != [llength $listed]} {
    lappend order_faults "[llength $placed] lookup pins on the layout, [llength $listed] listed"
  }
}
result [expr {[llength $order_faults] == 0}] north_pin_order \
  "[llength $order_faults] faults [lrange $order_faults 0 3], [llength $placed] lookup pins against [file tail $order_path]"

# routing layers: nothing above MAX_ROUTING_LAYER, which is M7 at the top
set top_name [dict get $settings MAX_ROUTING_LAYER]
result [expr {$top_name eq "M7"}] routing_layers "MAX_ROUTING_LAYER is $top_name"
set top_level [[$tech findLayer $top_name] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [$wire getTechLayer]
      } elseif {[$wire getBlockVia] ne "NULL"} {
        set layer [[$wire getBlockVia] getTopLayer]
      } else {
        set layer [[$wire getTechVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]/[$layer getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set kind [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above [$net getName]/[$layer getName]
        break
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
set above [lsort -unique $above]
result [expr {[llength $above] == 0}] layer_use "[llength $above] nets or pins above $top_name [lrange $above 0 3]"

if {$stage eq "floorplan"} {
  finish
}

# scan: the tree of each flop, found at the clock mux at its root
proc clock_tree_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {[regexp {^u_(clk_core|clk_evt|clk_fab|pclk)_mux[./]} [$inst getName] -> tree]} {
      return $tree
    }
    set master [[$inst getMaster] getName]
    if {[string match AO22* $master]} {
      set port [lindex [[[$inst findITerm B1] getNet] getBTerms] 0]
      return [expr {$port eq "" ? "none" : [$port getName]}]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# scan links of a net, through up to 16 repeaters: ports, flops and lanes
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
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] getName] eq "pic_lane" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend found [list lane $inst $bit]
        } elseif {$pin eq "SI"} {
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

set scan_out_prefix [dict get $settings SCAN_OUT]
set chains [dict get $settings SCAN_CHAINS]
set not_last [dict get $settings SCAN_NOT_LAST]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Chain 4m+c runs through chain c of lanes 2m and 2m+1 and then through
# clk_core flops of the top. Chains 16 and 17 hold clk_fab flops, 18 clk_evt
# and 19 pclk, each tree alone.
set traced 0
set whole 0
set seen [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < 16} {
    set want_lanes [list "u_lane[expr {2 * ($chain / 4)}]/[expr {$chain % 4}]" \
      "u_lane[expr {2 * ($chain / 4) + 1}]/[expr {$chain % 4}]"]
    set want_tree clk_core
  } else {
    set want_lanes {}
    set want_tree [lindex {clk_fab clk_fab clk_evt pclk} [expr {$chain - 16}]]
  }
  set in_name "[dict get $settings SCAN_IN]\[$chain\]"
  set out_name "$scan_out_prefix\[$chain\]"
  set term [$block findBTerm $in_name]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set ending ""
  set last ""
  set lanes_passed {}
  set strangers {}
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set ending "[llength $links] scan links after [expr {$last eq "" ? $in_name : $last}]"
      break
    }
    lassign [lindex $links 0] kind item bit
    if {$kind eq "port"} {
      set ending [expr {$item eq $out_name ? "" : "ends on $item"}]
      break
    }
    if {$kind eq "lane"} {
      lappend lanes_passed "[$item getName]/$bit"
      set last [$item getName]
      set net [[$item findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {[dict exists $seen [$item getName]]} {
      set ending "loop at [$item getName]"
      break
    }
    dict set seen [$item getName] $chain
    set tree [clock_tree_of [$item findITerm CLK]]
    if {$tree ne $want_tree} {
      lappend strangers "[$item getName]:$tree"
    }
    incr length
    set last [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  if {$net eq "NULL" && $ending eq ""} {
    set ending "open after [expr {$last eq "" ? $in_name : $last}]"
  }
  if {$ending eq ""} {
    foreach pattern $not_last {
      if {[string match $pattern $last]} {
        set ending "ends on synchronizer stage $last"
      }
    }
  }
  if {$ending eq "" && $lanes_passed ne $want_lanes} {
    set ending "passes lanes {$lanes_passed}, not {$want_lanes}"
  }
  if {$ending eq "" && [llength $strangers] > 0} {
    set ending "[llength $strangers] flops off the $want_tree tree [lrange $strangers 0 2]"
  }
  incr traced $length
  set ok [expr {$ending eq "" && $length > 0}]
  if {$ok} {
    incr whole
  }
  result $ok scan_chain_$chain \
    "$length $want_tree flops[expr {$chain < 16 ? " after [join $lanes_passed {, }]" : ""}], $in_name to $out_name[expr {$ending eq "" ? "" : ", $ending"}]"
}
result [expr {$whole == $chains && $traced == $scan_flops}] scan_chains \
  "$whole whole chains of $chains, $traced of $scan_flops scan flops on them"

# The enable's buffer tree grows deep in repair, since the enable is held
# constant in functional timing.
proc driven_by_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [repeater [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
# clock gates take the scan enable as their test enable
set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {![driven_by_port [[$inst findITerm SE] getNet] [dict get $settings SCAN_ENABLE]]} {
    lappend loose [$inst getName]
  }
}
result [expr {$gates > 0 && [llength $loose] == 0}] clock_gate_test_enable \
  "[expr {$gates - [llength $loose]}] of $gates clock gates on [dict get $settings SCAN_ENABLE] [lrange $loose 0 3]"

finish
