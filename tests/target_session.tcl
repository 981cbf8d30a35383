set root [file normalize [file dirname [info script]]/..]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "FAIL $text"
}

proc finish {name} {
  if {[llength $::misses] > 0} {
    puts "$name: FAIL, [llength $::misses] missed"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# a level's build folders, constraints and sign-off configuration, with the
# grade appended when the make run names one (pic_lane_1300)
proc level_name {level} {
  set grade [setting GRADE ""]
  setting [expr {$level eq "pic_lane" ? "LANE_NAME" : "TOP_NAME"}] [expr {$grade eq "" ? $level : "${level}_$grade"}]
}

# a tool error while reading is a miss like any other
proc attempt {what script} {
  if {[catch {uplevel 1 $script} error]} {
    miss "$what: [lindex [split $error \n] 0]"
    finish $::check
  }
}

proc readable {path what} {
  if {$path eq "" || ![file readable $path]} {
    miss "$what cannot be read ($path)"
    finish $::check
  }
  return $path
}

set level [setting LEVEL [expr {[info exists default_level] ? $default_level : ""}]]
if {$level ni {pic_lane pic_top}} {
  miss "LEVEL must be pic_lane or pic_top, not '$level'"
  finish $check
}
set corner [setting CORNER SS]
if {$corner ni {SS TT FF}} {
  miss "CORNER must be SS, TT or FF, not '$corner'"
  finish $check
}
set mode [setting MODE func]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lane_out [setting LANE_OUT $root/build/[level_name pic_lane]/out]

# Every threshold voltage is read, so that a cell of a flavour the flow does
# not use still has its timing and is counted.
proc cell_libraries {corner} {
  set found {}
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT RVT SLVT} {
      set matches [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      if {[llength $matches] == 0} {
        miss "no $group $vt library at $corner under $::platform/lib/NLDM"
        finish $::check
      }
      lappend found [lindex $matches 0]
    }
  }
  return $found
}

proc sram_names {level} {
  if {$level eq "pic_lane"} {
    return {fakeram_256x128}
  }
  return {fakeram_256x64 fakeram7_256x256}
}

# libraries of one corner; the top takes the lane's view of that corner
# unless the lane is read as a netlist
proc read_libraries {level corner {lane_view 1}} {
  foreach path [cell_libraries $corner] {
    attempt "reading $path" {read_liberty $path}
  }
  set srams [sram_names $level]
  if {$level eq "pic_top" && !$lane_view} {
    lappend srams fakeram_256x128
  }
  foreach name $srams {
    set path [readable $::platform/lib/NLDM/$name.lib "SRAM library"]
    attempt "reading $path" {read_liberty $path}
  }
  if {$level eq "pic_top" && $lane_view} {
    set path [readable $::lane_out/pic_lane_$corner.lib "lane timing view"]
    attempt "reading $path" {read_liberty $path}
  }
}

# A DEF needs the technology, cell and macro LEFs; a netlist needs nothing more.
proc read_layout {level} {
  set def [setting DEF_FILE ""]
  set netlist [setting NETLIST_FILE ""]
  if {$def ne ""} {
    read_lef [readable $::platform/lef/asap7_tech_1x_201209.lef "technology LEF"]
    foreach vt {L R SL} {
      read_lef [readable $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
    }
    foreach name [sram_names $level] {
      read_lef [readable $::platform/lef/$name.lef "SRAM LEF"]
    }
    if {$level eq "pic_top"} {
      read_lef [readable $::lane_out/pic_lane.lef "lane LEF"]
    }
    attempt "reading $def" {read_def [readable $def "DEF_FILE"]}
    return $def
  }
  if {$netlist ne ""} {
    attempt "reading $netlist" {
      read_verilog [readable $netlist "NETLIST_FILE"]
      link_design $level
    }
    return $netlist
  }
  miss "neither DEF_FILE nor NETLIST_FILE is set"
  finish $::check
}

# extracted parasitics when SPEF_FILE is given, else the placement estimate
proc read_parasitics {} {
  set spef [setting SPEF_FILE ""]
  if {$spef ne ""} {
    attempt "reading $spef" {read_spef [readable $spef "SPEF_FILE"]}
    return "extracted ([file tail $spef])"
  }
  if {[info commands estimate_parasitics] eq ""} {
    miss "no SPEF_FILE, and this timer cannot estimate parasitics"
    finish $::check
  }
  source [readable $::platform/setRC.tcl "layer RC settings"]
  estimate_parasitics -placement
  return "estimated from placement"
}

# an ECO's top keeps the constraints of the released top it starts from
proc read_constraints {level mode} {
  regsub {_eco[0-9]+$} [level_name $level] {} released
  set sdc [setting SDC_FILE $::root/constraints/$released.$mode.sdc]
  attempt "reading $sdc" {read_sdc [readable $sdc "SDC_FILE"]}
}

proc ps {value} {
  format %.1f $value
}

# physical-only cells take no part in the cell counts or areas
proc physical_only {cell_name} {
  regexp {^(TAPCELL|FILLER|DECAP)} $cell_name
}
