# The edited database takes the changed nets' spliced wiring and becomes the
# ECO's final database, DEF, netlist and parasitics, as the flow's final
# stage writes them.
read_db $::env(ECO_EDITED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc finish_wire {} {
  if {[info exists ::encoder]} {
    $::encoder end
    unset ::encoder
  }
}

# wiring, statement by statement as in the DEF
set wires [open $::env(ECO_WIRES)]
set count 0
while {[gets $wires line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      finish_wire
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        utl::error ECO 30 "no net [lindex $words 1]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      incr count
    }
    path {
      $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
    }
    point {
      $encoder addPoint {*}[lrange $words 1 end]
    }
    via {
      set via [$tech findVia [lindex $words 1]]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia [$block findVia [lindex $words 1]]
      }
    }
    rect {
      $encoder addRect {*}[lrange $words 1 end]
    }
  }
}
finish_wire
close $wires
utl::info ECO 31 "wiring of $count nets taken in"

# cells without signal pins (fill, decap, taps) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_db $::env(ECO_ODB)
write_def $::env(ECO_FINAL_DEF)
write_verilog -remove_cells $physical $::env(ECO_NETLIST)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
