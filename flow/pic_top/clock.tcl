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
