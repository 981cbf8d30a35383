# the north strip is open again once global placement is done
set block [ord::get_db_block]
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pic_lane"} {
    set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && [[$blockage getBBox] yMin] >= $lanes_top} {
    odb::dbBlockage_destroy $blockage
  }
}

# a buffer at every port but the functional clocks, whose trees start with one
# The lookup ports' buffers are legalized into the rows of the north strip,
# between each top pin and the lane pin under it. Each port's own net is then
# closed to repairs, which would otherwise take out buffers whose removal
# gains setup, and leave the port on logic.
# The lookup nets are closed on both sides of their buffer. The lanes' clock
# lag met hold at these ports with no buffer at all, and the buffer's own
# delay adds to it, while the global router's estimate of the top's tree
# asked for four or five hold buffers on every lookup output.
set clocks {clk_core clk_evt clk_fab pclk}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || $name in $clocks} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
  set port_net [$bterm getNet]
  $port_net setDoNotTouch 1
  if {[string match lookup* $name]} {
    foreach iterm [$port_net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $port_net} {
          [$other getNet] setDoNotTouch 1
        }
      }
    }
  }
  incr count
}
utl::info FLW 978 "$count port buffers"
