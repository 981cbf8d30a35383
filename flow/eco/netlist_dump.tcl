# The libraries' cells and the released database's connections for the
# change search, one tab-separated record a line. Names keep the database's
# escapes.
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

proc record {args} {
  puts $::out [join $args "\t"]
}

# library cells with a layout
foreach cell [get_lib_cells *] {
  set name [get_property $cell name]
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    continue
  }
  record libcell $name [$master getWidth] [$master getHeight] [get_property $cell area] \
    [get_property $cell is_sequential] [get_property $cell is_buffer] [get_property $cell is_inverter]
  foreach pin [get_lib_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction ne "internal"} {
      record libpin $name [get_property $pin name] $direction [get_property $pin function]
    }
  }
}

# logic cells and blocks, fill and taps aside
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  record inst [$inst getName] [$master getName] [$inst getPlacementStatus] \
    {*}[$inst getLocation] [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      record pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]
    }
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    record port [$bterm getName] [$bterm getIoType] [$net getName]
  }
}

# highest routing level that each net's wiring reaches
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set top 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      set top [expr {max($top, $level)}]
    }
  }
  record net [$net getName] [$net getSigType] $top
}
close $out
