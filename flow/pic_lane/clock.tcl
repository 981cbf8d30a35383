# clock wires are estimated as M5, where the tree is routed
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The SRAM clock pins leave the tree before it is built, so that it balances
# the flops alone. The clock repair hook hangs each SRAM back on the tree
# ahead of the flops.
set block [ord::get_db_block]
set ::lane_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LANE_MACRO)} {
    continue
  }
  set term [$inst findITerm $::env(LANE_MACRO_CLOCK_PIN)]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getName] ne $::env(LANE_CLOCK_PORT)} {
    utl::error FLW 950 "[$inst getName] is not clocked from $::env(LANE_CLOCK_PORT)"
  }
  $term disconnect
  lappend ::lane_sram_clocks [$inst getName]
}
utl::info FLW 951 "[llength $::lane_sram_clocks] SRAM clock pins taken off the tree"
