source $::env(PROJECT_ROOT)/flow/common/netlist_edit.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm $::env(SCAN_ENABLE)]
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_term connect $enable
}

# No ASAP7 scan flop has an asynchronous reset, and DFFHQx4 has no twin, so
# either one stops the flow.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    lappend flops [list $inst "SDF${edge}x${size}_ASAP7_75t_$vt"]
  } elseif {[string match DFF* $name]} {
    utl::error FLW 920 "[$inst getName] ($name) has no scan twin"
  }
}

# The twin has two pins more, which swapMaster refuses, so a new instance of
# the same name takes the old one's nets. SI stays open until stitching.
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "scan cell $twin_name is not loaded"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# clock gates take the scan enable as their test enable
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL" && $net eq $enable} {
    continue
  }
  if {$net ne "NULL"} {
    set driver_is_tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driver_is_tie 1
      }
    }
    if {!$driver_is_tie} {
      utl::error FLW 923 "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $test disconnect
    drop_idle_ties $net
  }
  $test connect $enable
  incr gates
}

utl::info FLW 924 "scan: $swapped flops swapped, $gates clock gates moved to $::env(SCAN_ENABLE)"
