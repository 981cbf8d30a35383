# registers that sample the lookup request pins
# The global placement pulls each of them towards its loads at the far end of
# the lane, which leaves the input leg longer than the port budget allows. Each
# is moved to the point between its pin and the centre of its loads, so that
# the input leg and the leg to the SRAM inputs share the distance.
set block [ord::get_db_block]

proc driven_register {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      return $inst
    }
    if {$loads == 1 && [regexp {^(BUF|INV)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          return [driven_register [$out getNet]]
        }
      }
    }
  }
  return ""
}

set moved 0
foreach pattern $::env(PORT_REGISTER_PINS) {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set register [driven_register [$bterm getNet]]
    if {$register eq ""} {
      continue
    }

    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    set sum_x 0
    set sum_y 0
    set loads 0
    foreach out [$register getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ni {SI SE}} {
          set box [[$load getInst] getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr loads
        }
      }
    }
    if {$loads == 0} {
      continue
    }

    set x [expr {($pin_x + $sum_x / $loads) / 2}]
    set y [expr {($pin_y + $sum_y / $loads) / 2}]
    $register setLocation $x $y
    incr moved
  }
}
utl::info FLW 941 "$moved registers on the lookup request pins placed between pin and loads"

# output buffers at their pins
# The global placement leaves each output port buffer beside its driver, up
# to 140 um from the pin, so the pin is driven through that wire and the top
# reads a transition of 280 ps or more at it with no load. The buffer goes
# next to its pin, and the repair after placement buffers the leg behind it.
set core [$block getCoreArea]
set inset [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }

  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 942 "$moved output buffers placed at their pins"

# every port's own net closed to repairs
# Setup repair after placement took out the buffers of lookup_req_valid and
# of three lookup_req_index pins, which left each pin on an inverter or a
# register. Every port then no longer had its buffer, the input legs were
# shorter than the top's hold budget counts on, and the top needed hold
# buffers on those lookup inputs that it met in each lane copy. With the net
# between the pin and its buffer closed, repairs may still size the buffer
# and work behind it, but cannot remove it.
set closed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {[llength [$net getITerms]] == 1 && $buffers == 1} {
    $net setDoNotTouch 1
    incr closed
  }
}
utl::info FLW 943 "$closed port nets closed to repairs"
