# The changed nets lose their wiring here; finish.tcl gives them their
# trimmed and routed wiring back.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 1 "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error ECO 2 "no net $name"
  }
  return $net
}

proc connect_supplies {inst} {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      foreach net [$::block getNets] {
        if {[$net getSigType] eq $type && [$net isSpecial]} {
          $iterm connect $net
          $iterm setSpecial
          break
        }
      }
    }
  }
}

set removed {}
set resized {}
set rejoined {}
set nets {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    remove { lappend removed [lindex $fields 1] }
    resize { lappend resized [lrange $fields 1 end] }
    connect { lappend rejoined [lrange $fields 1 end] }
    net { lappend nets [lrange $fields 1 end] }
  }
}
close $edits

# cells
foreach name $removed {
  odb::dbInst_destroy [find_inst $name]
}

# A resized cell keeps its name, origin, orientation and status; only its
# master and pin names change, so it is made anew.
foreach change $resized {
  lassign $change name master_name pins
  set old [find_inst $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 3 "no master $master_name"
  }
  set location [$old getLocation]
  set orient [$old getOrient]
  set status [$old getPlacementStatus]
  set old_master [[$old getMaster] getName]
  set group [$old getGroup]
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  foreach pair [split $pins " "] {
    lassign [split $pair "="] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 4 "$master_name has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
  connect_supplies $inst
  utl::info ECO 5 "$name: $old_master resized to $master_name"
}

foreach change $rejoined {
  lassign $change name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# nets: removed ones go, the others lose their wiring
set changed {}
foreach entry $nets {
  lassign $entry name kind
  set net [find_net $name]
  if {$kind eq "removed"} {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
      utl::error ECO 6 "$name is planned as removed but still has pins"
    }
    odb::dbNet_destroy $net
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed $name
  }
}

# Legalize with every start cell locked, so that only resized cells can
# move. Their statuses are given back afterwards.
set movable {}
foreach change $resized {
  dict set movable [lindex $change 0] 1
}
set statuses {}
set origins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set origins $name [$inst getLocation]
  if {![dict exists $movable $name]} {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set moved 0
foreach name [dict keys $movable] {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [dict get $origins $name]} {
    utl::warn ECO 7 "$name moved from [dict get $origins $name] to [$inst getLocation]"
    incr moved
  }
}

# fill the freed sites only; the start's filler stays as it is
set fill_before [llength [$block getInsts]]
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(ECO_FILL_CELLS)
set filled [expr {[llength [$block getInsts]] - $fill_before}]
utl::info ECO 8 "[llength $removed] removed, [llength $resized] resized ($moved moved),\
  [llength $rejoined] pins rejoined, $filled fillers placed"

check_placement -verbose
write_db $::env(ECO_EDITED_DB)
write_def $::env(ECO_DEF)
set list [open $::env(ECO_CHANGED) w]
puts $list [join $changed "\n"]
close $list
