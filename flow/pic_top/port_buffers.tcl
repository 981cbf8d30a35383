# a buffer at every port but the lookup ports and the clocks
# The lookup pins stand straight above the lanes' own, 120 um from the
# nearest rows, so their nets stay bare wires. The stock port buffering
# cannot leave ports out, so the buffers are put in one net at a time.
set clocks {clk_core clk_evt clk_fab pclk scan_clk}
set count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [string match lookup* $name] || $name in $clocks} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name port_buffer -net_name port_net
  incr count
}
utl::info FLW 978 "$count port buffers"
