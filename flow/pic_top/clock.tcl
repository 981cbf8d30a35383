# clock wires are estimated on M5 and the trunks routed on M6 and M7
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(SIGNAL_LAYERS) \
  -clock $::env(CLOCK_TRUNK_LAYERS)

# The clock muxes are kit cells that the shift constraints name, so the
# tree may neither size nor copy them.
foreach mux {u_clk_core_mux u_clk_evt_mux u_clk_fab_mux u_pclk_mux} {
  set_dont_touch [get_cells [list $mux.u_mux $mux.u_select]]
}

# The SRAM clock pins leave the tree before it is built, so that the tree
# balances the flops and lanes alone. clock_repair.tcl gives the SRAMs a
# tree of their own, ahead of the flops.
set block [ord::get_db_block]
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm clk]
  set net [$term getNet]
  if {$net eq "NULL"} {
    utl::error FLW 970 "[$inst getName] has no clock"
  }
  set ::top_sram_root [$net getName]
  $term disconnect
  lappend ::top_sram_clocks [$inst getName]
}
utl::info FLW 971 "[llength $::top_sram_clocks] SRAM clock pins taken off the tree"

# The lanes' clock pins leave it as well. Balanced against the lanes'
# insertion delay, the register tree held the top's flops back by that
# delay and reached the lanes through up to 8 levels along the strip below
# them (top-signoff-5), so the lanes get a trunk of their own in
# clock_repair.tcl.
set ::top_lane_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pic_lane"} {
    continue
  }
  set term [$inst findITerm clk_core]
  set net [$term getNet]
  if {$net eq "NULL" || [$net getName] ne $::top_sram_root} {
    utl::error FLW 978 "[$inst getName] has no clock on the SRAMs' root"
  }
  $term disconnect
  lappend ::top_lane_clocks [$inst getName]
}
utl::info FLW 979 "[llength $::top_lane_clocks] lane clock pins taken off the tree"
